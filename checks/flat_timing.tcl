# Flat timing across the hierarchy

set script flat_timing
set need_parasitics 1
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# Every register that the mode clocks, timed. This is counted ahead of the
# false paths below, which leave a register fed only from ports untimed.
source [file join [file dirname [info script]] timed_registers.tcl]
if {[catch {timed_registers $script $mode $::env(CHECK_UNTIMED) "flat_%s_pins_${mode}_$corner"} untimed]} {
  puts "$script: FAIL, $untimed"
  exit 1
}
foreach fault $untimed {
  puts "$script: $fault"
}

# Leave the port paths to each level's sign-off. Their budgets count from
# the mean clock arrival at the level's registers, which flat, with the
# partitions' registers among them, comes out later than at the top.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Worst and total slack of setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%s: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $script $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  puts "$script: FAIL, $corner $mode times no path"
  exit 1
}
puts [format "FIGURE flat_setup_wns_ps_%s_%s %.1f" $mode $corner $setup_wns]
puts [format "FIGURE flat_hold_wns_ps_%s_%s %.1f" $mode $corner $hold_wns]

# Chain hops. Commands enter each partition from its east neighbour, or
# from the top's east register stage in the east column, and responses from
# its west neighbour. The east column's responses end in the top's stage.
proc hop_slack {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hops {}
foreach partition $partitions {
  regexp {(\d+)$} $partition -> pair
  set column [expr {$pair % 4}]
  set east [expr {$column == 3 ? "top" : "u_pair_[expr {$pair + 1}]"}]
  lappend hops "$east to $partition, commands" [get_pins $partition/cmd_in_*]
  if {$column > 0} {
    lappend hops "u_pair_[expr {$pair - 1}] to $partition, responses" [get_pins $partition/rsp_in_*]
  }
  if {$column == 3} {
    lappend hops "$partition to top, responses" [get_pins $partition/rsp_out_*]
  }
}
set worst_hop_hold ""
set hop_lines {}
foreach {name pins} $hops {
  set hold [hop_slack $pins min]
  set setup [hop_slack $pins max]
  if {$hold eq "" && $setup eq ""} {
    lappend hop_lines [format "  %-36s no timed path" $name]
    continue
  }
  lappend hop_lines [format "  %-36s hold %8s ps, setup %8s ps" $name \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
  if {$hold ne "" && ($worst_hop_hold eq "" || $hold < $worst_hop_hold)} {
    set worst_hop_hold $hold
  }
}
puts "$script: $corner $mode chain hops"
puts [join $hop_lines \n]
if {$worst_hop_hold ne ""} {
  puts [format "FIGURE flat_hop_hold_ps_%s_%s %.1f" $mode $corner $worst_hop_hold]
}

# Clock gate enables, each timed to its gate's own clock pin, but for those
# that the mode holds constant, such as the BIST banks' enables in bist mode
set gates 0
set held 0
set timed 0
set gate_setup ""
set gate_hold ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {![string match *u_cg_* [get_full_name $cell]]} continue
  incr gates
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || abs($setup) > 1e6 || $hold eq "" || abs($hold) > 1e6} continue
  incr timed
  if {$gate_setup eq "" || $setup < $gate_setup} {
    set gate_setup $setup
    set gate_setup_pin [get_full_name $pin]
  }
  if {$gate_hold eq "" || $hold < $gate_hold} {
    set gate_hold $hold
    set gate_hold_pin [get_full_name $pin]
  }
}
puts "$script: $corner $mode clock gate enables: $timed of $gates timed, $held held constant"
if {$gates == 0 || $timed < $gates - $held} {
  puts "$script: FAIL, $corner $mode leaves clock gate enables untimed"
  exit 1
}
if {$timed > 0} {
  puts [format "%s: %s %s gate enable setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
    $script $corner $mode $gate_setup $gate_setup_pin $gate_hold $gate_hold_pin]
  puts [format "FIGURE flat_gate_setup_ps_%s_%s %.1f" $mode $corner $gate_setup]
  puts [format "FIGURE flat_gate_hold_ps_%s_%s %.1f" $mode $corner $gate_hold]
}

# Worst paths for the record
set report [file join $reports $mode.$corner.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
puts "$script: worst paths in $report"

if {[llength $untimed]} {
  puts "$script: FAIL, $corner $mode leaves registers untimed"
  exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "$script: FAIL, $corner $mode has negative slack"
  exit 1
}
puts "$script: pass, $corner $mode"
