# times in ps, capacitances in fF
# the layout is built for the 1.2 GHz grade; the 1.0625 GHz grade's
# sign-off sets CORE_PERIOD to 941
set core_period 833
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set cfg_period 5000
set pixel_budget 375
set bitstream_budget 470
set cfg_budget 2200

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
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

# scan is held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {bs_valid bs_data[*] bs_slice_end}]
set_load 5 [get_ports {cfg_ack cfg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# pixel input
set outside [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_*}]
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# bitstream output
set bitstream_outputs [get_ports {bs_valid bs_data[*] bs_slice_end}]
set_output_delay {*}$outside -max $bitstream_budget $bitstream_outputs
set_output_delay {*}$outside -min 0 $bitstream_outputs

# register port and its reset
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# register bridge crossings
# request and acknowledge pass through synchronizers, and the address, data
# and read value they qualify are held for at least two cycles of the
# receiving clock. One core period keeps their skew below the synchronizer
# latency in both directions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# core reset
# rst_n is asynchronous and enters through a two-flop synchronizer, so only
# the wire to the first stage is bounded, by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan inputs
# scan_in reaches only the scan muxes, which scan_en holds off in this mode,
# so it is bounded like an asynchronous input rather than given a budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# register port reset into the core domain
# cfg_rst_n also has a synchronizer on clk. Its arrival counts from the
# cfg_clk budget at the pin, so the bound is one core period beyond that
set_max_delay [expr {$cfg_budget + $core_period}] -ignore_clock_latency \
    -from [get_ports cfg_rst_n] -to [get_clocks clk]
