source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# scan twin of each flop, by threshold
set scan_area {}
foreach tag $threshold_tags {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$tag]
    dict set scan_area DFFHQNx1_ASAP7_75t_$tag [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
}

set cells 0
set flops 0
set cell_area 0.0
set scan_cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_area [$master getName]]} {
        incr flops
        set area [dict get $scan_area [$master getName]]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
}

set out [open $::env(FLOW_AREA) w]
puts $out "{"
puts $out "  \"cells\": $cells,"
puts $out "  \"flops\": $flops,"
puts $out "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $out "  \"scan_cell_area_um2\": [format %.3f $scan_cell_area],"
puts $out "  \"macros\": $macros,"
puts $out "  \"macro_area_um2\": [format %.3f $macro_area]"
puts $out "}"
close $out
