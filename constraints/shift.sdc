# Lichen scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, every one at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 10000 [get_ports rx${lane}_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built; the flow reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so that the reset ports reach the registers directly
set_case_analysis 1 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, since the kit gives them a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Every port at 40% of the period of the clock that takes it
set budget 4000

# Command and readout streams on core_clk
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {command_valid command_data[*] readout_ready}]
set core_outputs [get_ports {command_ready readout_valid readout_data[*] readout_last}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Mesh feedthrough on fabric_clk
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max $budget [get_ports {mesh_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {mesh_in[*]}]
set_output_delay {*}$fabric -max $budget [get_ports {mesh_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {mesh_out[*]}]

# Lanes
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx${lane}_valid rx${lane}_data\[*\]]]
    set arrival [at_mean_arrival rx${lane}_clk]
    set_input_delay {*}$arrival -max $budget $lane_inputs
    set_input_delay {*}$arrival -min 0 $lane_inputs
}

# Scan ports: chains 0 to 3 are the lanes, 4 and 5 fabric, 6 to 15 core
proc chain_clock {chain} {
    if {$chain < 4} { return rx${chain}_clk }
    if {$chain < 6} { return fabric_clk }
    return core_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
    set arrival [at_mean_arrival [chain_clock $chain]]
    set_input_delay {*}$arrival -max $budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$arrival -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$arrival -max $budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$arrival -min 0 [get_ports scan_out\[$chain\]]
}

# Resets, which the bypass turns into data of every domain that they reach
proc reset_delay {port clocks budget} {
    foreach clock $clocks {
        set arrival [at_mean_arrival $clock]
        set_input_delay {*}$arrival -max $budget -add_delay [get_ports $port]
        set_input_delay {*}$arrival -min 0 -add_delay [get_ports $port]
    }
}
reset_delay core_rst_n {core_clk rx0_clk rx1_clk rx2_clk rx3_clk} $budget
reset_delay fabric_rst_n {fabric_clk} $budget
foreach lane {0 1 2 3} {
    reset_delay rx${lane}_rst_n [list rx${lane}_clk core_clk] $budget
}
# A reset port carries one budget for each clock that it reaches, and each register that it
# reaches is to be held against its own clock's budget. With -add_delay the timer also checks
# a lane clock's budget on core_rst_n, which comes about 150 ps before the core clock's, for
# hold at core-domain registers, a pairing that the port's driver, holding each budget on its
# own, does not make. Hold is cut for those pairs only; setup stays timed and bounds the
# crossing. A lane reset reaches the core only at its synchronizer, cut below.
foreach lane {0 1 2 3} {
    set_false_path -hold -from [get_clocks rx${lane}_clk] -through [get_ports core_rst_n] -to [get_clocks core_clk]
}

# Reset synchronizer stages. Their release is settled by the two stages, as in functional
# mode, and under the bypass their outputs reach no register, so hold and removal into them
# are not checked. The flow repairs hold in functional mode only, where the same cut stands.
set reset_ports [get_ports {core_rst_n fabric_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
set reset_first [get_cells {u_core_reset.stage* u_fabric_reset.stage* u_lane_reset*.stage* u_lane_core_reset*.stage*}]
set_false_path -hold -from $reset_ports -to $reset_first
# Under the bypass a lane reset port is the data of its release synchronizer in the core
# clock, whose first stage may resolve in either cycle, so hold is not checked there
foreach lane {0 1 2 3} {
    set_false_path -hold -from [get_ports rx${lane}_rst_n] -to [get_cells u_lane_release_sync${lane}.stage1_q*]
}

# Elastic buffer crossings, as in functional mode
# Find the registers that launch into a set of first synchronizer stages
proc launching_registers {first_stages} {
    set inputs [get_pins -of_objects $first_stages -filter "lib_pin_name == D"]
    return [get_fanin -to $inputs -flat -startpoints_only -only_cells]
}
foreach lane {0 1 2 3} {
    set write_first [get_cells u_buffer$lane.u_write_pointer_sync.stage1_q*]
    set read_first [get_cells u_buffer$lane.u_read_pointer_sync.stage1_q*]
    set write_gray [launching_registers $write_first]
    set read_gray [launching_registers $read_first]
    # Gray write pointer into core_clk: one bit moves per step, so only its delay to the first stage is bounded
    set_max_delay 600 -ignore_clock_latency -from $write_gray -to $write_first
    # The first stage may resolve in either cycle, so hold is not checked
    set_false_path -hold -from $write_gray -to $write_first
    # Gray read pointer into the lane clock, bounded the same way
    set_max_delay 600 -ignore_clock_latency -from $read_gray -to $read_first
    # The first stage may resolve in either cycle, so hold is not checked
    set_false_path -hold -from $read_gray -to $read_first
}

# Lane lock level into core_clk through its two-flop synchronizer
foreach lane {0 1 2 3} {
    set lock_first [get_cells u_lock_sync$lane.stage1_q*]
    set locked [launching_registers $lock_first]
    # A level that changes at most once a frame, so only its delay to the first stage is bounded
    set_max_delay 600 -ignore_clock_latency -from $locked -to $lock_first
    # The first stage may resolve in either cycle, so hold is not checked
    set_false_path -hold -from $locked -to $lock_first
}
