# Lichen OpenROAD setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Place the macros by these masters, never by instance path
set bank_master fakeram_256x128
set lane_master fakeregfile_64x64
set link_master fakeram7_256x32
set time_master fakeram7_256x34
set macro_masters [list $bank_master $lane_master $link_master $time_master]

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Silence the kit's known Liberty mismatches: the fast RVT SIMPLE view is a newer
# release whose XOR arcs differ from the slow one's, and the macros have one view
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# Define the sign-off corners
define_corners ss ff
set corner_files {ss SS ff FF}
foreach {corner kit} $corner_files {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }

    # The kit ships the macros at the typical corner only, so the SDC derates them by 10%
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# Keep repair away from cells that the kit bars or that scan needs whole
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Route signals up to M7
set min_signal_layer M2
set max_signal_layer M7

# Set parasitics, routing layers and barred cells once a design is loaded
proc prepare_design {} {
    source $::platform/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
    set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.4E-01
    set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.4E-01

    # Estimate clock wires on M5 instead of the platform's average
    set_wire_rc -clock -layer M5

    # Route signals on M2 to M7, clocks on M4 to M7
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock M4-$::max_signal_layer
    set_dont_use $::dont_use_cells
}
