# obu_top partition placement

# u_pair_0 to u_pair_3 form the north row and u_pair_4 to u_pair_7 the south
# row, west to east, all in R0.
source $::env(OBJECTS_DIR)/obu_top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A partition's pins lie on its own M4, M5 and M6 tracks, which meet the
# top's only where its origin is a multiple of the M5 pitch (0.048 um) in x
# and of both the M4 and the M6 pitch (0.192 um) in y. Each origin is
# snapped up to that grid, which widens a channel by less than 0.2 um.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
for {set pair 0} {$pair < 8} {incr pair} {
  set inst [$block findInst u_pair_$pair]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "u_pair_$pair not found."
  }
  set column [expr {$pair % 4}]
  set row [expr {$pair / 4}]
  set x [snap_up [expr {$array_x + $column * ($partition_width + $channel)}] 0.048]
  set y [snap_up [expr {$array_y + (1 - $row) * ($partition_height + $channel)}] 0.192]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Partitions: u_pair_%d at %.3f %.3f" $pair $x $y]
}

# Keep the channels and the array free of cells
set array_x2 [expr {$array_x + 4 * $partition_width + 3 * $channel}]
set array_y2 [expr {$array_y + 2 * $partition_height + $channel}]
odb::dbBlockage_create $block \
  [expr {round(($array_x - $channel) * $dbu)}] [expr {round(($array_y - $channel) * $dbu)}] \
  [expr {round(($array_x2 + $channel) * $dbu)}] [expr {round(($array_y2 + $channel) * $dbu)}]

# Each port that meets only partition pins, the links on the north edge and
# the scan inputs on the south edge, and each input that fans out to
# several cells, gets a buffer of its own in the strip
# under its pin, so that the neighbouring block drives and sees one known
# cell. The buffers and the nets from the pins to them are kept from the
# flow's changes, and the nets from the buffers to the partitions are left
# to its repair, which pads their hold in the same strip.
set port_buffer_cell BUFx4f_ASAP7_75t_R
set core [$block getCoreArea]
set margin [expr {round(0.5 * $dbu)}]
proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  # clock ports get their buffers as the roots of their trees
  if {[$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength [$net getBTerms]] != 1} continue
  set only_partitions 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set only_partitions 0
    }
  }
  # an input that fans out into the strips' logic gets one as well
  set fans_out [expr {[$bterm getIoType] eq "INPUT" && [llength $iterms] > 1}]
  if {!$only_partitions && !$fans_out} continue
  set port [$bterm getName]
  # the scan outputs are stitched anew after placement, each from a buffer
  # of its own
  if {[string match scan_out* $port]} continue
  set stem [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$stem -net_name port_net_$stem
  # the port's net now reaches the buffer alone
  set port_net [$bterm getNet]
  set cells [$port_net getITerms]
  if {[llength $cells] != 1 || [[[[lindex $cells 0] getInst] getMaster] isBlock]} {
    utl::error FLW 944 "No buffer was inserted at port $port."
  }
  set buffer [[lindex $cells 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation \
    [clamp [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]] \
    [clamp [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  incr buffered
}
puts "Partitions: $buffered ports between pins and partitions buffered beside their pins"

# Chain hops pass straight from one partition to the next. Keep the
# router's repair off these nets: its buffers could stand only in the
# strips, far off the path. The scan inputs are left to it, because they
# reach a partition's first flop ahead of its clock and need hold padding.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[string match scan_in* [$net getName]]} continue
  set partitions 0
  set cells 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr partitions
    } else {
      incr cells
    }
  }
  if {$partitions > 0 && $cells == 0 && $partitions + [llength [$net getBTerms]] >= 2} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Partitions: $kept nets between pins and partitions left unbuffered"
