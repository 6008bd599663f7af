# the 1.2 GHz grade, for which the layout is built
include = ["signoff/dsce_1200.limits.toml", "signoff/dsce_layout.toml", "signoff/dsce_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/dsce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsce_shift.sdc"]

# power targets of release 2.1 against the figures of release 2.0 at this
# grade (68.711 mW in all, 63.141 mW in the macros, 1.224 mW of leakage).
# The macros' figure is the specification's 4.52 mW for each SRAM plus what
# the SRAM's view charges, so the rest is what the design controls
[[goal]]
figure = "power_mw"
max = 49.2

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 4.73

# the SRAM views leak 0.1289 mW each whatever the design does, 1.0312 mW for
# the eight, so leakage is held at 80% of the logic's own 0.1931 mW of 2.0.
# The same bar on the whole figure (0.979 mW) lies under the views' share
# alone and stands in the pending list
[[goal]]
figure = "logic_leakage_mw"
value = "leakage_power_mw - 1.0312"
max = 0.1544
