# metal-only rehearsal on the final layout: one spare buffer's input joins a
# functional net and only wires may change. Only the frozen check is run on it
include = "signoff/dsce.limits.toml"
design = "design.json"
name = "dsce-rehearsal"

[files]
synth = "build/flow/synth/dsce.v"
def = "build/flow/rehearsal/dsce_rehearsal.def"
gds = "build/flow/rehearsal/dsce_rehearsal.gds"

[[macro]]
name = "fakeram_256x64"

[frozen]
start = "build/flow/finish/dsce_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change keeps every cell, fill cell, port and pin where the release put it"
