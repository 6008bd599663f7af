dsce_pkg.sv dsce_clock_gate.sv ICGx1_ASAP7_75t_R.v
dsce_trial_pattern_r12.sv dsce_trial_pattern.sv
block_schedule.sv pattern.sv
--top pattern_miter
