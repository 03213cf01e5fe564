# lane_pair timing

# Times are in ps and loads in fF, the units of the kit's Liberty. The mode
# file that sources this one sets mode to func, shift, bist or flow.

# core_clk
if {$mode in {func bist flow}} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
}

# shift_clk, one high phase of test_clk in four
if {$mode in {shift flow}} {
  create_clock -name shift_clk -period 4000 -waveform {0 500} [get_ports shift_clk]
}

if {$mode eq "flow"} {
  # Both clocks reach every register through u_clock_mux, which passes only
  # one of them, so no path runs between them.
  set_clock_groups -physically_exclusive -group core_clk -group shift_clk
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM model has a typical view only, so its cells carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Modes
switch $mode {
  func {
    # Functional mode: test controls low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    # Scan shift: u_clock_mux passes shift_clk and every scan flop takes SI
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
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

source /opt/signoff/sdc.tcl

set chain_inputs [get_ports {cmd_in_* rsp_in_*}]
set chain_outputs [get_ports {cmd_out_* rsp_out_*}]
set link_inputs [get_ports {sym_valid* sym_data*}]
set link_outputs [get_ports sym_ready*]

if {$mode in {func bist flow}} {
  set core [at_mean_arrival core_clk]

  # Symbol links: 500 ps outside the top and up to 150 ps of the top's own
  # wire, which reaches the south row over the north row.
  set_input_delay {*}$core -max 650 $link_inputs
  set_input_delay {*}$core -min 0 $link_inputs
  set_output_delay {*}$core -max 650 $link_outputs
  set_output_delay {*}$core -min 0 $link_outputs

  # Command and response chains. A hop is a flop, about 12 um of wire and a
  # flop, and each side of it gets 430 ps of the 1,000 ps period: the other
  # side's 430 ps and the 30 ps of setup uncertainty leave 540 ps outside. The inputs' early
  # arrival is the hop's 25 ps less 100 ps of skew, derate and uncertainty
  # between two partitions at the fast corner, so hold on the hop is met here.
  set_input_delay {*}$core -max 540 $chain_inputs
  set_input_delay {*}$core -min -75 $chain_inputs
  set_output_delay {*}$core -max 540 $chain_outputs
  set_output_delay {*}$core -min 0 $chain_outputs

  # Reset from the top's pipeline flop, a hop like the chains
  set_input_delay {*}$core -max 540 [get_ports core_reset]
  set_input_delay {*}$core -min -75 [get_ports core_reset]

  # Position, tied at the top
  set_input_delay {*}$core -max 540 [get_ports pair_id*]
  set_input_delay {*}$core -min 0 [get_ports pair_id*]
}

if {$mode in {func bist}} {
  # Test pins and the shift clock, held by case analysis or unused in these modes
  set test_inputs [get_ports {shift_clk test_mode scan_en bist_mode scan_in*}]
  set_input_delay {*}$core -max 540 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max 540 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

if {$mode eq "shift"} {
  set shift [at_mean_arrival shift_clk]

  # Every port during shift: 1 ns outside the top and up to 200 ps of its wire
  set data_inputs [get_ports {core_clk core_reset pair_id* sym_valid* sym_data* cmd_in_* rsp_in_* test_mode scan_en bist_mode scan_in*}]
  set_input_delay {*}$shift -max 1200 $data_inputs
  set_input_delay {*}$shift -min 0 $data_inputs
  set_output_delay {*}$shift -max 1200 [all_outputs]
  set_output_delay {*}$shift -min 0 [all_outputs]
}

if {$mode eq "flow"} {
  set shift [at_mean_arrival shift_clk]

  # Scan chain ports on the shift clock
  set_input_delay {*}$shift -max 1200 [get_ports scan_in*]
  set_input_delay {*}$shift -min 0 [get_ports scan_in*]
  set_output_delay {*}$shift -max 1200 [get_ports scan_out*]
  set_output_delay {*}$shift -min 0 [get_ports scan_out*]

  # The test controls are static: they change only while every clock is
  # stopped, and the sign-off modes hold them by case analysis. Here they
  # stay free so that both clocks' paths are repaired. Their paths are
  # bounded to one shift period, the least time from setting them to the
  # first clock edge, with no hold check, which also keeps the clock mux's
  # gating check on its select from binding.
  set statics [get_ports {test_mode scan_en bist_mode}]
  set_input_delay {*}$core 0 $statics
  set_max_delay 4000 -from $statics
  set_false_path -hold -from $statics
}
