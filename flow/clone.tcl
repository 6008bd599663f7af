source [file dirname [info script]]/settings.tcl
load_stage place ${design_name}_placed
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a register qualifies when its output reaches this many cell inputs through
# buffers and inverters, spread wider than the span, in a unit that broadcasts
set clone_min_loads 100
set clone_min_span 100.0
set clone_units {u_rate_control.* u_mode_select.* u_trial_* u_block_former.*}
set cluster_radius 40.0
set max_copies 4
set min_cluster_loads 16
set copy_inverter INVx4_ASAP7_75t_R

proc micron {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc iterm_xy {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [micron $x] [micron $y]
}

# leaves of the buffer and inverter tree behind a net, each with its
# polarity, and the tree cells passed on the way
proc walk_tree {net polarity leaves_name cells_name} {
    upvar $leaves_name leaves $cells_name cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master kind]} {
            lappend cells $inst
            set output [$inst findITerm Y]
            set flip [expr {$kind eq "INVx" ? !$polarity : $polarity}]
            if {[$output getNet] ne "NULL"} {
                walk_tree [$output getNet] $flip leaves cells
            }
        } else {
            lappend leaves [list $iterm $polarity]
        }
    }
}

proc tree_has_ports {cells net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach inst $cells {
        if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# k-means on the load positions, seeded at quantiles along x
proc cluster {points count} {
    set by_x [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $by_x [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        set number 0
        foreach point $points {
            set best 0
            for {set index 1} {$index < $count} {incr index} {
                if {[distance $point [lindex $centres $index]] < [distance $point [lindex $centres $best]]} {
                    set best $index
                }
            }
            lset members $best [concat [lindex $members $best] $number]
            incr number
        }
        set moved {}
        foreach group $members centre $centres {
            if {![llength $group]} { lappend moved $centre; continue }
            set sum_x 0.0
            set sum_y 0.0
            foreach number $group {
                set sum_x [expr {$sum_x + [lindex $points $number 0]}]
                set sum_y [expr {$sum_y + [lindex $points $number 1]}]
            }
            lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set radius 0.0
    foreach group $members centre $centres {
        foreach number $group {
            set radius [expr {max($radius, [distance [lindex $points $number] $centre])}]
        }
    }
    list $centres $members $radius
}

proc move_load {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# candidates
set candidates {}
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match {*.meta_q*} $name] || [string match {*.sync_q*} $name]} continue
    set in_unit 0
    foreach pattern $clone_units {
        if {[string match $pattern $name]} { set in_unit 1 }
    }
    if {!$in_unit} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set leaves {}
    set cells {}
    walk_tree $net 0 leaves cells
    if {[llength $leaves] < $clone_min_loads || [tree_has_ports $cells $net]} continue
    set xs [lmap leaf $leaves { lindex [iterm_xy [lindex $leaf 0]] 0 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {$span < $clone_min_span} continue
    lappend candidates [list $inst $leaves $cells]
}
puts "clone: [llength $candidates] registers qualify"

# copies
# each group takes the loads of one cluster, and the loads of the other
# polarity hang on an inverter of its own. A copy first takes its original's
# scan input, and the chains are stitched anew below
set clones {}
foreach candidate $candidates {
    lassign $candidate inst leaves cells
    set name [$inst getName]
    set kept {}
    set movable {}
    foreach leaf $leaves {
        if {[[[lindex $leaf 0] getMTerm] getName] eq "SI"} {
            lappend kept $leaf
        } else {
            lappend movable $leaf
        }
    }
    set points [lmap leaf $movable { iterm_xy [lindex $leaf 0] }]
    set count 2
    lassign [cluster $points $count] centres members radius
    while {$radius > $cluster_radius && $count <= $max_copies} {
        lassign [cluster $points [expr {$count + 1}]] wider_centres wider_members wider_radius
        if {[tcl::mathfunc::min {*}[lmap group $wider_members { llength $group }]] < $min_cluster_loads} break
        incr count
        lassign [list $wider_centres $wider_members $wider_radius] centres members radius
    }

    # the cluster nearest the original stays with it
    lassign [$inst getLocation] x y
    set home_point [list [micron $x] [micron $y]]
    set home 0
    for {set index 1} {$index < $count} {incr index} {
        if {[distance $home_point [lindex $centres $index]] < [distance $home_point [lindex $centres $home]]} {
            set home $index
        }
    }

    set copies {}
    for {set index 0} {$index < $count} {incr index} {
        set group [lmap number [lindex $members $index] { lindex $movable $number }]
        lassign [lindex $centres $index] centre_x centre_y
        if {$index == $home} {
            set owner $inst
            set net [[$inst findITerm QN] getNet]
            lappend group {*}$kept
        } else {
            if {![llength $group]} continue
            set owner [odb::dbInst_create $block [$inst getMaster] "[string trimright $name _]_copy[expr {[llength $copies] + 1}]"]
            foreach pin {CLK D SE SI} {
                [$owner findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$owner getName]_QN"]
            [$owner findITerm QN] connect $net
            $owner setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
            $owner setPlacementStatus PLACED
            lappend copies $owner
        }
        set inverted {}
        foreach leaf $group {
            lassign $leaf iterm polarity
            if {$polarity} {
                lappend inverted $iterm
            } else {
                move_load $iterm $net
            }
        }
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block [$db findMaster $copy_inverter] "[$owner getName]_inverter"]
            [$inverter findITerm A] connect $net
            set inverted_net [odb::dbNet_create $block "[$owner getName]_inverted"]
            [$inverter findITerm Y] connect $inverted_net
            foreach iterm $inverted { move_load $iterm $inverted_net }
            $inverter setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
            $inverter setPlacementStatus PLACED
        }
    }

    # the old tree now drives nothing
    foreach cell [lsort -unique $cells] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    lappend clones [list $inst $copies]
}

# chains again, with the copies
# a copy shares its original's scan input, so the chains are taken apart at
# their ends and stitched anew by location, and every copy joins one
foreach inst [$block getInsts] {
    if {![regexp {^scan_(out_buffer|out_gate|lockup)_} [$inst getName]]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
}
foreach net [$block getNets] {
    if {[string match {scan_out_drive_*} [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
source [file dirname [info script]]/scan_stitch.tcl

# incremental placement and repair
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# clone table
proc tree_loads {inst} {
    set leaves {}
    set cells {}
    walk_tree [[$inst findITerm QN] getNet] 0 leaves cells
    llength $leaves
}

proc output_slack {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == QN"]
    format %.1f [get_property $pin slack_max]
}

estimate_parasitics -placement
file mkdir $flow_dir/clone
set table [open $flow_dir/clone/clones.rst w]
puts $table ".. generated by flow/clone.tcl from the placed design, do not edit"
puts $table ""
set rule "[string repeat = 50]  [string repeat = 24]  ======  =========="
puts $table $rule
puts $table [format "%-50s  %-24s  %6s  %10s" register copy loads "slack (ps)"]
puts $table $rule
foreach entry [lsort -index 0 [lmap clone $clones { list [[lindex $clone 0] getName] {*}$clone }]] {
    lassign $entry name inst copies
    set label "``[string map {\\ {}} [regsub {\$_\w+_$} $name {}]]``"
    puts $table [format "%-50s  %-24s  %6d  %10s" $label original [tree_loads $inst] [output_slack $inst]]
    foreach copy $copies {
        regexp {copy\d+$} [$copy getName] suffix
        puts $table [format "%-50s  %-24s  %6d  %10s" "" $suffix [tree_loads $copy] [output_slack $copy]]
    }
}
puts $table $rule
close $table

save_stage clone ${design_name}_clone
