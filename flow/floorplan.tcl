source [file dirname [info script]]/settings.tcl
source $::env(FLOW_OUTLINE)

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_name

# outline and rows
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM row on the north edge
source $::env(FLOW_PLACEMENT)
set block [ord::get_db_block]
foreach place $sram_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && ![$inst isPlaced]} {
        error "SRAM [$inst getName] has no place"
    }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
foreach place $pin_places {
    lassign $place name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no pin"
    }
}

save_stage floorplan ${design_name}_floorplan
