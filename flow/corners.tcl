# slow and fast corners for the stages behind the clock tree. The SRAM has a
# typical view only, so both corners read it. The releases are named because
# the fast RVT gates ship in two, and sign-off reads the older one
proc read_corner_libraries {} {
    global platform_dir threshold_tags sram_master
    define_corners slow fast
    foreach {corner stem} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
                read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stem}_nldm_${release}.lib*]
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $threshold_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$sram_master.lef
}

# shift mode at the fast corner, beside the functional mode and its scenes
proc add_shift_scene {shift_sdc} {
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match *_FF_* $name] || [string match fakeram* $name]} { lappend fast_libraries $name }
    }
    read_sdc -mode shift $shift_sdc
    define_scene shift_fast -mode shift -liberty $fast_libraries
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

proc load_corner_stage {stage base} {
    global flow_dir
    read_corner_libraries
    read_db $flow_dir/$stage/$base.odb
}

# setup at the slow corner, hold at the fast one, clocks, cell mix
proc write_stage_summary {report_dir} {
    set block [ord::get_db_block]
    file mkdir $report_dir

    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.rpt
    report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
    report_clock_latency -digits 1 > $report_dir/clock_latency.rpt

    set cells 0
    set slvt 0
    set buffers 0
    set cell_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
        if {[$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match {BUF*} [$master getName]]} { incr buffers }
    }

    set out [open $report_dir/summary.rpt w]
    puts $out [format "setup WNS, slow         %8.1f ps" [worst_slack -max -corner slow]]
    puts $out [format "setup TNS, slow         %8.1f ps" [total_negative_slack -max -corner slow]]
    puts $out [format "hold WNS, fast          %8.1f ps" [worst_slack -min -corner fast]]
    puts $out [format "hold TNS, fast          %8.1f ps" [total_negative_slack -min -corner fast]]
    puts $out [format "hold WNS, slow          %8.1f ps" [worst_slack -min -corner slow]]
    if {"shift_fast" in [lmap scene [get_scenes] { get_name $scene }]} {
        puts $out [format "hold WNS, fast, shift   %8.1f ps" [worst_slack -min -corner shift_fast]]
    }
    puts $out [format "cells                   %8d" $cells]
    puts $out [format "buffers                 %8d" $buffers]
    puts $out [format "SLVT cells              %8d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
    puts $out [format "cell area               %8.1f um2" $cell_area]
    close $out
    puts [exec cat $report_dir/summary.rpt]
}

# port budgets count from the mean clock arrival that the SDC finds when it is
# read, so once extracted wires are loaded both modes read their SDC again,
# as the sign-off reads it on its own extraction
proc read_mode_constraints {func_sdc shift_sdc} {
    set_mode func
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
}
