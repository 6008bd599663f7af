dsce_pkg.sv dsce_clock_gate.sv ICGx1_ASAP7_75t_R.v
dsce_trial_bp_r20.sv dsce_trial_bp.sv
block_schedule.sv context_schedule.sv bp_r20.sv
--top bp_miter
