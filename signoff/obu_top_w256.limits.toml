# Luzon-OBU top, derivative with 256x256 macros: eight lane_pair partitions, length resolver, packer,
# output merge, register port and memory BIST for 32 macros
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 15,000 cells; the bar is twice that
cells = 30000

# Core clock in functional and BIST mode, 1.0 GHz (the speed grade of the derivative)
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Test clock, divided by four into the shift phases
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Four 250 MHz shift phases, 1 ns apart
[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Every other clock that a mode defines
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Symbol links on the north edge
[[timing.port]]
name = ["sym_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Output stream on the east edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Register port on the west edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test and status pins in functional and BIST mode
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Every port during scan shift, against the shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Static IR drop: 3% at 1.25 times the larger workload, so 2.4% at the measured power,
# of which the top takes 1.8% from the bumps to the partition pins and the partition 0.6%
[limits]
ir_drop_pct = 1.8

# Top signals up to M7; M8 and M9 carry supplies only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained full-load workload: 16 lanes at one symbol in two cycles of 1.0 ns,
# 8.0 G symbols/s while tiles are open
[[goal]]
figure = "bench_symbols_per_ns"
min = 8.0
