# Scan inputs behind the partitions

# The constraints bound the paths from the partitions' scan outputs on
# core_clk to one shift period, with no hold check, because in func and bist
# mode they reach only scan inputs that scan_en deselects. Check that: every
# load behind a partition's scan output, through buffers and inverters, is
# the SI pin of a scan flop, and the mode's case analysis holds that flop's
# SE at 0.
set script scan_exceptions
set mode $::env(CHECK_MODE)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {![file readable $::env(CHECK_TOP_NETLIST)]} {
  puts "$script: FAIL, no netlist at $::env(CHECK_TOP_NETLIST)"
  exit 1
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design obu_top
read_sdc $::env(CHECK_SDC)

# Follow each scan output through buffers and inverters to its loads
set faults {}
set endpoints 0
set starts [get_pins u_pair_*/scan_out*]
if {[llength $starts] != 32} {
  puts "$script: FAIL, [llength $starts] partition scan outputs, expected 32"
  exit 1
}
foreach start $starts {
  set pending [list $start]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend pending [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        continue
      }
      set flop [get_full_name [get_cells -of_objects $load]]
      set pin [get_property $load lib_pin_name]
      if {![string match SDF* $cell] || $pin ne "SI"} {
        lappend faults "[get_full_name $start] reaches $flop/$pin ($cell), not a scan input"
        continue
      }
      set select [sta::pin_sim_logic_value [get_pins $flop/SE]]
      if {$select ne "0"} {
        lappend faults "[get_full_name $start] reaches $flop/SI, whose SE is $select in $mode mode"
        continue
      }
      incr endpoints
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "$script: $fault"
  }
  puts "$script: FAIL, $mode mode, [llength $faults] loads behind the partitions' scan outputs are not deselected scan inputs"
  exit 1
}
puts "$script: pass, $mode mode, the 32 partition scan outputs reach $endpoints scan inputs, each with SE held at 0"
