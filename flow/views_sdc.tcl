# Lichen constraints view, one mode and corner

source [file dirname [info script]]/report_setup.tcl

set ::env(DATABASE) $::env(VIEWS_ODB)
read_corner_design views ""
set mode $::env(MODE)
read_spef $::env(VIEWS)/lichen_$corner.spef

# Propagate the clocks once the database holds a clock tree; a placed one has ideal clocks
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Read the mode's SDC as sign-off reads it, with the corner's parasitics already loaded, so
# that each port budget counts from the mean clock arrival of this corner
read_constraints constraints/$mode.sdc

# Write it out whole, with every name and reference pin resolved. A func file carries its
# speed grade (GRADE) in its name, since the grades differ in the core period alone.
set name [expr {$mode eq "func" ? "func_$::env(GRADE)" : $mode}]
set sdc $::env(VIEWS)/lichen_${name}_$corner.sdc
write_sdc -no_timestamp -digits 3 $sdc
puts "views: wrote $sdc"
