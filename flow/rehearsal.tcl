source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage finish dsce_final
set clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
add_shift_scene $::env(FLOW_SHIFT_SDC)
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $flow_dir/finish/dsce_final.spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rehearsal_dir $flow_dir/rehearsal
set report_dir $rehearsal_dir/reports
file mkdir $report_dir

# the spare and the net
# the register block's first spare buffer takes as its load the nearest
# functional net with room in both directions: a one-pin load adds a few
# femtofarads, which setup and hold slack of this size absorb many times
set spare [$block findInst spare_regs0_buf0]
if {$spare eq "NULL"} { error "no spare buffer spare_regs0_buf0" }
set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
set box [$spare getBBox]
set spare_x [$box xCenter]
set spare_y [$box yCenter]
set setup_floor 150
set hold_floor 40
set reach [expr {round(8.0 * $dbu)}]
set candidates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    set distance [expr {abs([$inst_box xCenter] - $spare_x) + abs([$inst_box yCenter] - $spare_y)}]
    if {$distance > $reach} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 6} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" || $hold eq "INF" || $setup < $setup_floor || $hold < $hold_floor} continue
        lappend candidates [list $distance [$net getName] $setup $hold]
    }
}
if {![llength $candidates]} { error "no functional net near [$spare getName] with room to spare" }
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance net_name setup_before hold_before
set net [$block findNet $net_name]
puts [format "rehearsal: %s takes %s, %.1f um away, setup %.1f ps, hold %.1f ps before" \
    [$spare getName] $net_name [expr {double($distance) / $dbu}] $setup_before $hold_before]

# the edit
# the spare keeps its cell and place, and only its input pin changes net.
# The old wires of both nets still reach the pin, so they come off and both
# nets are routed again
global_route -start_incremental
unset_dont_touch [get_cells [$spare getName]]
unset_dont_touch [get_nets [$tie_net getName]]
$spare_input disconnect
$spare_input connect $net
set_dont_touch [get_cells [$spare getName]]
set_dont_touch [get_nets [$tie_net getName]]
foreach touched [list $net $tie_net] {
    if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
save_stage rehearsal dsce_rehearsal

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $rehearsal_dir/dsce_rehearsal.spef
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $rehearsal_dir/dsce_rehearsal.spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
write_stage_summary $report_dir

set driver_pin ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set setup_after [get_property $driver_pin slack_max]
set hold_after [get_property $driver_pin slack_min]
set drc_markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc_markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
}

set out [open $report_dir/rehearsal.rpt w]
puts $out "spare                   [$spare getName] ([[$spare getMaster] getName])"
puts $out "net                     $net_name"
puts $out [format "distance                %.2f um" [expr {double($distance) / $dbu}]]
puts $out [format "setup slack at driver   %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts $out [format "hold slack at driver    %.1f ps before, %.1f ps after" $hold_before $hold_after]
foreach {delay scene} {max slow max shift_fast min fast min shift_fast} {
    puts $out [format "worst %s slack, %-10s %.1f ps" $delay $scene [worst_slack -$delay -corner $scene]]
}
puts $out "router DRC markers      $drc_markers"
puts $out "antenna violations      $antenna_violations"
close $out
puts [exec cat $report_dir/rehearsal.rpt]

if {$drc_markers || $antenna_violations} {
    puts "rehearsal: $drc_markers DRC markers, $antenna_violations antenna violations"
    exit 1
}
