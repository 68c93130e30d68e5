# Lichen hold census

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/repair.tcl

# Time the database as the tree stage's repair does
read_db $::env(CENSUS_DB)
prepare_design
read_repair_constraints
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count the endpoints under the margin by clocks, start, end pin and slack
set margin [expr {[info exists ::env(CENSUS_MARGIN)] ? $::env(CENSUS_MARGIN) : 15.0}]
foreach scene {ss ff} {
    set counts [dict create]
    set total 0
    foreach pathend [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $margin -scenes $scene] {
        set slack [get_property $pathend slack]
        set end [get_property $pathend endpoint]
        set pin port
        if {![get_property $end is_port]} {
            set pin [regsub {\[.*} [get_property $end lib_pin_name] ""]
            if {[pin_kind $end] eq "macro"} {
                set pin "macro $pin"
            }
        }
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $pathend $property]
            lappend clocks [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        }
        set bucket [expr {$slack < 0 ? "below 0" : ($slack < 5 ? "0 to 5" : ($slack < 10 ? "5 to 10" : "10 up"))}]
        dict incr counts [list [join $clocks >] [pin_kind [get_property $pathend startpoint]] $pin $bucket]
        incr total
    }
    puts "hold-census: $scene, $total endpoints under $margin ps"
    foreach key [lsort [dict keys $counts]] {
        lassign $key clocks start pin bucket
        puts [format "hold-census: %s %-20s %-5s %-16s %-8s %6d" $scene $clocks $start $pin $bucket [dict get $counts $key]]
    }
}
