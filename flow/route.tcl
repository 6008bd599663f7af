source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage cts ${design_name}_cts
set clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set report_dir $flow_dir/route/reports
file mkdir $report_dir

# global route
# M2 and M3 keep a quarter of their tracks back for pin access. Above them a
# quarter would also come off layers that the straps already thin, and M4 and
# M6 then overflow along the band under the SRAM row
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary $report_dir/global

# SRAM clocks on global routes
# the tree stage chose each SRAM gate's tap on placement estimates, and the
# wire from the tapped tree net to the gate beside the SRAM reads slower on
# global routes. Behind the delay cell of u_raw_line[3]'s gate it took
# 51.8 ps against 35.4 ps, hold into the SRAM fell from +11.0 to -18.7 ps and
# hold repair then padded its inputs. A gate whose SRAM misses the target
# here climbs further, with the tree stage's floors, before repair runs
source [file dirname [info script]]/sram_clocks.tcl
set block [ord::get_db_block]
set sram_hold_target 10
set sram_setup_floor 30
set sram_delay_cell BUFx2_ASAP7_75t_L
proc sram_wires_open {} { global_route -start_incremental }
proc sram_wires_close {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set sram_steps 0
foreach sram $srams {
    set buffer [net_driver [[$sram findITerm clk] getNet]]
    set gate [net_driver [[$buffer findITerm A] getNet]]
    incr sram_steps [climb_sram_gate route $sram $gate $sram_hold_target]
}
puts "route: SRAM gates climbed $sram_steps steps on global routes"
write_stage_summary $report_dir/global_sram

# scan_en tree
# functional mode holds scan_en by case analysis, which hides the slews of
# its tree from repair, so the case is lifted while the tree is repaired
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# repair on global routes
# setup is mended on the failing paths first. Sizing every cell for slack
# and area at this point changed 13,416 cells for 18 failing ends, sped up
# paths that met and left 201 ends under the hold margin, against 25 when
# only the failing paths are changed. Where that leaves ends failing, the
# whole repair follows
repair_timing -setup -setup_margin 5 {*}[failing_paths_options]
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5
}

# hold on global routes
# the tree stage padded every end to its margin, so only the ends that now
# miss are mended. Padding the ends that still meet it, the repair's default,
# took 1,212 buffers for the 25 ends under the margin
repair_timing -hold -hold_margin 5 {*}[hold_misses_options]

# hold in shift mode
# the reset and scan inputs have no hold check in functional mode, and the
# tester drives them against the core clock in shift mode. Shift mode also
# times every functional end, so it keeps the functional margin, and only the
# ends that miss it are mended
add_shift_scene $::env(FLOW_SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 {*}[hold_misses_options]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_summary $report_dir/repaired

# antennas
# the technology LEF holds no antenna rules, so this check only confirms
# that nothing is left for a repair
check_antennas

# detailed route
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_antennas
save_stage route ${design_name}_routed

# timing on extracted wires
# the database is saved first, because extraction drops the router's patches.
# Extraction annotates one corner, so its SPEF is read into every scene
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route/${design_name}_routed.spef
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $flow_dir/route/${design_name}_routed.spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
write_stage_summary $report_dir/extracted

# ends for the ECO stage
# every end under the margin goes to the list, each with its worst path. Hold
# rows carry the end's setup slack, so that the delay added cannot break setup,
# and setup rows the slowest gate on the path. The margin is 10 ps because
# the sign-off's extraction read hold at FF 3 ps under this one, and a 3 ps
# margin left the 1.0625 GHz layout with 2.7 ps of hold
set eco_margin 10.0
set eco_rows {}
foreach {check delay scene} {setup max slow setup max shift_fast hold min fast hold min shift_fast} {
    set path_ends [find_timing_paths -path_delay $delay -scenes $scene -slack_max $eco_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        set endpoint [get_property $path_end endpoint]
        set setup_slack ""
        if {$check eq "hold"} {
            set setup_slack [format %.2f [get_property $endpoint slack_max]]
        }

        set driver ""
        set stage_pin ""
        set stage_cell ""
        set stage_delay 0.0
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set gate_delay [expr {$arrival - $previous}]
                if {$check eq "setup" && $gate_delay > $stage_delay} {
                    set stage_delay $gate_delay
                    set stage_pin [get_full_name $pin]
                    set stage_cell [get_property [get_cells -of_objects $pin] ref_name]
                }
            }
            if {$pin ne $endpoint} {
                set driver [get_full_name $pin]
            }
            set previous $arrival
        }

        lappend eco_rows [join [list $check $scene [get_full_name $endpoint] \
            [format %.2f [get_property $path_end slack]] $driver $setup_slack \
            $stage_pin $stage_cell [format %.2f $stage_delay]] ,]
    }
}
set out [open $report_dir/eco_ends.csv w]
puts $out "# generated by flow/route.tcl"
puts $out "# margin $eco_margin ps"
puts $out "check,scene,endpoint,slack,driver,setup_slack,stage_pin,stage_cell,stage_delay"
foreach row $eco_rows {
    puts $out $row
}
puts $out "# rows [llength $eco_rows]"
close $out
puts "route: [llength $eco_rows] ends under $eco_margin ps for the ECO stage"
