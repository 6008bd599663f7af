# the 1.2 GHz grade, for which the layout is built
include = ["signoff/dsce_1200.limits.toml", "signoff/dsce_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/dsce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsce_shift.sdc"]
