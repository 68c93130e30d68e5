# Lichen parasitics view

source [file dirname [info script]]/report_setup.tcl

set ::env(DATABASE) $::env(VIEWS_ODB)
read_corner_design views ""
set spef $::env(VIEWS)/lichen_$corner.spef

# Extract a routed database. A placed one, which serves while the flow runs, gets the
# placement estimate instead.
if {[design_is_routed]} {
    extract_routed $spef {}
} else {
    estimate_parasitics -placement -spef_file $spef
}
puts "views: wrote $spef"
