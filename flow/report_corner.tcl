source [file dirname [info script]]/settings.tcl

# one corner a session, SS unless FLOW_CORNER names FF. The SRAM has a
# typical view only, which both corners read
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_db $::env(FLOW_CHECK_DB)

# port budgets count from the mean arrival of the built tree
if {$::env(FLOW_CLOCKS) eq "propagated"} {
    set clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$::env(FLOW_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    set_parasitics
    estimate_parasitics -placement
}
