# Clock gate held by case analysis

set script clock_gate_cases
foreach library $::env(CHECK_LIBS) {
  if {![file readable $library]} {
    puts "$script: FAIL, no Liberty at $library"
    exit 1
  }
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design clock_gate_flop
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {d enable test_enable}]
set_output_delay 100 -clock clk [get_ports q]

# Count the timed paths to the flop's D, from its clock pin and to its output
proc timed {args} {
  llength [find_timing_paths {*}$args -path_delay min_max -group_path_count 10]
}

# Each case: enable, test enable ("-" for free), and whether the gate passes
# the clock
set cases {
  - - open
  1 - open
  - 1 open
  1 0 open
  0 1 open
  0 0 shut
}
set faults 0
foreach {enable test_enable expected} $cases {
  foreach port {enable test_enable} value [list $enable $test_enable] {
    unset_case_analysis [get_ports $port]
    if {$value ne "-"} {
      set_case_analysis $value [get_ports $port]
    }
  }
  set to_data [timed -to u_reg/D]
  set from_clock [timed -from u_reg/CLK]
  set to_output [timed -to [get_ports q]]
  set clocks [llength [get_property [get_pins u_reg/CLK] clocks]]
  set registers [llength [all_registers -clock clk]]
  set passes [expr {$to_data && $from_clock && $to_output && $clocks}]
  set found [expr {$passes ? "open" : "shut"}]
  if {$found ne $expected} {
    incr faults
  }
  puts [format "%s: ENA=%s SE=%s: paths to D %d, from CLK %d, to q %d, clocks at CLK %d, registers on clk %d: %s%s" \
    $script $enable $test_enable $to_data $from_clock $to_output $clocks $registers $found \
    [expr {$found eq $expected ? "" : ", expected $expected"}]]
}
if {$faults} {
  puts "$script: FAIL, $faults cases of [expr {[llength $cases] / 3}] pass the clock where they must not, or pass none where they must"
  exit 1
}
puts "$script: pass, the gate passes the clock held open and stays shut held closed"
