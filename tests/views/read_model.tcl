# Lichen timing model read back in OpenSTA

set lib $::env(MODEL)
read_liberty $lib
set cell [get_lib_cells */lichen]
if {[llength $cell] != 1} {
    error "$lib holds no cell lichen"
}

# List the ports bit by bit, and the buses
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
        puts "bus [get_name $pin] [get_property $pin direction]"
    } else {
        puts "port [get_name $pin] [get_property $pin direction]"
    }
}

# List every timing arc set by its pins and role; insertion arcs have no from pin
foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts "arc $from_name [[$arcs to] name] [string map {" " _} [$arcs role]]"
}
