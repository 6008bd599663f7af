set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# the block: its name, outline, SRAM master and row
source $::env(FLOW_BLOCK_SETTINGS)

# libraries
set threshold_tags {L R SL}

proc read_libraries {} {
    global platform_dir threshold_tags sram_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $threshold_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$sram_master.lef
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
    read_liberty $platform_dir/lib/NLDM/$sram_master.lib
}

proc load_stage {stage base} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$stage/$base.odb
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # clock wires on M5, which has a third of the resistance the platform assumes
    set_wire_rc -clock -layer M5
}

proc save_stage {stage base} {
    global flow_dir
    file mkdir $flow_dir/$stage
    write_db $flow_dir/$stage/$base.odb
    write_def $flow_dir/$stage/$base.def
}

# floorplan
set site asap7sc7p5t

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}

# power grid
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8
set v6_cut_pitch 0.078

# leakage recovery
# every setup end keeps the ECO margin of 10 ps and 2 ps for the extraction
# after the ECO reroute. Swaps go in steps of slack above that margin
set leakage_setup_margin 12.0
set leakage_hold_margin 10.0
set leakage_guards {80 40 20 10 5 0}

# reports
set slvt_limit 32.0

# options of the layout tool beyond OpenROAD's come from the tool layer, and
# a tool without them runs these steps with its defaults
proc tree_skew_options {skew} { return {} }
proc hold_misses_options {} { return {} }
proc failing_paths_options {} { return {} }
proc case_port_options {} { return {} }
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
    source $::env(FLOW_TOOL_HOOKS)
}
