# Lichen report setup: one corner of a database, as sign-off reads it

set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/procs.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Stop the report with a failure line
proc report_fail {tag message} {
    puts "$tag: FAIL $message"
    exit 1
}

# Read the database with the cells and macros of one corner, and the functional constraints
# unless another SDC or none ("") is named
proc read_corner_design {tag {sdc constraints/func.sdc}} {
    if {![info exists ::env(DATABASE)] || ![info exists ::env(CORNER)] || $::env(CORNER) ni {ss ff}} {
        report_fail $tag "give DATABASE and CORNER (ss or ff)"
    }
    set ::database $::env(DATABASE)
    set ::corner $::env(CORNER)
    if {![file exists $::database]} {
        report_fail $tag "missing $::database"
    }
    read_db $::database
    set kit [dict get {ss SS ff FF} $::corner]
    suppress_message STA 1111
    suppress_message STA 1212
    suppress_message STA 1140
    foreach vt {LVT RVT SLVT} {
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34} {
        read_liberty $::platform/lib/NLDM/$master.lib
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$sdc ne ""} {
        read_sdc $sdc
    }
}

# Read parasitics when given, extract them from a routed design, else estimate them from
# the global routes or the placement
proc read_parasitics {} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        return "read from $::env(SPEF)"
    } elseif {[design_is_routed]} {
        set spef [file rootname $::database]_$::corner.spef
        extract_routed $spef {}
        return "extracted from the routing into $spef"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        return "estimated from the global routes"
    }
    estimate_parasitics -placement
    return "estimated from placement, clock wires on M5"
}

# Propagate the clocks once they have trees, and return "propagated" or "ideal". Before the
# tree stage a port drives thousands of pins on one net, so the clocks stay ideal and only
# the data paths are timed.
proc propagate_built_clocks {} {
    set block [ord::get_db_block]
    foreach clock {core_clk rx0_clk rx1_clk rx2_clk rx3_clk fabric_clk} {
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
                return ideal
            }
        }
    }
    set_propagated_clock [all_clocks]
    return propagated
}
