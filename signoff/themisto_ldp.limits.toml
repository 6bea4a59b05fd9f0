# Themisto-LDP sign-off limits, from the block specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 instances
cells = 100000

[timing]
# Gray pointers and reset inputs, at most one core period
max_delay_ns = 1.25

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk_ingest"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk_ingest"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Ingest stream, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Band output stream, east edge, toward the fusion fabric
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Status and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers for IR analysis
[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram7_64x256 = 3.0, fakeregfile_64x64 = 2.0 }

# Sustained throughput of the original plan, 3 lanes / 64 cycles
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 46.875

# Depth-test loop, bank grant to write
[[goal]]
figure = "bench_depth_loop_cycles"
max = 4

# Outline fixed at RTL freeze: 257.58 x 171.72 um, width 1.5 times height, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44232
