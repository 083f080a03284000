set "::so::activity(clk)" {2.1322e+09 0.5}
set "::so::activity(lanes\[0\].u_lane.a1_offset_high\[0\]\$_DFF_P_.CLK)" {2.12981e+09 0.49944}
set "::so::activity(input7.A)" {3.27e+07 0.31}
set "::so::activity(clkbuf_0_clk.A)" {2.1322e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
