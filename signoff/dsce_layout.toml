# the layout of release 2.0, signed off in two speed grades by
# signoff/dsce_1200.toml and signoff/dsce.toml
[files]
synth = "build/flow/synth/dsce.v"
def = "build/flow/finish/dsce_final.def"
gds = "build/flow/gds/dsce.gds"

# feed points where the chip's horizontal M8 straps, 20 um apart and
# alternating VDD and VSS from VDD at 8.5 um, cross the block's M7 supply pins
[power]
sources.VDD = [["M7", 3.476, 8.5], ["M7", 14.276, 8.5], ["M7", 25.076, 8.5], ["M7", 35.876, 8.5], ["M7", 46.676, 8.5], ["M7", 57.476, 8.5], ["M7", 68.276, 8.5], ["M7", 79.076, 8.5], ["M7", 89.876, 8.5], ["M7", 100.676, 8.5], ["M7", 111.476, 8.5], ["M7", 122.276, 8.5], ["M7", 133.076, 8.5], ["M7", 143.876, 8.5], ["M7", 154.676, 8.5], ["M7", 165.476, 8.5], ["M7", 176.276, 8.5], ["M7", 187.076, 8.5], ["M7", 197.876, 8.5], ["M7", 208.676, 8.5], ["M7", 219.476, 8.5], ["M7", 230.276, 8.5], ["M7", 241.076, 8.5], ["M7", 251.876, 8.5], ["M7", 262.676, 8.5], ["M7", 273.476, 8.5], ["M7", 284.276, 8.5], ["M7", 3.476, 48.5], ["M7", 14.276, 48.5], ["M7", 25.076, 48.5], ["M7", 35.876, 48.5], ["M7", 46.676, 48.5], ["M7", 57.476, 48.5], ["M7", 68.276, 48.5], ["M7", 79.076, 48.5], ["M7", 89.876, 48.5], ["M7", 100.676, 48.5], ["M7", 111.476, 48.5], ["M7", 122.276, 48.5], ["M7", 133.076, 48.5], ["M7", 143.876, 48.5], ["M7", 154.676, 48.5], ["M7", 165.476, 48.5], ["M7", 176.276, 48.5], ["M7", 187.076, 48.5], ["M7", 197.876, 48.5], ["M7", 208.676, 48.5], ["M7", 219.476, 48.5], ["M7", 230.276, 48.5], ["M7", 241.076, 48.5], ["M7", 251.876, 48.5], ["M7", 262.676, 48.5], ["M7", 273.476, 48.5], ["M7", 284.276, 48.5], ["M7", 3.476, 88.5], ["M7", 14.276, 88.5], ["M7", 25.076, 88.5], ["M7", 35.876, 88.5], ["M7", 46.676, 88.5], ["M7", 57.476, 88.5], ["M7", 68.276, 88.5], ["M7", 79.076, 88.5], ["M7", 89.876, 88.5], ["M7", 100.676, 88.5], ["M7", 111.476, 88.5], ["M7", 122.276, 88.5], ["M7", 133.076, 88.5], ["M7", 143.876, 88.5], ["M7", 154.676, 88.5], ["M7", 165.476, 88.5], ["M7", 176.276, 88.5], ["M7", 187.076, 88.5], ["M7", 197.876, 88.5], ["M7", 208.676, 88.5], ["M7", 219.476, 88.5], ["M7", 230.276, 88.5], ["M7", 241.076, 88.5], ["M7", 251.876, 88.5], ["M7", 262.676, 88.5], ["M7", 273.476, 88.5], ["M7", 284.276, 88.5]]
sources.VSS = [["M7", 2.580, 28.5], ["M7", 13.380, 28.5], ["M7", 24.180, 28.5], ["M7", 34.980, 28.5], ["M7", 45.780, 28.5], ["M7", 56.580, 28.5], ["M7", 67.380, 28.5], ["M7", 78.180, 28.5], ["M7", 88.980, 28.5], ["M7", 99.780, 28.5], ["M7", 110.580, 28.5], ["M7", 121.380, 28.5], ["M7", 132.180, 28.5], ["M7", 142.980, 28.5], ["M7", 153.780, 28.5], ["M7", 164.580, 28.5], ["M7", 175.380, 28.5], ["M7", 186.180, 28.5], ["M7", 196.980, 28.5], ["M7", 207.780, 28.5], ["M7", 218.580, 28.5], ["M7", 229.380, 28.5], ["M7", 240.180, 28.5], ["M7", 250.980, 28.5], ["M7", 261.780, 28.5], ["M7", 272.580, 28.5], ["M7", 283.380, 28.5], ["M7", 2.580, 68.5], ["M7", 13.380, 68.5], ["M7", 24.180, 68.5], ["M7", 34.980, 68.5], ["M7", 45.780, 68.5], ["M7", 56.580, 68.5], ["M7", 67.380, 68.5], ["M7", 78.180, 68.5], ["M7", 88.980, 68.5], ["M7", 99.780, 68.5], ["M7", 110.580, 68.5], ["M7", 121.380, 68.5], ["M7", 132.180, 68.5], ["M7", 142.980, 68.5], ["M7", 153.780, 68.5], ["M7", 164.580, 68.5], ["M7", 175.380, 68.5], ["M7", 186.180, 68.5], ["M7", 196.980, 68.5], ["M7", 207.780, 68.5], ["M7", 218.580, 68.5], ["M7", 229.380, 68.5], ["M7", 240.180, 68.5], ["M7", 250.980, 68.5], ["M7", 261.780, 68.5], ["M7", 272.580, 68.5], ["M7", 283.380, 68.5]]

[[macro]]
name = "fakeram_256x64"

# a second bench for what the bench of record leaves out: slices cut short
# before their first block and inside their last one, a slice halted before
# its first block, two extra lines after a slice, and blocks whose best modes
# nearly tie on cost, so that a small error in a distortion or in the cost
# compare changes a word
[[extra_bench]]
top = "dsce_extra_tb"
files = ["tests/dsce_extra_tb.sv"]
plusargs = ["+test=cuts", "+test=ties"]
timescale = "1ns/1ps"

# the committed abstract and timing models against those of this layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# a clearing write of STATUS that wins over an event in the same cycle; the
# rule's checker is bound into the register block, which the sign-off's own
# bench may not reach, so the project's simulator run of the bench shows it
[[fault]]
patch = "tests/cases/faults/status_write_wins.patch"
command = "make tb-simulator TB_RUNS=errors TB_DIR=build/tb-fault"
says = "STATUS bit 0 cleared by a write that met its event"
