# Top clock entry placement

# Stand each clock port's buffer at its pin, and the core clock mux beside
# the core_clk buffer at the southwest corner. The placer had left the mux
# 105 um from the pin and the port buffer 250 um from it, and the tree ran
# out and back to reach them, about 100 ps that every register paid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]

proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}

foreach port {core_clk reg_clk test_clk} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 963 "$port should reach only its port buffer, not [llength $loads] pins."
  }
  set buffer [[lindex $loads 0] getInst]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [clamp [$box xMin] [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]]
  set y [clamp [$box yMin] [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s port buffer at %.1f %.1f" $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # The core clock mux is the one gate on the buffered core clock besides
  # the partitions
  if {$port ne "core_clk"} continue
  set gates {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      lappend gates $inst
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] != 1} {
    utl::error FLW 964 "Expected one gate on the core clock besides the partitions, found [llength $gates]."
  }
  set mux [lindex $gates 0]
  $mux setLocation [expr {$x + round(2.0 * $dbu)}] $y
  $mux setPlacementStatus PLACED
  puts "Clock: core clock mux [$mux getName] beside the port buffer"
}
