source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage spares ${design_name}_spares
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/sram_clocks.tcl

# SRAM gates off the tree
# each SRAM is clocked through its own clock gate. Left on the net, the gates
# would be sinks of the register tree and the SRAMs would be clocked a gate
# delay after the registers that write them. The gates are taken off here and
# joined to the tree below, at an arrival chosen for hold into the SRAM
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set gate [net_driver [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] has no clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    lappend sram_gates $inst $gate [[$pin getNet] getName]
    $pin disconnect
}

# trees
# trunks run on M4 to M7, whose 12 to 20 ohm/um is a third of what the
# platform assumes for clock wires. The skew bound also holds the port
# registers near the mean arrival that the port budgets count from
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
# the skew bound includes what the builder keeps back for routing, about
# 50 ps here, so a bound of 25 ps left no room to balance the ungated
# registers against the gated leaves, and on routed wires u_trial_bp's
# distance registers launched 83 ps after their capture leaf
set clock_max_skew 58
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tree_skew_options $clock_max_skew]
set_propagated_clock [all_clocks]

# free-running leaves
proc clock_source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaf_buffers {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaf_buffers [list $driver [clock_source_port $net]]
}

proc nearest_leaf {x y port} {
    global leaf_buffers
    set nearest ""
    set nearest_distance 1e30
    foreach entry $leaf_buffers {
        lassign $entry driver leaf_port
        if {$leaf_port ne $port} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    return $nearest
}

# SRAM gates beside their macros
# each gate moves beside the SRAM clock pin and drives the pin through a
# BUFx8, because the ICGx1 alone would take about 200 ps to switch the 25 fF
# pin. The gate starts on the net that feeds the nearest leaf buffer of the
# free-running registers of its clock
set sram_clock_buffer BUFx8_ASAP7_75t_L
foreach {sram gate port_net} $sram_gates {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set port [clock_source_port [$block findNet $port_net]]
    set nearest [nearest_leaf $x $y $port]
    if {$nearest eq ""} { error "no $port leaf buffer near [$sram getName]" }
    set feed [[$nearest findITerm A] getNet]

    set name "[string map {\\ {} . _ \[ _ \] {}} [$sram getName]]_clock"
    set gate_net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $gate_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    [$gate findITerm CLK] connect $feed
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "cts: [$gate getName] beside [$sram getName], fed from [$feed getName]"
}
detailed_placement

# spare flops behind clock gates
# each group's two spare flops get a BUFx2 of their own beside them, fed from
# the nearest leaf net behind one of the clk gates, so that they toggle only
# when that gate runs. On free-running leaves the 58 buffers and 116 flops
# drew about 0.28 mW at 1.2 GHz. An ECO that takes a spare flop for a
# free-running register must move that buffer's input in metal to a
# free-running leaf net. As sinks of the tree builder the flops changed its
# clustering and cost the gated stages 29 ps, and hung on a leaf themselves
# they had the block's worst clock slew (48.6 ps), from the leaf's long wire.
# Only leaves driven by a tree buffer are taken. A gate with few registers
# drives its leaf itself, and the ICGx1 of u_regs.g_setting_gate[5] with two
# spare buffers on its net set the block's worst clock slew (41.3 ps at TT)
proc gated_port {net} {
    set gated 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [expr {$gated ? [[lindex [$net getBTerms] 0] getName] : ""}]
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^BUF} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set gated_leaves {}
foreach net [$block getNets] {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
                && ![string match spare_* [$inst getName]]} {
            lappend points [$inst getLocation]
        }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[llength $points] && [gated_port $net] eq "clk"} {
        lappend gated_leaves $net $points
    }
}
if {![llength $gated_leaves]} { error "no gated clk leaf for the spare flops" }

set spare_clock_buffer BUFx2_ASAP7_75t_L
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+)_flop\d+$} [$inst getName]]} { lappend spare_flops $inst }
}
set spare_groups [lsort -unique [lmap flop $spare_flops { regsub {_flop\d+$} [$flop getName] {} }]]
set spare_reach 0.0
foreach group $spare_groups {
    set flops [lmap flop $spare_flops { expr {[string match ${group}_flop* [$flop getName]] ? $flop : [continue]} }]
    lassign [[lindex $flops 0] getLocation] x y
    set nearest ""
    set nearest_distance 1e30
    foreach {leaf points} $gated_leaves {
        foreach point $points {
            lassign $point point_x point_y
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
    }
    set spare_reach [expr {max($spare_reach, double($nearest_distance) / $dbu)}]
    set name "clock_spare_[string range $group [string length spare_] end]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        [$flop findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement
if {[llength $spare_flops]} {
    set_dont_touch [get_cells [lmap flop $spare_flops { $flop getName }]]
}
puts [format "cts: %d spare flops on %d buffers of their own behind clock gates, the farthest %.1f um from its leaf" \
    [llength $spare_flops] [llength $spare_groups] $spare_reach]

# scan chains in the order of the tree
# placement stitched the chains by location, before the tree, so neighbours
# in a chain often hang on leaves far apart in the tree and their skew costs
# hold buffers. Each chain keeps its flops and takes them leaf by leaf
source [file dirname [info script]]/scan_reorder.tcl
detailed_placement

# port registers near the mean arrival
# the sign-off holds every register on a port path within 5% of the period
# (47 ps) of the mean clock arrival at each corner. In the first build with
# spare cells the packer's output registers at the east edge arrived up to
# 63 ps after the mean at SS. A leaf whose port registers arrive more than
# 30 ps late is fed from one level higher in the tree, unless one of them
# would then arrive more than 30 ps early. The arrivals are measured by the
# procedure that the constraints take their mean from
set clock_tree_built 1
set port_skew_target 30
set port_cells [concat \
    [get_fanin -to [get_ports {bs_valid bs_data[*] bs_slice_end}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {pix_*}] -endpoints_only -only_cells]]
set port_registers {}
foreach cell $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend port_registers $inst }
}
proc port_offsets {registers} {
    set wanted {}
    foreach inst $registers {
        dict set wanted [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]] $inst
    }
    set offsets {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        dict for {sink time} $pins {
            set sink_name [get_full_name $sink]
            if {![dict exists $wanted $sink_name]} continue
            set inst [dict get $wanted $sink_name]
            set offset [expr {$time - $mean}]
            if {[dict exists $offsets $inst]} {
                lassign [dict get $offsets $inst] early late
                dict set offsets $inst [list [expr {min($early, $offset)}] [expr {max($late, $offset)}]]
            } else {
                dict set offsets $inst [list $offset $offset]
            }
        }
    }
    return $offsets
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
    set offsets [port_offsets $port_registers]
    set late_leaves {}
    dict for {inst range} $offsets {
        if {[lindex $range 1] <= $port_skew_target} continue
        set leaf [net_driver [[$inst findITerm CLK] getNet]]
        if {$leaf ne "" && [regexp {^BUF} [[$leaf getMaster] getName]] && $leaf ni $late_leaves} {
            lappend late_leaves $leaf
        }
    }
    if {![llength $late_leaves]} break
    set moved {}
    foreach leaf $late_leaves {
        set leaf_input [[$leaf findITerm A] getNet]
        set upper_driver [net_driver $leaf_input]
        if {$upper_driver eq "" || ![regexp {^BUF} [[$upper_driver getMaster] getName]]} continue
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [[$upper_driver findITerm A] getNet]
        lappend moved $leaf $leaf_input
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    set offsets [port_offsets $port_registers]
    set kept 0
    foreach {leaf leaf_input} $moved {
        set too_early 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $offsets $inst] && [lindex [dict get $offsets $inst] 0] < -$port_skew_target} { set too_early 1 }
        }
        if {$too_early} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $leaf_input
        } else {
            incr kept
            puts "cts: [$leaf getName] fed from [[[$leaf findITerm A] getNet] getName] for its port registers"
        }
    }
    estimate_parasitics -placement
    if {!$kept} break
}
set worst_late 0
dict for {inst range} [port_offsets $port_registers] { set worst_late [expr {max($worst_late, [lindex $range 1])}] }
puts [format "cts: %d port registers, the latest %.1f ps after the mean" [llength $port_registers] $worst_late]

# register port tree delayed to the core tree
# shift mode times both clocks as one domain, and the cfg_clk tree is half as
# deep as the clk tree, so buffers at its root bring its mean arrival within
# 10 ps of the core tree's. Without them the paths between the two trees and
# the register port outputs miss hold in shift mode
set clock_tree_built 1
set delay_buffer BUFx4_ASAP7_75t_L
set port_pin [[$block findBTerm cfg_clk] getBBox]
set port_location [list [expr {double([$port_pin xCenter]) / $dbu}] [expr {double([$port_pin yCenter]) / $dbu + 1.0}]]
set port_net [[[$block findBTerm cfg_clk] getNet] getName]
estimate_parasitics -placement
set delay_count 0
while {[mean_clock_arrival cfg_clk slow] < [mean_clock_arrival clk slow] - 10} {
    if {[incr delay_count] > 16} { error "cfg_clk stays early after 16 delay buffers" }
    insert_buffer -net $port_net -buffer_cell $delay_buffer -buffer_name cfg_clk_delay_$delay_count \
        -net_name cfg_clk_delay_$delay_count -location $port_location
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $delay_count delay buffers on cfg_clk, mean arrival [format %.1f [mean_clock_arrival cfg_clk slow]] ps against [format %.1f [mean_clock_arrival clk slow]] ps"

# port budgets follow the tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_summary $flow_dir/cts/reports/tree

# setup at the slow corner, then hold at the fast one
# both keep a margin for the wires that extraction reads worse than the estimate
set setup_margin 10
set hold_margin 10
repair_design

# hold into the SRAMs is left to their clocks, which are chosen below, after
# setup repair. Setup repair also mends the hold misses it finds, and with the
# SRAM gates still at their leaves it put 165 buffers on SRAM inputs, which
# then took the setup that the climb below needs. The exception lasts only
# for this repair
set sram_inputs {}
foreach {sram gate port_net} $sram_gates {
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend sram_inputs $pin }
    }
}
set_false_path -hold -to $sram_inputs
repair_timing -setup -setup_margin $setup_margin
unset_path_exceptions -hold -to $sram_inputs

# SRAM clocks ahead of their writers
# the SRAM needs 50 ps of hold at its inputs, more than a register's clock
# to output at the fast corner, so with the SRAM clocked at register depth
# every input needs delay cells. Each SRAM gate is fed from higher in the
# tree, a step at a time, until hold into the SRAM meets the repair margin.
# A step is either a whole tree level or that level through a delay cell
# beside the gate, which lands between two levels. The climb stops where
# setup into the SRAM or into the gate's enable would lose its floor for the
# routed wires, or where the read data, launched that much earlier, would
# miss hold at the registers behind it at either corner. The gate stays beside
# the SRAM, because a clock buffer moved to the tree buffer it tapped drove
# the long wire itself, and one SRAM then climbed to the clk port and missed
# hold behind it by 84 ps at the slow corner on global routes.
# The climb runs after setup repair. Before it, the enable of the gate of
# u_raw_line[3] missed its setup by 83 ps with the gate at its leaf, and the
# raw line SRAMs could not be clocked ahead; repair took it to +154 ps
set sram_hold_target 10
# the floor is lower than the launch registers' because the paths into the
# SRAMs are far from settled here. On the first layout with SRAM gates the
# climb read 74 to 83 ps of setup into the recon line SRAMs and stopped at
# a 60 ps floor, while the finished layout read 180 to 208 ps at the same pins
set sram_setup_floor 30
set sram_delay_cell BUFx2_ASAP7_75t_L
proc sram_wires_open {} {}
proc sram_wires_close {} { estimate_parasitics -placement }
estimate_parasitics -placement
foreach {sram gate port_net} $sram_gates {
    climb_sram_gate cts $sram $gate $sram_hold_target
}
detailed_placement

# launch registers clocked ahead
# in the builds with spare cells the failing paths at global route started
# at a few ungated registers on slow leaves, such as
# u_trial_bp.dist_line_q[1], and ended behind the gated stage s12, whose
# branch arrives about 100 ps earlier. The estimate here reads them 20 to
# 25 ps better than global routing. After setup repair, the register that
# launches the worst path under the target gets a buffer of its own beside
# it, fed from one tree level above its leaf, and then from higher levels
# until its paths reach the target. A step stands only if the register's
# paths gain, setup into it keeps its floor and hold behind it the repair
# margin at both corners. The next register is taken after that
set early_clock_cell BUFx4_ASAP7_75t_L
set early_target 40
set early_floor 60
set early_registers 24
# a step may not take the slew of the net that it taps over 200 ps at SS. In
# the first layout of dsce_1k ten registers of the transform trial climbed
# onto the output of the ICGx1 of u_trial_transform.u_gate_select, which the
# estimate here read at 347 ps and the sign-off at 352 ps, over the 320 ps
# limit. The base's busiest tap, a clock gate of u_trial_bp, reads 153 ps
set early_tap_slew 200
proc tap_slew {buffer} {
    set driver [net_driver [[$buffer findITerm A] getNet]]
    set pins [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    get_property [lindex $pins 0] slew_max
}
proc register_slack {cell pin delay corners} {
    set pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    set direction [expr {$pin eq "CLK" ? "-from" : "-to"}]
    set worst 1e9
    foreach corner $corners {
        set path [lindex [find_timing_paths $direction $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}
proc launching_register {path} {
    set start [get_property $path startpoint]
    if {[catch {get_property $start lib_pin_name} pin] || $pin ni {CLK QN}} { return "" }
    set cell [get_cells -of_objects $start]
    if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} { return "" }
    return $cell
}
estimate_parasitics -placement
set early_buffers 0
set settled [lmap inst $port_registers { get_full_name [get_cells [$inst getName]] }]
for {set step 0} {$step < $early_registers} {incr step} {
    set cell ""
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $early_target -sort_by_slack] {
        set candidate [launching_register $path]
        if {$candidate ne "" && [get_full_name $candidate] ni $settled} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} break
    set name [get_full_name $cell]
    lappend settled $name
    set flop [sta::sta_to_db_inst $cell]
    set clock_pin [$flop findITerm CLK]

    # a new buffer fed from above the leaf, then the register's own buffer
    # fed from one level higher at a time
    set launch_before [register_slack $cell CLK max slow]
    while {$launch_before < $early_target} {
        set leaf [net_driver [$clock_pin getNet]]
        if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} break
        set leaf_input [[$leaf findITerm A] getNet]
        set created [expr {![string match early_clock_buffer_* [$leaf getName]]}]
        if {$created} {
            incr early_buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_cell] early_clock_buffer_$early_buffers]
            set net [odb::dbNet_create $block early_clock_$early_buffers]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $leaf_input
            [$buffer findITerm Y] connect $net
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            lassign [$flop getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            set upper_driver [net_driver $leaf_input]
            if {$upper_driver eq "" || ![regexp {^BUF} [[$upper_driver getMaster] getName]]} break
            set buffer $leaf
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$upper_driver findITerm A] getNet]
        }
        estimate_parasitics -placement
        set launch_after [register_slack $cell CLK max slow]
        set setup_into [register_slack $cell D max slow]
        set hold_behind [register_slack $cell CLK min {slow fast}]
        set slew [tap_slew $buffer]
        if {$launch_after <= $launch_before || $setup_into < $early_floor || $hold_behind < $hold_margin
                || $slew > $early_tap_slew} {
            if {$created} {
                $clock_pin disconnect
                $clock_pin connect $old_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr early_buffers -1
            } else {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $leaf_input
            }
            estimate_parasitics -placement
            puts [format "cts: %s stops, its paths would be %.1f ps, setup into it %.1f ps, hold behind it %.1f ps, the tap's slew %.1f ps" \
                $name $launch_after $setup_into $hold_behind $slew]
            break
        }
        puts [format "cts: %s clocked through %s from %s, its paths %.1f to %.1f ps, setup into it %.1f ps, hold behind it %.1f ps" \
            $name [$buffer getName] [[[$buffer findITerm A] getNet] getName] $launch_before $launch_after $setup_into $hold_behind]
        set launch_before $launch_after
    }
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# only the ends under the margin are mended, as behind the router. With the
# repair's default, which also pads ends that meet the margin, this step put
# 509 buffers into the first layout with SRAM gates for 254 ends under it, and
# that layout finished with 498 buffers at register data inputs
repair_timing -hold -hold_margin $hold_margin {*}[hold_misses_options]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_stage_summary $flow_dir/cts/reports
save_stage cts ${design_name}_cts
