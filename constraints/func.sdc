# Lichen functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The core period is the speed grade's: 941 ps at 1.0625 GHz, 888 ps at 1.125 GHz. Sign-off
# sets it from its mode's vars, and make from the flow's grade.
if {![info exists ::env(CORE_PERIOD)]} {
    error "func.sdc: CORE_PERIOD (ps) is not set"
}
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
create_clock -name fabric_clk -period 800 [get_ports fabric_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 1280 [get_ports rx${lane}_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built; the flow reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset path in functional mode
set_case_analysis 0 [get_ports test_mode]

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

# Command and readout streams on core_clk, from the mean clock arrival
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {command_valid command_data[*] readout_ready}]
set core_outputs [get_ports {command_ready readout_valid readout_data[*] readout_last}]
set_input_delay {*}$core -max 425 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 425 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Mesh feedthrough on fabric_clk
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 440 [get_ports {mesh_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {mesh_in[*]}]
set_output_delay {*}$fabric -max 440 [get_ports {mesh_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {mesh_out[*]}]

# Lanes, timed at the pin because the PHY launches them on the clock it forwards
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx${lane}_valid rx${lane}_data\[*\]]]
    set_input_delay -clock rx${lane}_clk -max 512 $lane_inputs
    set_input_delay -clock rx${lane}_clk -min 100 $lane_inputs
}

# Scan ports at 40% of their chain's period: chains 0 to 3 are the lanes, 4 and 5 fabric, 6 to 15 core
proc chain_clock {chain} {
    if {$chain < 4} { return rx${chain}_clk }
    if {$chain < 6} { return fabric_clk }
    return core_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [chain_clock $chain]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set arrival [at_mean_arrival $clock]
    set_input_delay {*}$arrival -max $budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$arrival -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$arrival -max $budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$arrival -min 0 [get_ports scan_out\[$chain\]]
}

# Reset ports
set reset_ports [get_ports {core_rst_n fabric_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
set reset_first [get_cells {u_core_reset.stage* u_fabric_reset.stage* u_lane_reset*.stage* u_lane_core_reset*.stage*}]
# The resets are asserted asynchronously and released through a two-flop synchronizer in each
# domain that they reach, so only their delay to the synchronizers is bounded
set_max_delay 600 -ignore_clock_latency -from $reset_ports -to $reset_first
# Removal at a synchronizer's asynchronous clear is settled by its two stages, so hold is not checked
set_false_path -hold -from $reset_ports -to $reset_first

# Elastic buffer crossings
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
