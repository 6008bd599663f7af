# the 1,024-pixel derivative, sold at 1.0625 GHz
include = ["signoff/dsce_1k.limits.toml", "signoff/dsce_1k_layout.toml", "signoff/dsce_common.toml", "signoff/dsce_1k_bench.toml"]
design = "designs/dsce_1k.json"

[[mode]]
name = "func"
sdc = ["constraints/dsce_func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dsce_shift.sdc"]
