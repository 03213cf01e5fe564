# Luzon-OBU partition, derivative with 256x256 macros: two tile lanes and four SRAM macros,
# hardened once and placed eight times
kind = "block"
kit = "asap7"

# Planned size 24,000 cells; the bar is twice that
cells = 48000

# Core clock in functional and BIST mode, 1.0 GHz (the speed grade of the derivative)
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Shift clock: one of the four 250 MHz phases
[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Every other clock that a mode defines
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Static IR drop: 3% at 1.25 times the larger workload, so 2.4% at the measured power,
# of which the partition takes 0.6% and the top 1.8%
[limits]
ir_drop_pct = 0.6

# Partitions route and carry supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"
