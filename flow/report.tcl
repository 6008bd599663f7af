source [file dirname [info script]]/settings.tcl
load_stage place ${design_name}_placed
read_sdc $::env(FLOW_SDC)
set_parasitics
estimate_parasitics -placement

set mode $::env(FLOW_MODE)
set report_dir $flow_dir/place/reports/$mode
file mkdir $report_dir
set block [ord::get_db_block]
set failures {}

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# constraints
with_output_to_variable clock_text {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}
with_output_to_variable endpoint_text {
    check_setup -verbose -unconstrained_endpoints
}
set out [open $report_dir/check_setup.rpt w]
puts -nonewline $out $clock_text$endpoint_text
close $out
if {[string trim $clock_text] ne ""} { lappend failures "clock or loop warnings in check_setup" }

# an endpoint counts only if no mode times it, so the lists of both modes are compared later
set unconstrained [lsort [lmap line [regexp -all -inline -line {^\s+\S+$} $endpoint_text] { string trim $line }]]
set out [open $report_dir/unconstrained.txt w]
foreach pin $unconstrained { puts $out $pin }
close $out

# worst path of each pipeline stage, by the _sNN_ in register names
set stages {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {_s(\d\d)(_|\[|\$|\.|\\|$)} $name -> stage]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
            dict set stages $stage [list $slack [get_full_name $pin]]
        }
    }
}
set out [open $report_dir/stages.rpt w]
puts $out [format "%-6s %10s  %s" stage "slack (ps)" "endpoint / startpoint"]
foreach stage [lsort [dict keys $stages]] {
    lassign [dict get $stages $stage] slack pin
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
    set start [expr {$path eq "" ? "-" : [get_full_name [$path startpoint]]}]
    puts $out [format "%-6s %10.1f  %s" s$stage $slack $pin]
    puts $out [format "%-6s %10s  %s" "" "" "from $start"]
}
close $out
foreach stage [lsort [dict keys $stages]] {
    lassign [dict get $stages $stage] slack pin
    report_checks -path_delay max -to [get_pins $pin] -fields {fanout} -digits 1 >> $report_dir/stage_paths.rpt
}

# threshold mix and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}

set out [open $report_dir/summary.rpt w]
puts $out [format "worst setup slack      %8.1f ps" $wns]
puts $out [format "total negative slack   %8.1f ps" $tns]
puts $out [format "worst hold slack       %8.1f ps (ideal clocks)" $hold]
puts $out [format "unconstrained ends     %8d (this mode)" [llength $unconstrained]]
puts $out [format "placed cells           %8d" $cells]
puts $out [format "SLVT cells             %8d (%.1f %%)" $slvt $slvt_share]
puts $out [format "cell area              %8.1f um2" $cell_area]
puts $out [format "utilization            %8.1f %%" $utilization]
puts $out [format "unpowered pins         %8d" $unpowered]
close $out
puts [exec cat $report_dir/summary.rpt]

if {$unpowered} { lappend failures "$unpowered supply pins without a net" }
if {$mode eq "func" && $slvt_share > $slvt_limit} { lappend failures "SLVT share above $slvt_limit %" }
if {[llength $failures]} {
    puts "report: [join $failures {, }]"
    exit 1
}
