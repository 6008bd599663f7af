dsce_pkg.sv dsce_clock_gate.sv ICGx1_ASAP7_75t_R.v
dsce_transform_butterfly_r20.sv dsce_transform_dequantize_r20.sv dsce_transform_group_size_r20.sv
dsce_transform_predict_r20.sv dsce_trial_transform_r20.sv
dsce_transform_butterfly.sv dsce_transform_dequantize.sv dsce_transform_group_size.sv
dsce_transform_predict.sv dsce_trial_transform.sv
block_schedule.sv context_schedule.sv transform_r20.sv
--top transform_miter
