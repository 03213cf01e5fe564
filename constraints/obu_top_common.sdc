# obu_top timing

# Times are in ps and loads in fF, the units of the kit's Liberty. The mode
# file that sources this one sets mode to func, shift, bist or flow.

# core_clk and reg_clk
if {$mode in {func bist flow}} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}

# test_clk, which clocks only the shift phase generator
create_clock -name test_clk -period 1000 [get_ports test_clk]

# Shift phases
set phase_gates {}
for {set k 0} {$k < 4} {incr k} {
  lappend phase_gates [get_pins u_phase/u_gate_$k/u_icg/GCLK]
}
if {$mode in {shift flow}} {
  for {set k 0} {$k < 4} {incr k} {
    set edges [list [expr {1 + 2 * $k}] [expr {2 + 2 * $k}] [expr {9 + 2 * $k}]]
    # Phase k is the high phase of test_clk that gate k passes in every
    # fourth cycle, one test_clk cycle after phase k-1.
    create_generated_clock -name shift_clk$k -source [get_ports test_clk] -edges $edges \
      [lindex $phase_gates $k]
  }
}

if {$mode eq "shift"} {
  # shift_phase forwards the phase counter to the tester. Bit 0 changes at
  # every rising edge of test_clk and bit 1 at every second one, so the two
  # bits are test_clk divided by two and by four, each a generated clock on
  # its own port, as a port on a divided clock carries it.
  create_generated_clock -name shift_phase0 -source [get_ports test_clk] -divide_by 2 \
    [get_ports {shift_phase[0]}]
  create_generated_clock -name shift_phase1 -source [get_ports test_clk] -divide_by 4 \
    [get_ports {shift_phase[1]}]
}

if {$mode in {func bist}} {
  # The phase gates are closed while test_mode is low, so every shift clock
  # rests low. Hold them at 0: the partitions' timing views have no clock
  # mux behind shift_clk, and their checks against it would otherwise stand
  # without a clock.
  set_case_analysis 0 $phase_gates
}

if {$mode eq "flow"} {
  # The core and register domains and the partitions select their clock in
  # a clock mux, so the functional and the test clocks never meet.
  set_clock_groups -physically_exclusive -group {core_clk reg_clk} \
    -group {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
}


set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Modes
switch $mode {
  func {
    # Functional mode: test controls low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    # Scan shift: every clock mux passes a shift phase and every scan flop takes SI
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
    # core_clk rests low through a shift burst, as the interface requires.
    # The partitions' timing views have no clock mux behind it, so it is
    # held here.
    set_case_analysis 0 [get_ports core_clk]
  }
  bist {
    # Memory BIST at speed on core_clk
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
}

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Register port crossings. An access crosses by a four-phase handshake
# through two-flop synchronizers, and the address, data and read data are
# held from the edge that raises the request or acknowledge. The
# synchronized request is acted on two core clocks after the first stage
# can see it, and the acknowledge two register clocks after, so each held
# word is bounded to two periods of the clock that takes it (one register
# clock for the read data), and has no hold check between the asynchronous
# clocks.
if {$mode in {func bist flow}} {
  set_max_delay 2000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

source /opt/signoff/sdc.tcl

set link_inputs [get_ports {sym_valid* sym_data*}]
set stream_inputs [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data* out_count* out_last out_abort}]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set test_inputs [get_ports {test_mode scan_en bist_mode}]
set status_outputs [get_ports {bist_done bist_fail}]

if {$mode in {func bist flow}} {
  set core [at_mean_arrival core_clk]
  set register [at_mean_arrival reg_clk]

  # Symbol links, north edge
  set_input_delay {*}$core -max 500 $link_inputs
  set_input_delay {*}$core -min 0 $link_inputs
  set_output_delay {*}$core -max 500 [get_ports sym_ready*]
  set_output_delay {*}$core -min 0 [get_ports sym_ready*]

  # Output stream, east edge
  set_input_delay {*}$core -max 440 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 440 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # Register port, west edge
  set_input_delay {*}$register -max 5000 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set_output_delay {*}$register -max 5000 $register_outputs
  set_output_delay {*}$register -min 0 $register_outputs

  # Core reset, into its synchronizer
  set_input_delay {*}$core -max 440 [get_ports core_rst_n]
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]

  # BIST status
  set_output_delay {*}$core -max 440 $status_outputs
  set_output_delay {*}$core -min 0 $status_outputs
}

set test [at_mean_arrival test_clk]

if {$mode in {func bist}} {
  # Test pins, held by case analysis or unused in these modes
  set_input_delay {*}$core -max 440 [get_ports {test_mode scan_en bist_mode scan_in*}]
  set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en bist_mode scan_in*}]
  set_output_delay {*}$core -max 440 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
  set_output_delay {*}$test -max 440 [get_ports shift_phase*]
  set_output_delay {*}$test -min 0 [get_ports shift_phase*]

  # The scan inputs reach only the partitions' first scan flops, whose SI
  # scan_en deselects in these modes. The partitions' views cannot see that
  # select and time scan_in against core_clk as in shift, so these inputs are
  # bounded to one shift period, as the static controls are, with no hold
  # check.
  set_max_delay 4000 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]

  # The partitions' scan outputs reach only the scan inputs of the top's
  # chain flops, which scan_en deselects in these modes, so they are bounded
  # the same way (make check-scan-exceptions). On core_clk such a hop ran
  # through 25 buffers from u_pair_1 to the register file and missed setup
  # by 25 ps (obu_top-37).
  set_max_delay 4000 -through [get_pins u_pair_*/scan_out*]
  set_false_path -hold -through [get_pins u_pair_*/scan_out*]
}

if {$mode in {shift flow}} {
  # Scan chains: chain 4p+s starts in u_pair_p, which shifts on the phase of
  # its column p mod 4, and ends in the top's flops on shift_clk0
  for {set chain 0} {$chain < 32} {incr chain} {
    set phase [at_mean_arrival shift_clk[expr {($chain / 4) % 4}]]
    set_input_delay {*}$phase -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$phase -min 0 [get_ports "scan_in\[$chain\]"]
  }
  set phase [at_mean_arrival shift_clk0]
  set_output_delay {*}$phase -max 1000 [get_ports scan_out*]
  set_output_delay {*}$phase -min 0 [get_ports scan_out*]
}

if {$mode eq "shift"} {
  # Every other port during shift, against phase 0
  set other_inputs [get_ports {core_clk core_rst_n sym_valid* sym_data* out_ready reg_clk reg_rst_n reg_req reg_write
    reg_addr* reg_wdata* test_mode scan_en bist_mode}]
  set other_outputs [get_ports {sym_ready* out_valid out_data* out_count* out_last out_abort
    reg_ack reg_rdata* reg_irq bist_done bist_fail}]
  set_input_delay {*}$phase -max 1000 $other_inputs
  set_input_delay {*}$phase -min 0 $other_inputs
  set_output_delay {*}$phase -max 1000 $other_outputs
  set_output_delay {*}$phase -min 0 $other_outputs

  # The links reach only the partitions' first functional flops, which take
  # SI while scan_en is high, and sym_ready leaves from one. The partitions'
  # views cannot see that select and time the links against the phase of
  # each column, so the links are bounded to one shift period, with no hold
  # check.
  set_max_delay 4000 -from [get_ports {sym_valid* sym_data*}]
  set_max_delay 4000 -to [get_ports sym_ready*]
  set_false_path -hold -from [get_ports {sym_valid* sym_data*}]
  set_false_path -hold -to [get_ports sym_ready*]
}

if {$mode eq "flow"} {
  set_output_delay {*}$test -max 440 [get_ports shift_phase*]
  set_output_delay {*}$test -min 0 [get_ports shift_phase*]

  # The BIST status outputs are timed to sign-off's budget here. With 100
  # ps less, set after a miss at 900 MHz (obu_top-17), the target lay 142 ps
  # out of the flow's reach after global routing at 1.000 ns, and the
  # repair, which goes by the worst end, stopped early and left the
  # resolver 49 ps short (obu_top-28).

  # The partitions' scan outputs into the top's chain flops, bounded on
  # core_clk as in the functional modes
  set_max_delay 4000 -from [get_clocks core_clk] -through [get_pins u_pair_*/scan_out*]
  set_false_path -hold -from [get_clocks core_clk] -through [get_pins u_pair_*/scan_out*]

  # The scan outputs carry the last flop of each chain in functional and
  # BIST mode too, against core_clk with the test pins' budget there.
  set_output_delay {*}$core -max 440 -add_delay [get_ports scan_out*]
  set_output_delay {*}$core -min 0 -add_delay [get_ports scan_out*]

  # With both corners in one session the shift phases, clocks generated
  # behind the phase gates, carry the slow corner's latency at the fast
  # one, and the flow saw hold met on scan inputs that missed by 5 ps at
  # sign-off (obu_top-12). Repair pads them for 40 ps more than sign-off asks.
  for {set chain 0} {$chain < 32} {incr chain} {
    set phase [at_mean_arrival shift_clk[expr {($chain / 4) % 4}]]
    set_input_delay {*}$phase -min -40 [get_ports "scan_in\[$chain\]"]
  }

  # The test controls are static: they change only while every clock is
  # stopped, and the sign-off modes hold them by case analysis. Here they
  # stay free so that every clock's paths are repaired. Their paths are
  # bounded to one shift period, the least time from setting them to the
  # first clock edge, with no hold check, which also keeps the clock muxes'
  # gating checks and the partitions' checks against other phases from
  # binding.
  set statics [get_ports {test_mode scan_en bist_mode}]
  set_input_delay {*}$core 0 $statics
  set_max_delay 4000 -from $statics
  set_false_path -hold -from $statics
}
