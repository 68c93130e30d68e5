# Lichen power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/floorplan.odb
prepare_design

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give a strap's center in die coordinates as pdngen's offset from the core corner
proc strap_offset {center} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {$center - [um [$core xMin]]}]
}

# Standard-cell grid: M1 and M2 rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# M6 is the only horizontal signal layer over the macros and carries the mesh bus there,
# so its straps stand at twice the M5 pitch; they only join the M5 straps to M7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Join M6 to the mesh through M7 straps every 10 um. At 20 um, most of the drop left in run
# gate-copies was in the sideways run of M6 to the M7 straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset [strap_offset 2.5]

# Mesh: M8 and M9 every 10 um, ground at 7.5 um past each multiple of 10 and power 5 um on,
# so that a 16 um bump on the 40 um grid at multiples of 20 covers two straps of its net.
# M9 is 0.4 ohm a square, so the mesh straps are 2 um wide.
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [strap_offset 7.5] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [strap_offset 7.5] -starts_with GROUND

# Connect the layers; the cut pitches keep the upper vias apart as the deck requires
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane register files: a core M5 strap of each net crosses one at most, which carried its
# whole current and gave the worst static drop in run full-pass (7.8% on VDD, 9.7% on VSS).
# Give them M5 straps of their own, joined to the M6 straps above.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $lane_master -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# Add two M7 straps of each net over each register file. The worst drop of run gate-copies
# was at the register files (5.35% on VDD, 5.56% on VSS), which a 10 um core pitch crosses
# with one strap of each net at most.
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 1.546 -pitch 4.18 -offset 0.5
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}

# Macros: their M4 supply pins meet the M5 straps that cross them. Below the bank row the
# halo is the rows' 1.08 um, so that the core's M5 straps reach the top row's rail. With
# 2 um they stopped short of it, and that rail had no via to M5 for 32 um under the link
# memory and 38 um under the time memory, where two fabric tree buffers gave 3.24% of
# static drop in release 2.2's first build.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 1.08 2.0 2.0} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}
define_pdn_grid -name macro_turned -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} -halo {2.0 1.08 2.0 2.0} -default
add_pdn_connect -grid macro_turned -layers {M4 M5}

pdngen

# Check that both nets reach every instance
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage pdn
