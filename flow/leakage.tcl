source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage route ${design_name}_routed
set clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
add_shift_scene $::env(FLOW_SHIFT_SDC)
foreach corner {slow fast shift_fast} {
    read_spef -corner $corner $flow_dir/route/${design_name}_routed.spef
}
read_mode_constraints $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)

set leakage_dir $flow_dir/leakage
set report_dir $leakage_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]

# ends under a margin, by check, scene and end
proc ends_under {} {
    global leakage_setup_margin leakage_hold_margin
    set ends [dict create]
    foreach {check delay scene} {setup max slow setup max shift_fast hold min fast hold min shift_fast} {
        set limit [expr {$check eq "setup" ? $leakage_setup_margin : $leakage_hold_margin}]
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit \
                -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            dict set ends [list $check $scene $endpoint] [list [get_property $path_end slack] $path_end]
        }
    }
    return $ends
}

# floors
# an end under its margin before the swap may not lose more than the
# tolerance, and every other end must keep the margin
set floors [dict create]
dict for {key value} [ends_under] {
    dict set floors $key [lindex $value 0]
}
set tolerance [dict create setup 0.05 hold 0.5]

proc failing_ends {} {
    global floors tolerance leakage_setup_margin leakage_hold_margin
    set failing {}
    dict for {key value} [ends_under] {
        lassign $key check
        lassign $value slack path_end
        set floor [expr {$check eq "setup" ? $leakage_setup_margin : $leakage_hold_margin}]
        if {[dict exists $floors $key]} {
            set floor [expr {min($floor, [dict get $floors $key])}]
        }
        set deficit [expr {$floor - [dict get $tolerance $check] - $slack}]
        if {$deficit > 0} {
            lappend failing [list $check $deficit $path_end]
        }
    }
    return $failing
}

# candidates
# cells with a pin on a clock network keep their threshold: clock buffers
# and gates set the tree's arrivals, and a register's clock pin load moves
# its leaf. Spare cells stay as the spare plan placed them
set candidates {}
set held_clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} continue
    if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set on_clock 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[sta::is_clock $pin]} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {$on_clock} {
        incr held_clock
    } elseif {[llength $outputs]} {
        lappend candidates [list $inst $outputs]
    }
}
puts "leakage: [llength $candidates] SLVT and LVT cells to try, $held_clock held on clock networks"

proc cell_slack {outputs} {
    set slack 1e9
    foreach pin $outputs {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

proc swap_to {inst tag} {
    global db
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] _ASAP7_75t_$tag name
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

# undo on failing ends
# a failing path takes back the cells of this pass that lie on it, those
# shared by the most failing paths first, until their estimated gain covers
# the deficit. A path without such a cell lost through a neighbour, because a
# slower driver of a side input raises the worst slew at a path pin and the
# later gates slow down with it. The swapped cells within two nets of the
# path go back then, or else those of the end's fanin cone. A cell put back
# keeps its threshold for the rest of the pass
proc swapped_name {cell} {
    global swapped kept
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $swapped $name] && ![dict exists $kept $name]} {
        return $name
    }
    return ""
}

proc swapped_cell {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    return [swapped_name [lindex $cell 0]]
}

# cells that share a net with any of the given ones, these included
proc neighbours {cells} {
    set found [dict create]
    foreach cell $cells {
        dict set found $cell 1
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                set other_cell [get_cells -quiet -of_objects $other]
                if {$other_cell ne ""} {
                    dict set found [lindex $other_cell 0] 1
                }
            }
        }
    }
    return [dict keys $found]
}

proc mend {from share} {
    global block kept
    set reverted 0
    for {set round 1} {$round <= 30} {incr round} {
        set failing [failing_ends]
        if {[llength $failing] == 0} {
            return $reverted
        }

        # cells on the paths, with their delay and how many paths they slow
        set paths {}
        set shared [dict create]
        foreach entry [lsort -real -decreasing -index 1 $failing] {
            lassign $entry check deficit path_end
            set on_path {}
            set path_pins {}
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {![get_property $pin is_port]} {
                    lappend path_pins $pin
                    set name [swapped_cell $pin]
                    if {$name ne "" && [get_property $pin direction] eq "output" && $previous ne ""} {
                        lappend on_path [list $name [expr {abs($arrival - $previous) * $share}]]
                        dict incr shared $name
                    }
                }
                set previous $arrival
            }
            lappend paths [list $check $deficit $on_path $path_pins]
        }

        # a cell put back earlier in the round counts towards every path it
        # lies on
        set round_back [dict create]
        set undone 0
        foreach path $paths {
            lassign $path check deficit on_path path_pins
            set targets {}
            if {$check eq "setup" && [llength $on_path]} {
                set gain 0.0
                set open {}
                foreach item $on_path {
                    lassign $item name cell_gain
                    if {[dict exists $round_back $name]} {
                        set gain [expr {$gain + $cell_gain}]
                    } else {
                        lappend open [list $name $cell_gain [dict get $shared $name]]
                    }
                }
                foreach item [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 1 $open]] {
                    if {$gain >= $deficit + 0.5} break
                    lassign $item name cell_gain
                    lappend targets $name
                    set gain [expr {$gain + $cell_gain}]
                }
            } elseif {$check eq "hold" || [llength $on_path] == 0} {
                set cells [lsort -unique [lmap pin $path_pins { lindex [get_cells -of_objects $pin] 0 }]]
                foreach level {1 2} {
                    set cells [neighbours $cells]
                    set targets [lsearch -all -inline -not -exact [lmap cell $cells { swapped_name $cell }] ""]
                    if {[llength $targets]} break
                }
                if {[llength $targets] == 0} {
                    set cone [get_fanin -to [lindex $path_pins end] -flat -only_cells]
                    puts "leakage: fanin cone of [get_full_name [lindex $path_pins end]] ($check, [format %.2f $deficit] ps short), [llength $cone] cells"
                    set targets [lsearch -all -inline -not -exact [lmap cell $cone { swapped_name $cell }] ""]
                }
            }
            foreach name $targets {
                if {[dict exists $kept $name]} continue
                swap_to [$block findInst $name] $from
                dict set kept $name 1
                dict set round_back $name 1
                incr undone
            }
        }
        incr reverted $undone
        puts "leakage: round $round, [llength $failing] ends failing, $undone cells put back"
        if {$undone == 0} break
    }
    return -code error "leakage: [llength [failing_ends]] ends still fail after the last round"
}

# passes
# each pass swaps in steps, the cells with the most slack first, so that a
# path is not slowed by all its cells at once. The share is the part of a
# cell's delay that the slower threshold adds at SS (1.22 and 1.30 times
# the delay of SLVT and LVT cells of the kit's common gates)
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
set report [open $report_dir/swaps.rpt w]
puts $report "# generated by flow/leakage.tcl"
puts $report [format "%-5s %-5s %8s %8s %8s" from to guard swapped put_back]
foreach {from to share} {SL L 0.18 L R 0.23} {
    set swapped [dict create]
    set kept [dict create]
    foreach guard $leakage_guards {
        set chosen {}
        foreach candidate $candidates {
            lassign $candidate inst outputs
            if {![string match *_$from [[$inst getMaster] getName]] || [dict exists $kept [$inst getName]]} continue
            if {[cell_slack $outputs] >= $leakage_setup_margin + $guard} {
                lappend chosen $inst
            }
        }
        set count 0
        foreach inst $chosen {
            if {[swap_to $inst $to]} {
                dict set swapped [$inst getName] 1
                incr count
            }
        }
        set reverted [mend $from $share]
        puts $report [format "%-5s %-5s %8.1f %8d %8d" $from $to $guard $count $reverted]
        puts "leakage: $from to $to above [expr {$leakage_setup_margin + $guard}] ps, $count swapped, $reverted put back"
    }
}

# electrical limits
# a slower driver must not add slew, capacitance or fanout violations
set electrical_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
puts $report "# electrical violations (slew, capacitance, fanout): before $electrical_before, after $electrical_after"
set failures {}
foreach before $electrical_before after $electrical_after kind {slew capacitance fanout} {
    if {$after > $before} {
        lappend failures "$kind violations from $before to $after"
    }
}

# cells by threshold
set counts [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
        dict incr counts $tag
        incr cells
    }
}
foreach {tag label} {SL SLVT L LVT R RVT} {
    puts $report [format "# %-4s cells %6d (%.1f %%)" $label [dict get $counts $tag] \
        [expr {100.0 * [dict get $counts $tag] / $cells}]]
}
close $report
puts [exec cat $report_dir/swaps.rpt]

set remaining [failing_ends]
if {[llength $remaining]} {
    lappend failures "[llength $remaining] ends under their floor"
}
if {[llength $failures]} {
    puts "leakage: [join $failures {, }]"
    exit 1
}
write_stage_summary $report_dir

# ends for the ECO stage
# the route stage's list is made again on the swapped cells, in its format,
# so that the ECO stage mends what the swap left under the margin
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
puts $out "# generated by flow/leakage.tcl"
puts $out "# margin $eco_margin ps"
puts $out "check,scene,endpoint,slack,driver,setup_slack,stage_pin,stage_cell,stage_delay"
foreach row $eco_rows {
    puts $out $row
}
puts $out "# rows [llength $eco_rows]"
close $out
puts "leakage: [llength $eco_rows] ends under $eco_margin ps for the ECO stage"

# a swap leaves every wire in place, so the route stage's parasitics stand
save_stage leakage ${design_name}_leakage
file copy -force $flow_dir/route/${design_name}_routed.spef $leakage_dir/${design_name}_leakage.spef
