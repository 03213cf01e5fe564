# obu_top settings shared by the base layout's and the ECO's configurations

# Modes, each with the test controls held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/obu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obu_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/obu_top_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "lane_pair"
lef = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair.lef"
gds = "build/flow/lane_pair/results/asap7/lane_pair/base/6_final.gds"
lib = { slow = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_slow.lib", typical = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_typ.lib", fast = "build/flow/lane_pair/results/asap7/lane_pair/base/lane_pair_fast.lib" }

# Registers are 32-bit words at byte addresses, and the interface ignores
# the two low address bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers; bits 1:0 are ignored, as the interface guide's register port table says"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Register port, reg_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request", "u_reg_port/core_ack"]
reason = "four-phase handshake: the request and the acknowledge each cross in a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/write_hold", "u_reg_port/addr_hold", "u_reg_port/wdata_hold", "u_reg_port/core_rdata"]
reason = "address, data and read data are held from the edge that raises the request or acknowledge, and are read only behind its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/error_pending"]
reason = "the interrupt level crosses into reg_clk in a two-flop synchronizer"

# Resets: each asynchronous reset enters a two-flop synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, asynchronous, active low; synchronized by u_core_reset and u_reg_reset, which core_clk and reg_clk clock in both modes"

# Test controls and the BIST mode pin are static
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "bist_mode"]
reason = "static test controls, set while core_clk, reg_clk and test_clk are stopped low; u_bist also takes bist_mode through its own two-flop synchronizer before a run starts"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "the scan inputs reach only the first scan flops' SI, which scan_en deselects in these modes; the partitions' views time them against core_clk, so the constraints bound them to one shift period"

# shift_phase forwards test_clk divided by two and by four in shift mode
[[timing.clock]]
name = ["shift_phase0"]
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["shift_phase1"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]
