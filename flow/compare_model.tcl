# Lichen timing model against flat timing, one corner and side

suppress_msg 1111 1212 1140
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34}

# Sample ports of each interface with the clock that times them
set samples {
    command  command_valid      core_clk
    command  command_data[0]    core_clk
    command  command_data[31]   core_clk
    command  command_ready      core_clk
    readout  readout_ready      core_clk
    readout  readout_valid      core_clk
    readout  readout_last       core_clk
    readout  readout_data[0]    core_clk
    readout  readout_data[127]  core_clk
    mesh     mesh_in[0]         fabric_clk
    mesh     mesh_in[287]       fabric_clk
    mesh     mesh_in[575]       fabric_clk
    mesh     mesh_out[0]        fabric_clk
    mesh     mesh_out[287]      fabric_clk
    mesh     mesh_out[575]      fabric_clk
    lanes    rx0_valid          rx0_clk
    lanes    rx0_data[0]        rx0_clk
    lanes    rx1_data[31]       rx1_clk
    lanes    rx2_data[15]       rx2_clk
    lanes    rx3_valid          rx3_clk
    scan     scan_in[0]         rx0_clk
    scan     scan_in[4]         fabric_clk
    scan     scan_in[15]        core_clk
    scan     scan_out[0]        rx0_clk
    scan     scan_out[4]        fabric_clk
    scan     scan_out[15]       core_clk
}

if {$side eq "flat"} {
    # Read the netlist with the cells of the corner and the extracted parasitics
    set kit [dict get {ss SS ff FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    foreach master $macros {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_verilog $views/lichen.v
    link_design lichen
    read_spef $views/lichen_$corner.spef

    # Read the constraints that the model was written from, without the port delays and the
    # uncertainty, which the model leaves to the chip
    set file [open $views/lichen_func_$corner.sdc]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file
    set kept {}
    foreach line [split $text \n] {
        if {[lindex [split [string trim $line]] 0] ni {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty}} {
            lappend kept $line
        }
    }
    set sdc [file tempfile path compare.sdc]
    puts $sdc [join $kept \n]
    close $sdc
    read_sdc $path
    file delete $path
    foreach clock [all_clocks] {
        puts "compare: clock [get_name $clock] [get_property $clock period]"
    }
} else {
    # Place the model in a wrapper with the same ports
    read_liberty $views/lichen_$corner.lib
    set file [open $views/lichen.v]
    set netlist [read $file]
    close $file
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $netlist]
    set names {}
    foreach declaration $declarations {
        lappend names [string trimright [lindex $declaration end] ";"]
    }
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    set wrapper [file tempfile path compare.v]
    puts $wrapper "module lichen_top ([join $names {, }]);\n[join $declarations \n]\nlichen u_lichen ([join $connections {, }]);\nendmodule"
    close $wrapper
    read_verilog $path
    file delete $path
    link_design lichen_top
    foreach {clock period} $::env(CLOCKS) {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_load 5 [all_outputs]

    # Propagate the clocks, as a chip does once its tree is built. With ideal clocks OpenSTA
    # takes the model's clock tree arcs out of every arc.
    set_propagated_clock [all_clocks]

    # Derate by 5% on cells and nets, as the chip does and the project's constraints do. The
    # model carries no derate, since write_timing_model leaves set_timing_derate out.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Time each sample from its clock's edge at the clock port. With zero port delays, setup is
# the period less the setup slack, hold the negated hold slack, and clock-to-output the period
# less the setup slack at most and the hold slack at least.
foreach {interface port clock} $samples {
    set period [get_property [get_clocks $clock] period]
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set paths [list max -from setup min -from hold]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set paths [list max -to clock_to_output_max min -to clock_to_output_min]
    }
    foreach {delay option kind} $paths {
        set ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            puts "compare: $side $corner $interface $port $clock $kind none"
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set value [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] \
            clock_to_output_max [expr {$period - $slack}] clock_to_output_min $slack] $kind]

        # Note a path through a macro, whose Liberty is typical only
        set macro 0
        foreach point [get_property [lindex $ends 0] points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set macro 1
            }
        }
        puts [format "compare: %s %s %s %s %s %s %.1f %d" $side $corner $interface $port $clock $kind $value $macro]
    }
}

# Clock insertion in the flat design: the earliest and latest rising arrival at the register
# and macro clock pins of each clock, which the model gives as its clock tree arcs
if {$side eq "flat"} {
    foreach clock {core_clk fabric_clk rx0_clk rx1_clk rx2_clk rx3_clk} {
        set sinks [all_registers -clock $clock -clock_pins]
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "is_clock == 1"] {
            if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
                lappend sinks $pin
            }
        }
        set early 1e9
        set late -1e9
        foreach pin $sinks {
            set vertex [lindex [$pin vertices] 0]
            set early [expr {min($early, [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]])}]
            set late [expr {max($late, [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]])}]
        }
        puts [format "compare: flat %s insertion %s %s min_clock_tree_path %.1f 0" $corner $clock $clock $early]
        puts [format "compare: flat %s insertion %s %s max_clock_tree_path %.1f 0" $corner $clock $clock $late]
    }
}
