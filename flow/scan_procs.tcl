proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {none {}}
}

# port or cell behind a pin, past buffers, inverters and clock gates
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} { return [list $kind $driver] }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {none {}}
}

proc clock_of {inst} {
    lassign [source_of [$inst findITerm CLK]] kind name
    if {$kind ne "port" || $name ni {clk cfg_clk}} {
        error "[$inst getName] has no clock from a port"
    }
    return $name
}

# synchronizer first stage: data straight from a port or from the other clock
proc first_stage {inst} {
    lassign [source_of [$inst findITerm D]] kind driver
    if {$kind eq "port"} { return 1 }
    if {$kind ne "inst" || ![string match SDFHx1_* [[$driver getMaster] getName]]} { return 0 }
    return [expr {[clock_of $driver] ne [clock_of $inst]}]
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

# no chain may end on a synchronizer's first stage
proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "a chain holds first stages only" }
    set tail [lindex $chain $index]
    return [linsert [lreplace $chain $index $index] end $tail]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}
