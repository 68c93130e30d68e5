# Lichen synthesis

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set top lichen

# Collect the slow-corner libraries, LVT first so that flops and ties come from it
set vt_libs {}
foreach vt {LVT RVT SLVT} {
    lappend vt_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_256x34} {
    lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Bar DFFHQx4, which has no scan twin, so that flops map to DFFHQN
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $vt_libs {
    lappend lib_args -liberty $lib
}

# Read cells and macros as black boxes
foreach lib [concat $vt_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
read_slang --top $top -G SOURCES=$::env(SOURCES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Name each register after its own module's signal before flattening, since
# flattening would otherwise pick whichever alias of its output sorts first
yosys proc
opt_clean
yosys rename -wire t:$*dff*

# Elaborate and flatten
synth -top $top -flatten -noabc -run :fine
chformal -remove
delete t:\$print
opt -purge
synth -top $top -noabc -run fine:check

# Name each flop after the register that it holds
splitnets
yosys rename -wire t:*DFF*

# Keep D-input enables on the take's hand-over, the prefetched link words and the
# deskew's read cursor. Their enables settle late in the cycle, and behind a clock
# gate they would have to settle a gated branch's insertion earlier still.
select -set late_enables c:taken_* c:u_allocator.prefetch_next_* c:u_allocator.prefetch_previous_* c:u_buffer*.read_address* c:u_deskew.cursor_*
dffunmap -ce-only @late_enables

# Gate groups of 16 or more flops that share an enable
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 16

# Map flops, then logic for speed, with no adder map
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
