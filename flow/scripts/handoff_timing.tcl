# Read-back of netlist, constraints and parasitics

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set name "handoff_timing $level $mode $corner"

# Read the kit's cells, then the partition's model where the level holds it
foreach library $::env(HANDOFF_KIT_LIBS) {
  puts "handoff: reading kit $library"
  read_liberty $library
}
foreach library $::env(HANDOFF_BLOCK_LIBS) {
  puts "handoff: reading view $library"
  read_liberty $library
}

# Read and link the netlist
puts "handoff: reading view $::env(HANDOFF_NETLIST)"
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read the written constraints and the corner's parasitics
puts "handoff: reading view $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: reading view $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Check the annotation. A driver of a net without a load has no wire to
# extract, so only drivers that reach a load count as missed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set missed {}
foreach line [split $annotation \n] {
  regexp {Found (\d+) unannotated drivers} $line -> unannotated
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $driver]
    }
    # An open output, such as a spare cell's, gives the null net
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0 || [llength $pin] == 0} {
      lappend missed $driver
    }
  }
}
if {![regexp {Found \d+ partially unannotated drivers} $annotation] || ![regexp {Found \d+ unannotated} $annotation]} {
  puts "$name: FAIL, the annotation report could not be read"
  exit 1
}
if {[regexp {Found ([1-9]\d*) partially unannotated drivers} $annotation -> partial]} {
  puts "$name: FAIL, $partial drivers are annotated only in part"
  exit 1
}
if {[llength $missed]} {
  puts "$name: FAIL, [llength $missed] drivers with loads have no parasitics: [lrange $missed 0 9]"
  exit 1
}
puts "$name: every net with a load annotated ($unannotated unannotated drivers, each without a load)"

# Every register that the mode clocks must be timed
source [file join [file dirname [info script]] .. .. checks timed_registers.tcl]
if {[catch {timed_registers $name $mode $::env(HANDOFF_UNTIMED) ""} untimed]} {
  puts "$name: FAIL, $untimed"
  exit 1
}
foreach fault $untimed {
  puts "$name: $fault"
}
if {[llength $untimed]} {
  puts "$name: FAIL, registers that the mode clocks are untimed"
  exit 1
}

# Report the worst paths
set report $::env(HANDOFF_REPORT)
report_checks -path_delay max -group_path_count 3 > $report
report_checks -path_delay min -group_path_count 3 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "$name: FAIL, no path is timed"
  exit 1
}
puts [format "%s: worst setup slack %.1f ps, hold %.1f ps, paths in %s" $name $setup $hold $report]
puts "handoff: done"
