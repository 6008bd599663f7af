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
set eco_dir $flow_dir/metal_eco
set report_dir $eco_dir/reports
file mkdir $report_dir
source $eco_dir/plan.tcl

# the stage runs twice. The probe makes the plan's change, routes and times
# it, and lists the new paths under the route stage's hold margin; the final
# pass makes the change again from the 1.1 database with a spare buffer in
# each of those paths, and writes the layout
set pass $::env(FLOW_ECO_PASS)
set hold_margin 5
set eco_hold_splices {}
if {$pass eq "final"} { source $eco_dir/hold.tcl }
foreach splice $eco_hold_splices {
    lassign $splice inst_name pin_name buffer index
    set feed ""
    set kept {}
    foreach connection $eco_connections {
        lassign $connection name pin net
        if {$name eq $inst_name && $pin eq $pin_name} {
            set feed $net
            lappend kept [list $name $pin eco12_hold$index]
        } else {
            lappend kept $connection
        }
    }
    if {$feed eq ""} { error "metal_eco: hold splice at $inst_name/$pin_name, which the plan does not connect" }
    set eco_connections [concat $kept [list [list $buffer A $feed] [list $buffer Y eco12_hold$index]]]
    lappend eco_cells $buffer
}

set fill_cells {}
foreach tag $threshold_tags {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$tag
    }
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set cells_before [expr {[llength [$block getInsts]]}]

proc endpoint_slacks {pins} {
    set rows {}
    foreach pin $pins {
        set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
        set setup [get_property $sta_pin slack_max]
        set hold [get_property $sta_pin slack_min]
        lappend rows [list $pin $setup $hold]
    }
    return $rows
}

# endpoints of the change, timed before it on the 1.1 wires
set endpoints {}
foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    if {$pin_name in {D SI}} { lappend endpoints $inst_name/$pin_name }
}
set slacks_before [endpoint_slacks [lsearch -all -inline -not -glob $endpoints spare_*]]

# the edit
# spares keep their cells and places and only their pins change net. Every
# net that gains or loses a pin loses its wires, and only those are routed
global_route -start_incremental
set touched {}
foreach inst_name $eco_cells {
    unset_dont_touch [get_cells $inst_name]
}
foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "metal_eco: no pin $inst_name/$pin_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} continue
        if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    $iterm connect $net
    lappend touched $net_name
}
set touched [lsort -unique $touched]
set wire_before 0
foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        incr wire_before [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
set wire_after 0
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { incr wire_after [$wire getLength] }
}
foreach inst_name $eco_cells {
    set_dont_touch [get_cells $inst_name]
}

if {$pass eq "final"} {
    write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/dsce_metal_eco.v
    save_stage metal_eco dsce_metal_eco

    # the spares now in use, for the spare check
    set out [open $eco_dir/used.json w]
    puts $out "\{\"flop\": \"$eco_flop\", \"cells\": \{"
    puts $out [join [lmap name [lrange $eco_cells 1 end] {format {  "%s": "%s"} $name $name}] ",\n"]
    puts $out "\}\}"
    close $out
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $eco_dir/dsce_metal_eco[expr {$pass eq "final" ? "" : "_probe"}].spef
write_spef $spef
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)

# hold on the new paths: the probe takes the nearest free spare buffer for
# each endpoint under the margin
if {$pass eq "probe"} {
    set taken {}
    set index 0
    set out [open $eco_dir/hold.tcl w]
    puts $out "# generated by flow/metal_eco.tcl in its probe pass, do not edit"
    puts $out "set eco_hold_splices \{"
    foreach row [endpoint_slacks $endpoints] {
        lassign $row pin setup hold
        if {$hold >= $hold_margin} continue
        set inst_name [file dirname $pin]
        set box [[$block findInst $inst_name] getBBox]
        set best ""
        foreach buffer $eco_free_buffers {
            if {$buffer in $taken} continue
            set buffer_box [[$block findInst $buffer] getBBox]
            set distance [expr {abs([$buffer_box xCenter] - [$box xCenter]) + abs([$buffer_box yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $buffer $distance] }
        }
        if {$best eq ""} { error "metal_eco: no free spare buffer for hold at $pin" }
        lappend taken [lindex $best 0]
        puts $out "    {{$inst_name} [file tail $pin] [lindex $best 0] $index}"
        puts [format "metal_eco: hold %.1f ps at %s, under %d ps: %s joins the path" $hold $pin $hold_margin [lindex $best 0]]
        incr index
    }
    puts $out "\}"
    close $out
}
write_stage_summary $report_dir/$pass

set drc_markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc_markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
}
set out [open $report_dir/metal_eco_$pass.rpt w]
puts $out "cells before           $cells_before"
puts $out "cells after            [llength [$block getInsts]]"
puts $out "nets rerouted          [llength $touched]"
puts $out [format "wire of those nets     %.1f um before, %.1f um after" \
    [expr {double($wire_before) / [$block getDbUnitsPerMicron]}] [expr {double($wire_after) / [$block getDbUnitsPerMicron]}]]
foreach row [endpoint_slacks $endpoints] {
    lassign $row pin setup hold
    set before [lsearch -exact -inline -index 0 $slacks_before $pin]
    set setup_before [expr {$before eq "" ? "-" : [format %.1f [lindex $before 1]]}]
    set hold_before [expr {$before eq "" ? "-" : [format %.1f [lindex $before 2]]}]
    puts $out [format "endpoint %-52s setup %7s -> %7.1f ps  hold %6s -> %6.1f ps" $pin $setup_before $setup $hold_before $hold]
}
foreach {delay scene} {max slow max shift_fast min fast min shift_fast} {
    puts $out [format "worst %s slack, %-10s %.1f ps" $delay $scene [worst_slack -$delay -corner $scene]]
}
foreach net_name $touched {
    puts $out "rerouted net           $net_name"
}
puts $out "router DRC markers     $drc_markers"
puts $out "antenna violations     $antenna_violations"
close $out
puts [exec cat $report_dir/metal_eco_$pass.rpt]

if {$drc_markers || $antenna_violations} {
    puts "metal_eco: $drc_markers DRC markers, $antenna_violations antenna violations"
    exit 1
}
if {$pass eq "final"} {
    foreach row [endpoint_slacks $endpoints] {
        lassign $row pin setup hold
        if {$setup < 0 || $hold < 0} {
            puts "metal_eco: $pin misses timing after the change (setup $setup, hold $hold)"
            exit 1
        }
    }
}
