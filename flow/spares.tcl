source [file dirname [info script]]/settings.tcl
load_stage clone ${design_name}_clone
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $flow_dir/spares
file mkdir $spare_dir

proc micron {value} {
    global dbu
    format %.4f [expr {double($value) / $dbu}]
}

proc box_list {box} {
    format {[%s, %s, %s, %s]} [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
}

# queries for the plan
set rows {}
foreach row [$block getRows] { lappend rows [box_list [$row getBBox]] }
set macros {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros [box_list [$inst getBBox]] }
    if {[string match SDFHx1_* [$master getName]]} {
        set box [$inst getBBox]
        lappend registers [format {["%s", [%s, %s]]} [string map {\\ {}} [$inst getName]] \
            [micron [$box xCenter]] [micron [$box yCenter]]]
    }
}
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [box_list [$blockage getBBox]] }
set layout [open $spare_dir/layout.json w]
puts $layout "{\"core\": [box_list [$block getCoreArea]], \"halo\": $sram_halo,"
puts $layout " \"rows\": \[[join $rows {, }]\],"
puts $layout " \"macros\": \[[join $macros {, }]\],"
puts $layout " \"blockages\": \[[join $blockages {, }]\],"
puts $layout " \"unit_groups\": \[[join [lmap word $spare_unit_groups { format {"%s"} $word }] {, }]\],"
puts $layout " \"registers\": \[[join $registers {, }]\]}"
close $layout

puts [exec python3 [file dirname [info script]]/spares.py $spare_dir/layout.json $spare_dir/plan.json $spare_dir/plan.tcl]
source $spare_dir/plan.tcl

# spare groups
# a group sits in two rows around its point. Every gate and flop input but
# the clock hangs on the group's tie-low cell and every output stays open.
# The tie-high cell is kept for a fix that needs a constant one. The clock
# stage joins each flop's clock pin to its nearest leaf
set row_height 0.27
set spare_tie_nets {}
foreach group $spare_groups {
    lassign $group name kind x y
    set tie_net [odb::dbNet_create $block ${name}_lo]
    lappend spare_tie_nets $tie_net
    set cells {}
    foreach {role master_name} $spare_roles {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare master $master_name not found" }
        lappend cells [odb::dbInst_create $block $master ${name}_$role] $role
    }

    # two rows, filled from the west
    set widths 0.0
    foreach {inst role} $cells { set widths [expr {$widths + [micron [[$inst getMaster] getWidth]]}] }
    set half [expr {$widths / 2}]
    set cursor [expr {$x - $half / 2}]
    set level [expr {$y - $row_height / 2}]
    set filled 0.0
    foreach {inst role} $cells {
        if {$filled >= $half && $level < $y} {
            set cursor [expr {$x - $half / 2}]
            set level [expr {$y + $row_height / 2}]
        }
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($level * $dbu)}]
        $inst setPlacementStatus PLACED
        set width [micron [[$inst getMaster] getWidth]]
        set cursor [expr {$cursor + $width}]
        set filled [expr {$filled + $width}]

        if {$role eq "tielo"} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $tie_net }
        }
    }
}

# spare gates and ties keep their size and connections
# the flops follow once the clock stage has joined their clock pins
set kept {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
foreach net $spare_tie_nets { set_dont_touch [get_nets [$net getName]] }

# legal placement
# the spares are fixed once legal, so later stages move the logic round them
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement
global_connect

# spare cells placed
set count 0
set area 0.0
foreach group $spare_groups {
    lassign $group name kind x y
    foreach {role master_name} $spare_roles {
        set inst [$block findInst ${name}_$role]
        set master [$inst getMaster]
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        incr count
    }
}
puts [format "spares: %d groups, %d cells, %.1f um2" [llength $spare_groups] $count $area]

save_stage spares ${design_name}_spares
