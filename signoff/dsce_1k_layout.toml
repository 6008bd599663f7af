# the layout of the derivative dsce_1k
[files]
synth = "build/flow_1k/synth/dsce_1k.v"
def = "build/flow_1k/finish/dsce_1k_final.def"
gds = "build/flow_1k/gds/dsce_1k.gds"

# feed points where the chip's horizontal M8 straps, 20 um apart and
# alternating VDD and VSS from VDD at 8.5 um, cross the block's M7 supply
# pins, written by scripts/power_sources.py from the layout's grid
[power]
sources.VDD = [["M7", 3.476, 8.5], ["M7", 14.276, 8.5], ["M7", 25.076, 8.5], ["M7", 35.876, 8.5], ["M7", 46.676, 8.5], ["M7", 57.476, 8.5], ["M7", 68.276, 8.5], ["M7", 79.076, 8.5], ["M7", 89.876, 8.5], ["M7", 100.676, 8.5], ["M7", 111.476, 8.5], ["M7", 122.276, 8.5], ["M7", 133.076, 8.5], ["M7", 143.876, 8.5], ["M7", 154.676, 8.5], ["M7", 165.476, 8.5], ["M7", 176.276, 8.5], ["M7", 187.076, 8.5], ["M7", 197.876, 8.5], ["M7", 208.676, 8.5], ["M7", 219.476, 8.5], ["M7", 230.276, 8.5], ["M7", 241.076, 8.5], ["M7", 251.876, 8.5], ["M7", 262.676, 8.5], ["M7", 3.476, 48.5], ["M7", 14.276, 48.5], ["M7", 25.076, 48.5], ["M7", 35.876, 48.5], ["M7", 46.676, 48.5], ["M7", 57.476, 48.5], ["M7", 68.276, 48.5], ["M7", 79.076, 48.5], ["M7", 89.876, 48.5], ["M7", 100.676, 48.5], ["M7", 111.476, 48.5], ["M7", 122.276, 48.5], ["M7", 133.076, 48.5], ["M7", 143.876, 48.5], ["M7", 154.676, 48.5], ["M7", 165.476, 48.5], ["M7", 176.276, 48.5], ["M7", 187.076, 48.5], ["M7", 197.876, 48.5], ["M7", 208.676, 48.5], ["M7", 219.476, 48.5], ["M7", 230.276, 48.5], ["M7", 241.076, 48.5], ["M7", 251.876, 48.5], ["M7", 262.676, 48.5], ["M7", 3.476, 88.5], ["M7", 14.276, 88.5], ["M7", 25.076, 88.5], ["M7", 35.876, 88.5], ["M7", 46.676, 88.5], ["M7", 57.476, 88.5], ["M7", 68.276, 88.5], ["M7", 79.076, 88.5], ["M7", 89.876, 88.5], ["M7", 100.676, 88.5], ["M7", 111.476, 88.5], ["M7", 122.276, 88.5], ["M7", 133.076, 88.5], ["M7", 143.876, 88.5], ["M7", 154.676, 88.5], ["M7", 165.476, 88.5], ["M7", 176.276, 88.5], ["M7", 187.076, 88.5], ["M7", 197.876, 88.5], ["M7", 208.676, 88.5], ["M7", 219.476, 88.5], ["M7", 230.276, 88.5], ["M7", 241.076, 88.5], ["M7", 251.876, 88.5], ["M7", 262.676, 88.5]]
sources.VSS = [["M7", 2.580, 28.5], ["M7", 13.380, 28.5], ["M7", 24.180, 28.5], ["M7", 34.980, 28.5], ["M7", 45.780, 28.5], ["M7", 56.580, 28.5], ["M7", 67.380, 28.5], ["M7", 78.180, 28.5], ["M7", 88.980, 28.5], ["M7", 99.780, 28.5], ["M7", 110.580, 28.5], ["M7", 121.380, 28.5], ["M7", 132.180, 28.5], ["M7", 142.980, 28.5], ["M7", 153.780, 28.5], ["M7", 164.580, 28.5], ["M7", 175.380, 28.5], ["M7", 186.180, 28.5], ["M7", 196.980, 28.5], ["M7", 207.780, 28.5], ["M7", 218.580, 28.5], ["M7", 229.380, 28.5], ["M7", 240.180, 28.5], ["M7", 250.980, 28.5], ["M7", 261.780, 28.5], ["M7", 2.580, 68.5], ["M7", 13.380, 68.5], ["M7", 24.180, 68.5], ["M7", 34.980, 68.5], ["M7", 45.780, 68.5], ["M7", 56.580, 68.5], ["M7", 67.380, 68.5], ["M7", 78.180, 68.5], ["M7", 88.980, 68.5], ["M7", 99.780, 68.5], ["M7", 110.580, 68.5], ["M7", 121.380, 68.5], ["M7", 132.180, 68.5], ["M7", 142.980, 68.5], ["M7", 153.780, 68.5], ["M7", 164.580, 68.5], ["M7", 175.380, 68.5], ["M7", 186.180, 68.5], ["M7", 196.980, 68.5], ["M7", 207.780, 68.5], ["M7", 218.580, 68.5], ["M7", 229.380, 68.5], ["M7", 240.180, 68.5], ["M7", 250.980, 68.5], ["M7", 261.780, 68.5]]

# the kit has no simulation model of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["verif/models/fakeram7_128x64.sv"]

# outline frozen at RTL freeze: 269.730 x 89.910 um, three times as long as
# high, sized for 53% starting utilization of the derivative's own netlist
[[goal]]
figure = "die_area_um2"
max = 24251.5

# the committed abstract and timing models against those of this layout
[[rebuilt]]
committed = "views/dsce_1k/*.lef"
built = "build/views_1k/*.lef"

[[rebuilt]]
committed = "views/dsce_1k/*.lib"
built = "build/views_1k/*.lib"
