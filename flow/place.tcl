source [file dirname [info script]]/settings.tcl
load_stage pdn ${design_name}_pdn
read_sdc $::env(FLOW_SDC)
set_parasitics

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# first global placement, timing-driven
global_placement -timing_driven -density $place_density

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# ports, design rules, scan_en tree
# buffer_ports leaves out scan_en, which the case analysis holds, so it gets
# its own buffer here and repair_design grows the tree behind it
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_root -net_name scan_en_tree \
    -location [list [expr {double([$scan_enable_pin xCenter]) / $dbu}] [expr {double([$scan_enable_pin yCenter]) / $dbu + 1.0}]]
estimate_parasitics -placement
repair_design {*}[case_port_options]
global_placement -timing_driven -density $place_density -incremental

# legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

save_stage place ${design_name}_placed
