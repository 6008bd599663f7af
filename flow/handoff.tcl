source [file dirname [info script]]/settings.tcl

# one corner a session, because with several corners loaded a timing model
# takes the slow clock-to-output for every corner
set corner $::env(FLOW_CORNER)
set handoff_dir $::env(FLOW_HANDOFF_DIR)
file mkdir $handoff_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_db $flow_dir/finish/${design_name}_final.odb

# constraints without the driving cells, which a timing model would count
# into every arc
read_sdc $::env(FLOW_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/finish/${design_name}_final.spef

write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}
