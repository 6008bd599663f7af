source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage leakage ${design_name}_leakage
set clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
add_shift_scene $::env(FLOW_SHIFT_SDC)
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $flow_dir/leakage/${design_name}_leakage.spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)

# routing layers
# the route stage's layer adjustments are repeated, so that the incremental
# route sees the capacity that the first route had
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10

set eco_dir $flow_dir/eco
set report_dir $eco_dir/reports
file mkdir $report_dir

# the list
set in [open $eco_dir/eco_list.tsv]
set lines [split [string trimright [read $in] \n] \n]
close $in
set changes {}
set header ""
foreach line $lines {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
    } else {
        lappend changes $fields
    }
}
if {$header ne {kind target cell count slack scene} || ![regexp {^# rows (\d+)$} [lindex $lines end] -> rows]
        || $rows != [llength $changes]} {
    puts "eco: $eco_dir/eco_list.tsv is not a whole ECO list"
    exit 1
}

if {[llength $changes] == 0} {
    puts "eco: the ECO list is empty, so the swapped database is copied unchanged"
    foreach extension {odb def spef} {
        file copy -force $flow_dir/leakage/${design_name}_leakage.$extension $eco_dir/${design_name}_eco.$extension
    }
} else {
    global_route -start_incremental
    set block [ord::get_db_block]
    set touched_nets {}
    set resized [dict create]
    set added 0

    # edits
    # insert_buffer always gets both names, because it can crash without them.
    # It appends a counter to each, hence the trailing underscore
    foreach change $changes {
        lassign $change kind target cell count
        switch $kind {
            hold - buffer {
                set pin [get_pins $target]
                if {[llength $pin] != 1} {
                    puts "eco: no pin $target"
                    exit 1
                }
                lappend touched_nets [[[$block findITerm $target] getNet] getName]
                set prefix [expr {$kind eq "hold" ? "eco_hold" : "eco_setup"}]
                for {set step 0} {$step < $count} {incr step} {
                    incr added
                    insert_buffer -load_pins $pin -buffer_cell $cell \
                        -buffer_name ${prefix}_${added}_ -net_name ${prefix}_${added}_net
                }
            }
            size {
                set instance [$block findInst $target]
                if {$instance eq "NULL"} {
                    puts "eco: no cell $target"
                    exit 1
                }
                foreach iterm [$instance getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        lappend touched_nets [$net getName]
                    }
                }
                replace_cell $target $cell
                dict set resized $target 1
            }
            default {
                puts "eco: unknown change $kind"
                exit 1
            }
        }
    }

    # wires of changed nets
    # the old wires still reach the moved pins, so they are taken off and the
    # nets are routed again whole
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # legalize the new cells
    # every other placed cell is locked meanwhile, so that only new and resized
    # cells move and the routed neighbours keep their wires
    set held {}
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {[$instance getPlacementStatus] eq "PLACED" && ![string match eco_* $name]
                && ![dict exists $resized $name]} {
            $instance setPlacementStatus LOCKED
            lappend held $instance
        }
    }
    detailed_placement
    foreach instance $held {
        $instance setPlacementStatus PLACED
    }
    check_placement

    # incremental route
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    check_antennas
    save_stage eco ${design_name}_eco

    # timing on extracted wires
    # saved first, because extraction drops the router's patches
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/${design_name}_eco.spef
    foreach corner {slow fast shift_fast} {
        read_spef -corner $corner $eco_dir/${design_name}_eco.spef
    }
    read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
    puts "eco: $added cells added, [dict size $resized] resized"
}
write_stage_summary $report_dir

# checks
set failures {}
set drc_markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc_markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
}
if {$drc_markers} {
    lappend failures "$drc_markers DRC markers"
}
foreach {delay scene} {max slow max shift_fast min fast min shift_fast} {
    set slack [worst_slack -$delay -corner $scene]
    puts [format "eco: worst %s slack in scene %s %.1f ps" $delay $scene $slack]
    if {$slack < 0} {
        lappend failures [format "%s slack %.1f ps in scene %s" $delay $slack $scene]
    }
}
if {[llength $failures]} {
    puts "eco: [join $failures {, }]"
    file delete $eco_dir/${design_name}_eco.odb $eco_dir/${design_name}_eco.def
    exit 1
}
