source [file dirname [info script]]/scan_procs.tcl

set block [ord::get_db_block]

# spare flops stand outside the chains
proc is_scan_flop {inst} {
    expr {[string match SDFHx1_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# register or port that feeds a pin, past buffers and inverters
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} { return [list $kind $driver] }
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none {}}
}

# clock path of a register from the root down, one driver per level
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} break
        set path [linsert $path 0 [$driver getName]]
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $path
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {flops} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# flops of one leaf, each time the nearest to the last
proc nearest_order {flops position} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $flops {
            set d [distance $position [$inst getLocation]]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set position [$inst getLocation]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# walks the clock tree below one driver: the registers on its own net first,
# then each branch, the nearest first, so that a chain leaves a leaf only
# for a neighbouring one
proc tree_order {flops depth position paths_name} {
    upvar $paths_name paths
    set direct {}
    set branches [dict create]
    foreach inst $flops {
        set path [dict get $paths $inst]
        if {[llength $path] <= $depth} {
            lappend direct $inst
        } else {
            dict lappend branches [lindex $path $depth] $inst
        }
    }
    set order [nearest_order $direct $position]
    if {[llength $order]} { set position [[lindex $order end] getLocation] }
    while {[dict size $branches]} {
        set best ""
        set best_distance 1e30
        dict for {key members} $branches {
            set d [distance $position [centroid $members]]
            if {$d < $best_distance} {
                set best $key
                set best_distance $d
            }
        }
        set part [tree_order [dict get $branches $best] [expr {$depth + 1}] $position paths]
        lappend order {*}$part
        set position [[lindex $part end] getLocation]
        dict unset branches $best
    }
    return $order
}

# a hop longer than this gets a buffer beside the flop that drives it, so
# the long scan wire hangs on the buffer and not on the flop's output
set long_hop [expr {15 * [$block getDbUnitsPerMicron]}]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hop_buffers 0
proc hop_buffer {net driver} {
    global block hop_master hop_buffers
    incr hop_buffers
    set buffer [odb::dbInst_create $block $hop_master scan_hop_buffer_$hop_buffers]
    set output [odb::dbNet_create $block scan_hop_$hop_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    return $output
}

# chains as they stand
# each flop's scan input is traced back to the flop, latch or port behind it.
# The net at that input is kept as the scan net of the one behind, because
# placement repair may have put a buffer there to keep the scan load off a
# critical output, and the new successor takes the same net
set successor [dict create]
set scan_net [dict create]
foreach inst [$block getInsts] {
    set pin ""
    if {[is_scan_flop $inst]} {
        set pin SI
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        set pin D
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
        set pin A
    } else {
        continue
    }
    lassign [scan_source [$inst findITerm $pin]] kind driver
    if {$kind eq "port"} {
        set key $driver
    } elseif {$kind eq "inst"} {
        set key [$driver getName]
    } else {
        error "scan reorder: [$inst getName]/$pin has no source"
    }
    if {[dict exists $scan_net $key]} {
        error "scan reorder: $key feeds two scan inputs"
    }
    dict set scan_net $key [[$inst findITerm $pin] getNet]
    if {$pin ne "A"} {
        dict set successor $key $inst
    }
}

set chain_count 8
set reordered 0
set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
set long_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set key "scan_in\[$chain\]"
    set parts {}
    set part {}
    set lockup ""
    while {[dict exists $successor $key]} {
        set inst [dict get $successor $key]
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend parts $part
            set part {}
            set lockup $inst
        } else {
            lappend part $inst
        }
        set key [$inst getName]
    }
    lappend parts $part

    # each part keeps its flops and takes them in the order of the tree
    set previous_net [dict get $scan_net "scan_in\[$chain\]"]
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [list [$port_box xCenter] [$port_box yCenter]]
    set last_part [expr {[llength $parts] - 1}]
    set index 0
    set new_chain {}
    foreach part $parts {
        set paths [dict create]
        foreach inst $part {
            dict set paths $inst [clock_path $inst]
        }
        set order [tree_order $part 0 $position paths]
        if {$index == $last_part} {
            set order [settle_end $order]
        }
        foreach old [lrange $part 0 end-1] new [lrange $part 1 end] {
            if {[dict get $paths $old] ne [dict get $paths $new]} { incr crossings_before }
            set length_before [expr {$length_before + [distance [$old getLocation] [$new getLocation]]}]
        }
        foreach old [lrange $order 0 end-1] new [lrange $order 1 end] {
            if {[dict get $paths $old] ne [dict get $paths $new]} { incr crossings_after }
            set hop [distance [$old getLocation] [$new getLocation]]
            set length_after [expr {$length_after + $hop}]
            if {$hop > $long_hop} { incr long_hops }
        }
        set previous ""
        foreach inst $order {
            if {$previous ne "" && [distance [$previous getLocation] [$inst getLocation]] > $long_hop} {
                set previous_net [hop_buffer $previous_net $previous]
            }
            connect_pin $inst SI $previous_net
            set previous_net [dict get $scan_net [$inst getName]]
            set previous $inst
        }
        if {$index < $last_part} {
            connect_pin $lockup D $previous_net
            set previous_net [dict get $scan_net [$lockup getName]]
        }
        set position [[lindex $order end] getLocation]
        lappend new_chain {*}$order
        incr reordered [llength $order]
        incr index
    }

    # chain end to its scan_out gate
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} { error "scan reorder: no scan_out_gate_$chain" }
    connect_pin $gate A $previous_net
    puts "scan reorder: chain $chain, [llength $new_chain] flops"
}

# buffers that fed only old scan inputs
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
    }
}
set dbu [$block getDbUnitsPerMicron]
puts "scan reorder: $reordered flops, leaf changes along the chains $crossings_before before and $crossings_after after, $removed unloaded buffers removed"
puts [format "scan reorder: flop to flop wire %.0f um before and %.0f um after, %d hops over %.0f um buffered" \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $long_hops [expr {double($long_hop) / $dbu}]]
