dsce_pkg.sv dsce_clock_gate.sv ICGx1_ASAP7_75t_R.v
dsce_trial_midpoint_r12.sv dsce_trial_midpoint.sv
block_schedule.sv midpoint.sv
--top midpoint_miter
