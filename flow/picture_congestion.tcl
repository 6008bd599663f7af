source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(FLOW_PICTURE_DEF)
source $platform_dir/openRoad/make_tracks.tcl

# global route with the route stage's layers and adjustments
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -allow_congestion

# gcells over 80% of their capacity, over the macros, without cells and nets
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 80
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution 0.25 $::env(FLOW_PICTURE)
exit
