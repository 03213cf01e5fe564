# Shift clock of every register

# Read the level, with the partition's netlist under the top
foreach library $::env(SCAN_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    puts "scan_clocks: FAIL, no netlist at $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)

# Shift mode on the built trees
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Write each register with the clocks that reach its clock pin
set out [open $::env(SCAN_CLOCKS) w]
set count 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set registers 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    regsub {/[^/]+$} [get_full_name $pin] {} cell
    puts $out "$cell $clock"
    incr registers
  }
  puts "scan_clocks: $registers registers on $clock"
  incr count $registers
}
close $out
if {$count == 0} {
  puts "scan_clocks: FAIL, no register on any clock of $::env(SCAN_SDC)"
  exit 1
}
puts "scan_clocks: $count register clocks written to $::env(SCAN_CLOCKS)"
