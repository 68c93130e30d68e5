# Lichen timing model against flat timing, one corner and side

suppress_msg 1111 1212 1140
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34}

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

    # Read the constraints that the model was written from (the 1.125 GHz grade's), without
    # the port delays and the uncertainty, which the model leaves to the chip
    set file [open $views/lichen_func_1125_$corner.sdc]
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

    # Leave out the core reset synchronizer's arc to readout_valid, as the model does. The
    # release cannot change the port, because readout_valid's register is held at 0 in that
    # cycle (make reset-gate), and sign-off still times the arc.
    set_false_path -from [get_pins u_core_reset.stage2*/CLK] -to [get_ports readout_valid]
} else {
    # Place the model in a wrapper with the same ports, the late model timing the latest
    # changes and the early one the earliest
    read_liberty -max $::env(LATE)
    read_liberty -min $::env(EARLY)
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
    # model's clock-to-output and clock tree arcs take this derate; its setup and hold values
    # already hold Lichen's own.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Give every port of an interface its clock, with no port delay
proc port_clock {name} {
    if {[regexp {^(command|readout)_} $name -> interface]} {
        return [list $interface core_clk]
    }
    if {[regexp {^mesh_} $name]} {
        return {mesh fabric_clk}
    }
    if {[regexp {^rx([0-3])_(valid|data)} $name -> lane]} {
        return [list lanes rx${lane}_clk]
    }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> direction chain]} {
        return [list scan [expr {$chain < 4 ? "rx${chain}_clk" : $chain < 6 ? "fabric_clk" : "core_clk"}]]
    }
    return {}
}
set compared {}
set skipped {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set found [port_clock $name]
    if {![llength $found]} {
        lappend skipped $name
        continue
    }
    lassign $found interface clock
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
    lappend compared [list $interface $name $clock]
}
puts "skipped: $side $corner [lsort $skipped]"

# Time each port from its clock's edge at the clock port. With zero port delays, setup is
# the period less the setup slack, hold the negated hold slack, and clock-to-output the period
# less the setup slack at most and the hold slack at least.
foreach entry $compared {
    lassign $entry interface port clock
    set period [get_property [get_clocks $clock] period]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set paths [list max -from setup min -from hold]
    } else {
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
