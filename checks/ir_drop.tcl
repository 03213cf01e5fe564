# Static IR drop of the scan shift workload

set script ir_drop
set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
set volts $::env(CHECK_VOLTS)
file mkdir $out

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {![file readable $::env(CHECK_DB)]} {
  puts "$script: FAIL, no layout at $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
foreach rc_script $::env(CHECK_RC_SCRIPTS) {
  source $rc_script
}
set block [ord::get_db_block]

# Shift mode, on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "$script: parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "$script: parasitics estimated from the placement"
}

# Half the scan flops toggle in every shift cycle, which is an activity of
# 0.5 on every scan flop's output. The other inputs are static, and so are
# the spare flops, which are tied off and in no chain.
set flops {}
set spare_flops 0
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
  if {[string match spare_* [get_full_name $flop]]} {
    incr spare_flops
  } else {
    lappend flops $flop
  }
}
puts "$script: $level, $spare_flops spare flops left out"
set clock $::env(CHECK_SHIFT_CLOCK)
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock $clock
set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0.5 -clock $clock
puts "$script: $level, [llength $flops] scan flops at 0.5 transitions a cycle of $clock"

# SRAMs are idle, and at the top each partition draws its own shift power
set overrides {}
foreach macro [get_cells -filter "ref_name == fakeram_256x128" *] {
  dict set overrides [get_full_name $macro] [expr {$::env(CHECK_SRAM_MW) / 1e3}]
}
set partitions [get_cells -filter "ref_name == lane_pair" *]
if {[llength $partitions] > 0} {
  set file [open $::env(CHECK_PARTITION_POWER)]
  set partition_watts [string trim [read $file]]
  close $file
  foreach partition $partitions {
    dict set overrides [get_full_name $partition] $partition_watts
  }
}
# The design's total is the fourth figure and the macros' the twentieth.
# The macros' Liberty power is taken off, since the figures above replace it.
set computed [sta::design_power [sta::cmd_scene]]
set watts [expr {[lindex $computed 3] - [lindex $computed 19]}]
dict for {name value} $overrides {
  set_pdnsim_inst_power -inst $name -power $value
  set watts [expr {$watts + $value}]
}
puts [format "%s: %.3f mW of shift power, %d SRAMs at %s mW, %d partitions" $script [expr {$watts * 1e3}] \
  [llength [get_cells -filter "ref_name == fakeram_256x128" *]] $::env(CHECK_SRAM_MW) [llength $partitions]]
puts [format "FIGURE shift_power_mw_%s %.3f" $level [expr {$watts * 1e3}]]
set file [open $out/power_w.txt w]
puts $file $watts
close $file

# Sources. A partition is fed at its supply pins. At the top each rail is
# fed at its bumps, whose points the make recipe has written beside the
# results (flow/scripts/bump_sources.py), the same as sign-off's.

# Drop of one rail from the voltage file, in volts, with its place
proc worst_drop {path nominal} {
  set file [open $path]
  set header [split [gets $file] ,]
  set x_column [lsearch $header "X location"]
  set y_column [lsearch $header "Y location"]
  set v_column [lsearch $header "Voltage"]
  if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
    close $file
    error "no X location, Y location and Voltage columns in $path"
  }
  set worst -1.0
  set place {}
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($nominal - [lindex $fields $v_column])}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place [list [lindex $fields 0] [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $file
  if {$count == 0} {
    error "no voltages in $path"
  }
  list $worst $place $count
}

set limit $::env(CHECK_LIMIT_PCT)
set scale $::env(CHECK_SCALE)
set failures 0
foreach {net nominal} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $nominal
  set voltage_file $out/$net.voltage.csv
  file delete $voltage_file
  if {$::env(CHECK_SOURCES) eq "bumps"} {
    set bumps $out/$net.bumps.csv
    if {![file readable $bumps] || [file size $bumps] == 0} {
      puts "$script: FAIL, no feed points for $net in $bumps"
      exit 1
    }
    set file [open $bumps]
    set points [llength [split [string trim [read $file]] "\n"]]
    close $file
    puts "$script: $net fed at $points points on the bumps' pads"
    analyze_power_grid -net $net -vsrc $bumps -voltage_file $voltage_file
  } else {
    # The top layer of a partition's grid is its supply pins
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file
  }
  lassign [worst_drop $voltage_file $nominal] drop place count
  set percent [expr {100.0 * $drop / $volts}]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s/%s: %s, %.3f%% (%.2f mV at %s, %.1f %.1f um) at the shift power, at most %s%%; %.3f%% at %s times it" \
    $script $level $net $verdict $percent [expr {$drop * 1e3}] [lindex $place 0] [lindex $place 1] [lindex $place 2] \
    $limit [expr {$percent * $scale}] $scale]
  puts [format "FIGURE shift_ir_drop_pct_%s_%s %.3f" $level $net $percent]
}

if {$failures > 0} {
  puts "$script: FAIL, $level"
  exit 1
}
puts "$script: pass, $level"
