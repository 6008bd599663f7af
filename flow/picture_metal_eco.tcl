source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $flow_dir/metal_eco/dsce_metal_eco.def

# the south-west corner around the register block, with the rerouted nets
# and the used spares highlighted over dimmed wiring
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true

set block [ord::get_db_block]
set report [open $flow_dir/metal_eco/reports/metal_eco_final.rpt]
set nets {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^rerouted net\s+(\S+)} $line -> name]} { lappend nets $name }
}
close $report
if {![llength $nets]} { error "picture_metal_eco: no rerouted nets in the stage report" }
foreach name $nets {
    gui::highlight_net $name 0
    gui::focus_net [$block findNet $name]
}
source $flow_dir/metal_eco/plan.tcl
foreach name [concat $eco_cells spare_regs1_buf0] {
    gui::highlight_inst $name 1
}

save_image -area {16 0 52 14} -resolution 0.02 $::env(FLOW_PICTURE)
exit
