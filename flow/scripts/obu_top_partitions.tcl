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

# Every port but the clocks and the scan outputs gets a buffer of its own
# beside its pin, so that the neighbouring block drives and sees one known
# cell. Buffers from synthesis would not serve, since placement removes them.
# The links' buffers stand in the north strip under their pins. The buffers
# and the nets from the pins to them are kept from the flow's changes, and
# so are the nets from the links' buffers.
set port_buffer_cell BUFx4f_ASAP7_75t_R

# The south row's links are reached over the north row, and their buffers
# are SLVT: at 1.000 ns the RVT buffer took 48 of the 79 ps from a link's
# pin to its partition there, and 16 links missed setup by up to 12 ps
# (obu_top-28). The north row's links are short, and with SLVT buffers they
# missed hold by 3.6 ps (obu_top-38). Neither can be repaired, since the
# link nets are kept from the flow's changes.
set link_buffer_cell BUFx6f_ASAP7_75t_SL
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
  set port [$bterm getName]
  # the scan outputs are stitched anew after placement, each from a buffer
  # of its own
  if {[string match scan_out* $port]} continue
  set stem [string map {[ _ ] {}} $port]
  set master $port_buffer_cell
  if {[string match sym_* $port] && $only_partitions
      && [regexp {^u_pair_[4-7]$} [[[lindex $iterms 0] getInst] getName]]} {
    set master $link_buffer_cell
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$stem]
  # the port keeps its net, and the cells move to a new one behind the buffer
  set port_net $net
  set inner_net [odb::dbNet_create $block port_net_$stem]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation \
    [clamp [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]] \
    [clamp [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  # A link's buffer drives its partition pin alone: repair had put six
  # buffers in the north strip on a link into the south row, and it missed
  # setup by 44 ps (obu_top-18).
  if {[string match sym_* $port] && $only_partitions} {
    $inner_net setDoNotTouch 1
  }
  incr buffered
}
puts "Partitions: $buffered ports buffered beside their pins"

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
