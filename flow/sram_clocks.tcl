proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# slacks that bound the climb
proc sram_input_slack {cell delay corner} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
    get_property $path slack
}

proc sram_output_hold {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set worst 1e9
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -from $pins -path_delay min -corner $corner -group_path_count 1] 0]
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc gate_enable_slack {gate} {
    set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "lib_pin_name == ENA"]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
    get_property $path slack
}

# the gate's clock from a tree net, straight or through its delay cell
# each stage defines sram_wires_open and sram_wires_close, which bracket the
# change and bring the parasitics up to date behind it
proc feed_gate {gate feed delayed} {
    global block sram_delay_cell
    sram_wires_open
    set clock_pin [$gate findITerm CLK]
    set name "[string map {\\ {} . _ \[ _ \] {}} [$gate getName]]_delay"
    set delay [$block findInst $name]
    $clock_pin disconnect
    if {$delayed} {
        if {$delay eq "NULL"} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_cell] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$delay findITerm Y] connect $net
            $delay setLocation {*}[$gate getLocation]
            $delay setPlacementStatus PLACED
        }
        [$delay findITerm A] disconnect
        [$delay findITerm A] connect $feed
        $clock_pin connect [[$delay findITerm Y] getNet]
    } else {
        $clock_pin connect $feed
        if {$delay ne "NULL"} {
            set net [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
        }
    }
    sram_wires_close
}

# the gate's present tap and the steps above it
proc sram_gate_steps {gate} {
    set feed [[$gate findITerm CLK] getNet]
    set delayed 0
    set driver [net_driver $feed]
    if {$driver ne "" && [string match *_delay [$driver getName]]} {
        set feed [[$driver findITerm A] getNet]
        set delayed 1
    }
    set feeds {}
    set net $feed
    while {$net ne "NULL"} {
        lappend feeds $net
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set steps {}
    if {$delayed} { lappend steps [list $feed 0] }
    foreach net [lrange $feeds 1 end] {
        lappend steps [list $net 1] [list $net 0]
    }
    list [list $feed $delayed] $steps
}

proc climb_sram_gate {stage sram gate hold_target} {
    global sram_setup_floor
    set cell [get_cells [$sram getName]]
    lassign [sram_gate_steps $gate] chosen steps
    set taken 0
    foreach step $steps {
        if {[sram_input_slack $cell min fast] >= $hold_target} break
        feed_gate $gate {*}$step
        set setup [sram_input_slack $cell max slow]
        set enable [gate_enable_slack $gate]
        set behind [sram_output_hold $cell]
        puts [format "%s: %s from %s%s, hold into it %.1f ps, setup %.1f ps, enable %.1f ps, hold behind it %.1f ps" \
            $stage [get_full_name $cell] [[lindex $step 0] getName] [expr {[lindex $step 1] ? " through a delay cell" : ""}] \
            [sram_input_slack $cell min fast] $setup $enable $behind]
        if {$setup < $sram_setup_floor || $enable < $sram_setup_floor || $behind < $hold_target} {
            feed_gate $gate {*}$chosen
            break
        }
        set chosen $step
        incr taken
    }
    lassign $chosen feed delayed
    puts [format "%s: %s clocked %d steps ahead from %s%s, hold into it %.1f ps, setup %.1f ps, enable %.1f ps, hold behind it %.1f ps" \
        $stage [get_full_name $cell] $taken [$feed getName] [expr {$delayed ? " through a delay cell" : ""}] \
        [sram_input_slack $cell min fast] [sram_input_slack $cell max slow] [gate_enable_slack $gate] [sram_output_hold $cell]]
    return $taken
}
