# Lichen netlist, parasitics and constraints read back in OpenSTA

suppress_msg 1111 1212 1140
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

# Read the cells of the corner and the netlist
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_verilog $views/lichen.v
link_design lichen
foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port direction]"
}

# Read the parasitics, and list every driver left without them with its load count
if {$mode eq "func"} {
    puts "reading $views/lichen_$corner.spef"
    read_spef $views/lichen_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set count 0
    foreach line [split $report \n] {
        if {[regexp {^ (\S+)$} $line -> name]} {
            # A port's net carries the port's name in the written netlist. The tree's dummy
            # loads drive no net at all.
            if {[llength [get_ports -quiet $name]]} {
                set net [get_nets $name]
            } else {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            }
            set loads 0
            if {[llength $net] && $net ne "NULL"} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            }
            puts "unannotated $name $loads"
            incr count
        }
    }
    puts "annotated, $count drivers without parasitics"
}

# Read the constraints, where any warning is a fault
set sdc $::env(SDC)
puts "reading $sdc"
read_sdc $sdc
puts "read $sdc"
foreach clock [all_clocks] {
    puts "clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
}

# Time the design, so that the constraints are used and not only parsed
report_checks -path_delay min_max -group_path_count 1 -format end -digits 1
report_tns -digits 1
