# Top clock entry placement

# Stand each clock port's buffer at its pin, fixed there. Left movable, the
# core_clk buffer was legalized 100 um east of its corner among the south
# strip's scan buffers (obu_top-12), and the tree ran out and back to it.
#
# The core clock mux feeds only the top's own registers, which lie almost
# all in the east strip, 700 um from the entry. Beside the entry, the mux
# left a 700 um trunk of its own behind it, which the tree builder then
# matched on the partitions' branches by padding them: partition clock pins
# 465 to 501 ps and top registers about 700 ps after the pin (obu_top-12).
# The mux therefore stands at the centre of the registers that it clocks,
# and one trunk from the entry serves the partitions and the mux alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]

proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}

# Put an instance on the nearest free site at or east of a point, clear of
# the fixed taps and endcaps, and fix it there
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  # the row nearest the point, and the site at or west of it
  set best ""
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs([lindex $origin 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "No row under [$inst getName] at $x $y."
  }
  set row [lindex $best 1]
  set origin [$row getOrigin]
  set site_width [$row getSpacing]
  set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_width) * $site_width}]
  set y [lindex $origin 1]
  set width [[$inst getMaster] getWidth]
  set fixed {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach span $fixed {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} break
    incr x $site_width
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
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
  lassign [place_fixed $buffer $x $y] bx by
  puts [format "Clock: %s port buffer fixed at %.1f %.1f" $port $bx $by]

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

  # Make the mux SLVT, as the partition's is. The top's registers, about
  # 50 ps later on the clock than the partitions', set the reference of the
  # links' input budget, and at 1.000 ns the links missed by up to 12 ps
  # (obu_top-32).
  set mux_master [[$mux getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $mux_master {_ASAP7_75t_SL} slvt_master]} {
    $mux swapMaster [[ord::get_db] findMaster $slvt_master]
    puts "Clock: core clock mux [$mux getName] from $mux_master to $slvt_master"
  }

  # Centre of the registers behind the mux, found through its net's loads
  # and the placed flops of the top
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_reg_port/* $name] || [string match u_phase/* $name] || [string match spare_* $name]} continue
    set location [$inst getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 965 "No register of the core clock found at the top."
  }
  lassign [place_fixed $mux [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] mx my
  puts [format "Clock: core clock mux %s fixed at %.1f %.1f, the centre of %d registers" [$mux getName] $mx $my $count]
}

# Core clock trunk, built by hand. The tree builder ran the partitions'
# branches and the mux's 700 um on weak buffers with detours, and padded
# them to match: partition clock pins 473 to 525 ps and top registers 762 ps
# after the pin (obu_top-13, mux in the east strip). Here strong buffers in
# the south strip carry the clock to the centre of the array, which splits
# it H-wise to a tap under each column's pins, one tap a partition, and a
# branch of its own runs east and up the east strip to the mux. The tree
# builder then builds only the trees behind the muxes and the phase gates.
source $::env(OBJECTS_DIR)/obu_top_plan.tcl
proc trunk_cell {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [place_fixed $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
  puts [format "Clock: trunk cell %s (%s) at %.1f %.1f" $name $master_name $px $py]
  return $net
}

set core_buffer [[[$block findBTerm core_clk] getNet] getITerms]
set core_root [[[lindex $core_buffer 0] getInst] findITerm Y]
set root_net [$core_root getNet]
$root_net setSigType CLOCK
set strip_y [expr {([$core yMin] + round(5.4 * $dbu)) / double($dbu)}]
set east_x [expr {double([lindex [$mux getLocation] 0]) / $dbu}]

# the columns' clock pins, west to east
set pin_x {}
for {set column 0} {$column < 4} {incr column} {
  set box [[[$block findInst u_pair_$column] findITerm core_clk] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set trunk_0 [trunk_cell core_clk_trunk_0 BUFx24_ASAP7_75t_SL [expr {$centre_x / 2}] $strip_y $root_net]
set centre [trunk_cell core_clk_trunk_centre BUFx24_ASAP7_75t_SL $centre_x $strip_y $trunk_0]
set halves {}
foreach side {0 1} {
  set x [expr {([lindex $pin_x [expr {2 * $side}]] + [lindex $pin_x [expr {2 * $side + 1}]]) / 2}]
  lappend halves [trunk_cell core_clk_trunk_half_$side BUFx24_ASAP7_75t_SL $x $strip_y $centre]
}

# One tap a partition, under its core_clk pin, of two cells. With one cell
# the partitions' registers came 100 ps before the top's (obu_top-19); the
# second brings them 20 to 30 ps nearer and still early enough for the
# links' hold, which has no padding.
for {set pair 0} {$pair < 8} {incr pair} {
  set pin [[$block findInst u_pair_$pair] findITerm core_clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column [expr {$pair % 4}]
  set tap [lindex $halves [expr {$column / 2}]]
  foreach stage {a b} {
    set tap [trunk_cell core_clk_tap_${pair}_$stage BUFx12f_ASAP7_75t_SL $x $strip_y $tap]
  }
  $pin disconnect
  $pin connect $tap
}

# the mux's branch
set east_0 [trunk_cell core_clk_trunk_east_0 BUFx24_ASAP7_75t_SL [expr {($centre_x + $east_x) / 2}] $strip_y $centre]
set east_1 [trunk_cell core_clk_trunk_east_1 BUFx24_ASAP7_75t_SL $east_x $strip_y $east_0]
set east_2 [trunk_cell core_clk_trunk_east_2 BUFx24_ASAP7_75t_SL $east_x \
  [expr {($strip_y + double([lindex [$mux getLocation] 1]) / $dbu) / 2}] $east_1]
# the mux gate may take the clock on more than one input
set mux_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] eq $mux} {
    lappend mux_inputs $iterm
  }
}
if {[llength $mux_inputs] == 0} {
  utl::error FLW 967 "The core clock mux is not on the core_clk port buffer's net."
}
foreach iterm $mux_inputs {
  $iterm disconnect
  $iterm connect $east_2
}
set leftover [llength [$root_net getITerms]]
if {$leftover != 2} {
  utl::error FLW 968 "The core_clk port buffer's net should reach the buffer and the first trunk cell, not\
    [lmap iterm [$root_net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]."
}
global_connect

# A few registers behind each mux lie far from the rest, such as the core
# reset synchronizer and pipeline in the south strip, and stretched the
# core tree across the die: eight levels and 255 ps behind the mux for
# registers that sit in one strip (obu_top-14). They move beside their mux.
proc gather_registers {mux limit {keep {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux getLocation] mux_x mux_y
  set moved 0
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $keep $inst] >= 0} continue
    lassign [$inst getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) <= $limit * $dbu} continue
    $inst setLocation [expr {$mux_x - round(2.0 * $dbu)}] [expr {$mux_y + ($moved % 8 - 4) * round(0.27 * $dbu)}]
    puts [format "Clock: %s moved from %.1f %.1f beside %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$mux getName]]
    incr moved
  }
  return $moved
}
gather_registers $mux 300

# the partitions' reset tree, from the gathered pipeline
source [file join [file dirname [info script]] obu_top_reset_tree.tcl]

# The register port's clock mux stands at the centre of its registers, which
# placement puts beside their core side in the east strip, and the few far
# ones move beside it. Beside the reg_clk pin with its registers, it put the
# register port's logic and registers 700 um apart, and the port paths
# crossed the die twice (obu_top-17).
proc register_centre {mux} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  list [expr {round($sum_x / max(1, $count))}] [expr {round($sum_y / max(1, $count))}]
}
set reg_root [[[[lindex [[[$block findBTerm reg_clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
$reg_root setSigType CLOCK
set reg_muxes {}
foreach iterm [$reg_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reg_muxes [$iterm getInst]
  }
}
foreach reg_mux [lsort -unique $reg_muxes] {
  lassign [place_fixed $reg_mux {*}[register_centre $reg_mux]] rx ry
  puts [format "Clock: register clock mux %s fixed at %.1f %.1f" [$reg_mux getName] $rx $ry]
  gather_registers $reg_mux 150
}

# Nets that the tree builder builds trees on: behind the core and register
# clock muxes, the test clock, and the four phase gates
proc driven_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 969 "[$inst getName]/$pin drives no net."
  }
  return [$net getName]
}
set tree_nets [list [driven_net $mux Y] [$reg_root getName]]
proc port_buffer {port} {
  set loads [[[ord::get_db_block] findBTerm $port] getNet]
  return [[lindex [$loads getITerms] 0] getInst]
}
foreach reg_mux [lsort -unique $reg_muxes] {
  lappend tree_nets [driven_net $reg_mux Y]
}
lappend tree_nets [driven_net [port_buffer test_clk] Y]
for {set k 0} {$k < 4} {incr k} {
  set gate [$block findInst "u_phase/u_gate_$k/u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 970 "Phase gate $k not found."
  }
  lappend tree_nets [driven_net $gate GCLK]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "Clock: trees on [llength $tree_nets] nets: $tree_nets"
