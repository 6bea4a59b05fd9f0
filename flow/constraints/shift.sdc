# Themisto-LDP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ingest -period 10000 [get_ports clk_ingest]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_ingest]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ingest}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Bypass the reset synchronizers, because every scan mode runs with test_mode high. The clock gates'
# test enable is scan_en, timed below.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories
set memory_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Scan ports, added to the chains in the flow. Chain 0 runs on the ingest clock.
set ingest [at_mean_arrival clk_ingest]
set core [at_mean_arrival clk_core]
set_input_delay {*}$ingest -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$ingest -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ingest -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$ingest -min 0 [get_ports {scan_out[0]}]
set core_chains {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_input_delay {*}$core -max 3000 [get_ports $core_chains]
set_input_delay {*}$core -min 0 [get_ports $core_chains]
set core_chains {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_output_delay {*}$core -max 3000 [get_ports $core_chains]
set_output_delay {*}$core -min 0 [get_ports $core_chains]

# Scan enable, against the core clock alone. The ingest flops see it across the clocks, which
# run at one period and phase in this mode, so their checks stay those of one clock.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Functional ports
set_input_delay {*}$ingest -max 3000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$ingest -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$ingest -max 3000 [get_ports in_ready]
set_output_delay {*}$ingest -min 0 [get_ports in_ready]
set_input_delay {*}$core -max 3000 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 3000 [get_ports {out_valid out_data[*] out_last status_*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_last status_*}]

# Reset pins
# Hold both resets inactive, because the tester keeps them high through every shift
set_case_analysis 1 [get_ports {rst_core_n rst_ingest_n}]

# Clock crossings
# Bound the paths into the ingest FIFO's synchronizers to one core period and drop their hold checks,
# because the two clocks are unrelated in every mode. They carry the Gray pointers, the other side's
# reset, the clear handshake and the end of the bank clear.
set core_side [get_pins -hierarchical *u_read*u_first_stage/D]
set ingest_side [get_pins -hierarchical {*u_write*u_core_reset_sync*u_first_stage/D *u_write*u_clear_sync*u_first_stage/D *u_write*u_core_ready_sync*u_first_stage/D}]
set read_gray [get_pins -hierarchical *u_write*g_read_gray_sync*u_first_stage/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ingest] -to $core_side
set_false_path -hold -from [get_clocks clk_ingest] -to $core_side
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $ingest_side
set_false_path -hold -from [get_clocks clk_core] -to $ingest_side

# Bound the read pointer's Gray bits to half a core period and drop their hold checks. The pointer
# can step on every core cycle, so its bits must reach the write side within less than one core
# period of each other for the write side to see either the old or the new pointer.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk_core] -to $read_gray
set_false_path -hold -from [get_clocks clk_core] -to $read_gray
