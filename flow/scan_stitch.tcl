set block [ord::get_db_block]
set db [ord::get_db]

source [file dirname [info script]]/scan_procs.tcl

# unties an output port and removes the tie and buffer cells left unloaded
proc free_output {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set dead {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend dead [$iterm getInst] }
    }
    while {[llength $dead]} {
        set inst [lindex $dead 0]
        set dead [lrange $dead 1 end]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getBTerms]]} continue
            set loads 0
            foreach iterm [$input getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$input getITerms] { lappend dead [$iterm getInst] }
                odb::dbNet_destroy $input
            }
        }
    }
    return $net
}

# flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
    if {[clock_of $inst] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend cfg_flops $inst
    }
}
set core_flops [lsort -command by_x $core_flops]
set cfg_flops [lsort -command by_x $cfg_flops]

# chain lengths within one flop of each other
set chain_count 8
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# the cfg_clk flops end the chain whose column holds their mean x
set cfg_chain 0
if {[llength $cfg_flops]} {
    set sum 0
    foreach inst $cfg_flops { incr sum [x_of $inst] }
    set mean [expr {$sum / [llength $cfg_flops]}]
    set rank 0
    foreach inst $core_flops {
        if {[x_of $inst] >= $mean} break
        incr rank
    }
    set cfg_chain [expr {min($chain_count - 1, $rank * $chain_count / [llength $core_flops])}]
}

# each chain takes a column of flops by x, runs north through its west half
# and back south through its east half, so both ends lie near the south edge
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == $cfg_chain} {
        set length [expr {$length - [llength $cfg_flops]}]
    }
    set column [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {[llength $column] / 2}]
    set north [lsort -command by_y [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command by_y [lrange $column $half end]]
    dict set chains $chain [concat $north $south]
}

# stitch
# once placement has put a buffer at the scan_en port, the gates hang behind
# it, so that the port drives one buffer alone
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[string match scan_en_root* [[$iterm getInst] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
set core_clock [[$block findBTerm clk] getNet]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [dict get $chains $chain]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$chain\]]
        [$block findBTerm scan_in\[$chain\]] connect $previous
    }
    set lockup_needed [expr {$chain == $cfg_chain && [llength $cfg_flops]}]
    if {!$lockup_needed} {
        set flops [settle_end $flops]
    }
    foreach inst $flops {
        connect_pin $inst SI $previous
        set previous [output_net $inst QN]
    }

    # data launched on clk must be held half a cycle before cfg_clk flops
    # take it, so a latch that is open while clk is low sits between them
    set last [lindex $flops end]
    if {$lockup_needed} {
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        connect_pin $lockup CLK $core_clock
        connect_pin $lockup D $previous
        set previous [output_net $lockup Q]
        lassign [[lindex $cfg_flops 0] getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        foreach inst [settle_end $cfg_flops] {
            connect_pin $inst SI $previous
            set previous [output_net $inst QN]
            set last $inst
        }
    }

    # scan_out shows the chain only while scan_en is high
    set port_net [free_output scan_out\[$chain\]]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    connect_pin $gate A $previous
    connect_pin $gate B $scan_enable
    connect_pin $gate Y $port_net
    lassign [$last getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
puts "scan stitch: $total flops in $chain_count chains of [lsort -unique $lengths], cfg_clk flops on chain $cfg_chain"

# buffer_ports leaves out scan_out, which the case analysis holds at 0 in
# functional mode, so each chain end gets a buffer at its pin
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} {
        continue
    }
    set pin_box [$port getBBox]
    set chain [string trim [string range [$port getName] 8 end] {[]}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $port_buffer \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_drive_$chain \
        -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu + 1.0}]]
}
