# ECO procedure checks

source [file dirname [info script]]/../../flow/eco_procs.tcl
set failures 0

proc expect {name got wanted} {
    if {$got eq $wanted} {
        puts "eco-procs: $name passed"
    } else {
        puts "eco-procs: $name FAILED, got {$got}, wanted {$wanted}"
        incr ::failures
    }
}

# Read the router's stop
set log [file dirname [info script]]/../cases/eco_router_stop.log
expect "pin named by DRT-1231" [pins_without_access $log] [list {u_allocator.context_next_age\[143\]$_DFFE_PP_/SI}]
expect "missing log" [pins_without_access /nonexistent/eco_router.log] {}

# Compare locations
set before [dict create a {100 200} b {300 200} c {500 470}]
expect "no cell moved" [moved_cells $before $before] {}
expect "moved cell" [moved_cells $before [dict create a {100 200} b {354 200} c {500 470}]] b
expect "removed cell" [moved_cells $before [dict create a {100 200} b {300 200}]] c

# Find the router windows of a point, with the GCell grid of release 1.0 (570 nm, 7 a window)
set step [expr {7 * 570}]
expect "point inside a window" [windows_at 87705 68157 0 0 $step] {{21 17}}
expect "point on a window edge" [windows_at 87780 68157 0 0 $step] {{22 17} {21 17}}
expect "point on a window corner" [windows_at 87780 67830 0 0 $step] {{22 17} {22 16} {21 17} {21 16}}

if {$failures} {
    puts "eco-procs: $failures checks failed"
    exit 1
}
puts "eco-procs: all checks passed"
