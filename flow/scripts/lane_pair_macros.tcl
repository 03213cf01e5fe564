# lane_pair macro placement

# The eight SRAMs stand in one row along the south edge as four facing pairs,
# west to east: lane 0's CDF bank and tile buffer, then lane 1's tile buffer
# and CDF bank. In each pair the west macro is mirrored (MY), so both macros'
# pins face the channel between them, which holds that pair's registers.
set pairs {
  {u_lane_0 u_cdf_lo u_cdf_hi}
  {u_lane_0 u_tile_lo u_tile_hi}
  {u_lane_1 u_tile_lo u_tile_hi}
  {u_lane_1 u_cdf_lo u_cdf_hi}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]

# Find the macros by their place in the hierarchy
proc find_macro {block lane bank} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${lane}*${bank}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro for $lane $bank, found [llength $found]."
  }
  return [lindex $found 0]
}

set master [[find_macro $block u_lane_0 u_cdf_lo] getMaster]
set macro_width [$master getWidth]
set pair_pitch [expr {([$core dx] / 4) / $site_width * $site_width}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
if {$channel < 0} {
  utl::error FLW 902 "The core is too narrow for eight macros in one row."
}
puts [format "Macros: pair pitch %.3f um, channel %.3f um" \
  [expr {double($pair_pitch) / $dbu}] [expr {double($channel) / $dbu}]]

# Place each pair, the last one flush with the east edge. The SRAM's M4
# pins stand on the M4 tracks only when its origin does, every 0.048 um from
# the die's origin, so the row is raised to the next track above the core's
# edge. Off the tracks the router finds no access to any SRAM pin.
set track_pitch [expr {round(0.048 * $dbu)}]
set y [expr {(([$core yMin] + $track_pitch - 1) / $track_pitch) * $track_pitch}]
for {set p 0} {$p < 4} {incr p} {
  lassign [lindex $pairs $p] lane west_bank east_bank
  set x_west [expr {[$core xMin] + $p * $pair_pitch}]
  set x_east [expr {$x_west + $pair_pitch - $macro_width}]
  if {$p == 3} {
    set x_east [expr {[$core xMax] - $macro_width}]
  }
  foreach bank [list $west_bank $east_bank] x [list $x_west $x_east] orient {MY R0} {
    set inst [find_macro $block $lane $bank]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macros: %s at %.3f %.3f %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  }
}
