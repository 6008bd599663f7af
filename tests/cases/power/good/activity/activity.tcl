set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(din)" {1e+08 0.5}
set "::so::activity(u_core.data_q\[0\]\$_DFF_P_.QN)" {2.5e+08 0.5}
set "::so::activity(u_core.data_q\[1\]\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(u_core.valid_q\$_DFF_P_.QN)" {1e+08 0.9}
set "::so::activity(spare_g00_flop0.QN)" {0 1}
set "::so::activity(u_mem.u_macro.ce_in)" {1e+08 0.25}
set "::so::activity(u_mem.u_macro.clk)" {2e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
