# times in ps, capacitances in fF

# clocks
# both clocks come from the tester at the shift rate and are timed as one
# domain, so paths through the lockup latch between them are checked
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {bs_valid bs_data[*] bs_slice_end}]
set_load 5 [get_ports {cfg_ack cfg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# core ports against the shift clock
# scan_en is a data input here like the others, not held by case analysis,
# so its buffer tree must settle within the shift period and the turns from
# shift to capture and back are timed through the scan muxes
set outside [at_mean_arrival clk]
set core_inputs [get_ports {pix_* rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {bs_valid bs_data[*] bs_slice_end scan_out[*]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# register port against cfg_clk
# as in functional mode, so that the capture paths of the register port stay
# inside the cfg_clk domain
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
