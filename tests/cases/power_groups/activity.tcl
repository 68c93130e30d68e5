foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
set "::so::activity(_5_.ENA)" {1.25e+08 0.25}
set "::so::activity(mesh_in\[0\])" {1.25e+09 0.5}
set "::so::activity(u_record_store.u_memory.ce_in)" {2e+08 0.1}
set "::so::activity(u_record_store.u_memory.clk)" {2.125e+09 0.5}
set "::so::activity(u_record_store.u_memory.we_in)" {1e+08 0.05}
