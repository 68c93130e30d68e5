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

if {$failures} {
    puts "eco-procs: $failures checks failed"
    exit 1
}
puts "eco-procs: all checks passed"
