# Timing model of one level, mode and corner

set level $::env(MODEL_LEVEL)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set model $::env(MODEL_FILE)
puts "handoff_liberty: $level in $mode mode at the $corner corner"

# Read the corner's cells, the SRAM and, at the top, the partition's view
foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "handoff_liberty: FAIL, the database holds [$block getName], not $level"
  exit 1
}
read_spef $::env(MODEL_SPEF)

# Check that the parasitics belong to this layout. A driver without a load,
# such as a spare cell's open output, has no wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "handoff_liberty: FAIL, cannot read the parasitics' annotation report"
  exit 1
}
set missed 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  incr missed [expr {$loads > 0}]
}
puts "handoff_liberty: $missed drivers with loads without parasitics ($unannotated unannotated in all)"
if {$missed} {
  puts "handoff_liberty: FAIL, the parasitics in $::env(MODEL_SPEF) do not fit the layout"
  exit 1
}

# Constrain the routed level on its built trees
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
puts "handoff_liberty: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Keep source latency out of the arcs, as the flow's views do. A shift
# phase generated inside keeps its path from test_clk, which the timer
# counts as network latency.
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $model]
write_timing_model -cell_name $level -library_name ${level}_${mode}_$corner $model
puts "handoff_liberty: wrote $model ([file size $model] bytes)"
