# the layout of the derivative dsce_1k
[files]
synth = "build/flow_1k/synth/dsce_1k.v"
def = "build/flow_1k/finish/dsce_1k_final.def"
gds = "build/flow_1k/gds/dsce_1k.gds"

# the kit has no simulation model of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["verif/models/fakeram7_128x64.sv"]
