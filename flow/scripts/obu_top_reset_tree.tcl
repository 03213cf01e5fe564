# obu_top partition reset tree

# The last stage of the partitions' reset pipeline stands beside the core
# clock mux in the east strip. Repair spread its net to the eight core_reset
# pins over chains of 22 buffers and 600 ps, which missed setup into u_pair_3
# by 36 ps and, in shift mode, into u_pair_1 by 77 ps (obu_top-19). The net
# is built here instead, beside the clock trunk: down the east strip, west
# along the south strip to the array's centre, and to a tap under every
# partition's core_reset pin.
#
# The inner columns' taps hang on the centre, and each outer column's taps
# on a buffer at the inner column's pin. With the split at the midpoint of
# the two columns, as the clock trunk has it, the path to column 1 ran 170 um
# out and back, and the shift path into u_pair_1, which takes the reset on
# the next phase 1 ns after the launch, set where the register's clock could
# be taken (obu_top-base-2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_register [$block findInst {pair_reset$_DFF_P_}]
if {$reset_register eq "NULL"} {
  utl::error FLW 972 "The partitions' reset register pair_reset was not found."
}

# Walk back from a partition's pin to the register, counting inversions
proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set inversions 0
set net [[[$block findInst u_pair_0] findITerm core_reset] getNet]
for {set depth 0} {$depth < 64} {incr depth} {
  set driver [reset_driver $net]
  if {$driver eq ""} {
    utl::error FLW 973 "u_pair_0/core_reset has no driver."
  }
  set inst [$driver getInst]
  if {$inst eq $reset_register} break
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} {
    incr inversions
  } elseif {![regexp {^(BUF|HB)} $master]} {
    utl::error FLW 974 "u_pair_0/core_reset is driven through $master, not only buffers and inverters."
  }
  set net [[$inst findITerm A] getNet]
}
if {$depth == 64} {
  utl::error FLW 975 "No way back from u_pair_0/core_reset to pair_reset."
}
set output_pin [[$driver getMTerm] getName]
set register_net [[$reset_register findITerm $output_pin] getNet]

# Take the partitions' pins off the old net, and remove the buffers and
# inverters that are then left without loads
set old_nets {}
for {set pair 0} {$pair < 8} {incr pair} {
  set pin [[$block findInst u_pair_$pair] findITerm core_reset]
  lappend old_nets [[$pin getNet] getName]
  $pin disconnect
}
set removed 0
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || $net eq $register_net} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [reset_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    lappend old_nets [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# Build the tree: the first cell restores the polarity, the rest buffer
set ::reset_tree_cells {}
proc reset_cell {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_fixed $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend ::reset_tree_cells $inst
  return $net
}
lassign [$reset_register getLocation] register_x register_y
set register_x [expr {double($register_x) / $dbu}]
set register_y [expr {double($register_y) / $dbu}]
set first_master [expr {$inversions % 2 ? "INVx8_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
set root [reset_cell partition_reset_root $first_master $register_x $register_y $register_net]
set down_0 [reset_cell partition_reset_east_0 BUFx24_ASAP7_75t_SL $east_x [expr {($register_y + $strip_y) / 2}] $root]
set down_1 [reset_cell partition_reset_east_1 BUFx24_ASAP7_75t_SL $east_x $strip_y $down_0]
set west_0 [reset_cell partition_reset_south_0 BUFx24_ASAP7_75t_SL [expr {($centre_x + $east_x) / 2}] $strip_y $down_1]
set centre_net [reset_cell partition_reset_centre BUFx24_ASAP7_75t_SL $centre_x $strip_y $west_0]
# The north row's inner taps hang on a centre buffer of their own. With all
# six loads of the centre on one buffer (33.5 fF), it took 86 ps, and the
# shift path from pair_reset on shift_clk0 into u_pair_1 on shift_clk1, whose
# last 133 um run from the south strip over the south row to the pin,
# missed setup by 3.8 ps (obu_top-40).
set north_net [reset_cell partition_reset_centre_north BUFx24_ASAP7_75t_SL $centre_x $strip_y $west_0]
set outer_buffers {}
foreach side {0 1} {
  set inner_x [lindex $pin_x [expr {1 + $side}]]
  lappend outer_buffers [reset_cell partition_reset_half_$side BUFx24_ASAP7_75t_SL $inner_x $strip_y $centre_net]
}
for {set pair 0} {$pair < 8} {incr pair} {
  set pin [[$block findInst u_pair_$pair] findITerm core_reset]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column [expr {$pair % 4}]
  if {($column == 1 || $column == 2) && $pair < 4} {
    set source $north_net
  } elseif {$column == 1 || $column == 2} {
    set source $centre_net
  } else {
    set source [lindex $outer_buffers [expr {$column / 3}]]
  }
  set tap [reset_cell partition_reset_tap_$pair BUFx12f_ASAP7_75t_SL $x $strip_y $source]
  $pin connect $tap
}
# Keep the tree from repair once it is wired, and route its nets on M6 and
# M7 with the clock trunk's rule (the router's clock layers, and the double
# width and spacing that the clock tree's finish gives every clock net that
# reaches no register). On M2 the 133 um from a tap in the south strip to a
# north-row partition's pin took 22 ps and reached the pin at a 70 ps slew,
# and the shift path from pair_reset on shift_clk0 into u_pair_1 on
# shift_clk1 missed by 3.8 ps (obu_top-40).
foreach inst $::reset_tree_cells {
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 1
  $net setSigType CLOCK
}
global_connect
puts "Reset: $removed cells of the old net removed, $inversions inversions kept, eight partitions on the new tree"
