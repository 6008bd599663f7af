# the 1.0625 GHz grade, sold from the layout of the 1.2 GHz grade. Its design
# file is design.json with the core clock at 941 ps, written by make
include = ["signoff/dsce.limits.toml", "signoff/dsce_layout.toml", "signoff/dsce_common.toml"]
design = "build/grade_941/design.json"

[[mode]]
name = "func"
sdc = ["constraints/dsce_func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dsce_shift.sdc"]

# power target of release 2.1: 32 mW of the specification's SRAM figure plus
# at most 40% of the 29.0 mW that the design controlled in release 2.0
[[goal]]
figure = "power_mw"
max = 43.6
