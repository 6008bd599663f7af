source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage eco ${design_name}_eco
set clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics

set report_dir $flow_dir/finish/reports
file mkdir $report_dir

# fill
# decap cells where they fit and plain fillers in the rest, as the
# platform's own fill does. Each threshold needs its own, to continue the
# implant
set fill_cells {}
foreach tag $threshold_tags {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$tag
    }
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt

# final checks
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
drt::check_drc -output_file $report_dir/drc.rpt
set drc_markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc_markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
}
set out [open $report_dir/checks.rpt w]
puts $out "antenna violations      $antenna_violations"
puts $out "router DRC markers      $drc_markers"
close $out
puts [exec cat $report_dir/checks.rpt]

# final netlist without fill and taps
write_verilog -remove_cells [concat $fill_cells $tap_master] $flow_dir/finish/${design_name}_final.v
save_stage finish ${design_name}_final

# timing on extracted wires
# the database is written first, because extraction drops the router's
# patches. Extraction annotates one corner, so its SPEF is read into each
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/finish/${design_name}_final.spef
read_spef -corner slow $flow_dir/finish/${design_name}_final.spef
read_spef -corner fast $flow_dir/finish/${design_name}_final.spef
add_shift_scene $::env(FLOW_SHIFT_SDC)
read_spef -corner shift_fast $flow_dir/finish/${design_name}_final.spef
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
write_stage_summary $report_dir

if {$drc_markers || $antenna_violations} {
    puts "finish: $drc_markers DRC markers, $antenna_violations antenna violations"
    exit 1
}
