# Clock tree finish

set block [ord::get_db_block]

# Give each SRAM clock pin a buffer of its own, a copy of the nearest leaf
# buffer of the register tree fed from that buffer's input. The SRAM's clock
# pin loads a leaf like 50 flops, so on a shared leaf it was clocked about
# 110 ps after the registers.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || [$driver findITerm A] eq "NULL"} continue
  set box [$driver getBBox]
  lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
foreach name $::macro_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No leaf of the register tree for $name."
  }
  set leaf [lindex $best 1]
  set source [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "clock_[string map {/ _ . _ \\ {}} $name]"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clock_buffer_[string map {/ _ . _ \\ {}} $name]"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outward [expr {[$macro getOrient] eq "MY" ? round(2 * $dbu) : -round(2 * $dbu) - [[$leaf getMaster] getWidth]}]
  $buffer setLocation [expr {$x + $outward}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s by its own %s from %s" $name [[$leaf getMaster] getName] [$source getName]]
}
global_connect

# Finish the level's own clock tree, where it has steps of its own
if {[info exists ::env(CLOCK_LEVEL_TCL)]} {
  source $::env(CLOCK_LEVEL_TCL)
}

# Set the port budgets again from the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew -setup
