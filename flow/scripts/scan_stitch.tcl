# Scan chain stitching

# Chains are stitched by location after global placement. SDFH has only QN,
# so each SI takes the QN of the flop before it and every flop inverts. In a
# partition each of the four chains is a band of the core, west to east. At
# the top, chain 4p+s leaves u_pair_p by scan_out[s] and runs on through a
# share of the top's own flops to scan_out[4p+s].
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# A partition's scan output drives the top's hop across the channel between
# the partition rows, where the top has no rows for a repair buffer: at
# BUFx2 the pin reached 349 ps of slew against 320 (obu_top-25)
set output_buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]

proc scan_name {object} {
  string map {\\ {}} [$object getName]
}

# Order flops along a serpentine of horizontal bands, upward or downward
proc serpentine {flops pitch upward} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int($y / $pitch)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Split a list into count runs whose lengths differ by at most one
proc split_even {items count} {
  set total [llength $items]
  set runs {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# Remove a net that nothing reads, with the ties and buffers that drove only it
proc remove_unread {net} {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Add a buffer at a place, from one net to another
proc add_buffer {block master name from to x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect this level's scan flops with their places. Spare flops are tied
# off and stay out of the chains.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [scan_name $inst]]} {
    incr spare_flops
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {scan_name $bterm}] {scan_in*}]]
puts "Scan: [llength $flops] scan flops for $chain_count chains, $spare_flops spare flops left out"
set pitch [expr {round(2.16 * $dbu)}]

# Partitions hold no synchronizer. At the top, each synchronizer's first
# stage is followed by its second, the one other flop of its module.
proc keep_synchronizers {order} {
  set names [lmap flop $order {scan_name [lindex $flop 0]}]
  set index 0
  while {$index < [llength $order]} {
    set name [lindex $names $index]
    if {[regexp {^(.*)/stage_1} $name -> prefix]} {
      set partner [lsearch -glob $names "$prefix/*"]
      if {$partner == $index} {
        set partner [lsearch -start [expr {$index + 1}] -glob $names "$prefix/*"]
      }
      if {$partner >= 0 && $partner != $index + 1} {
        set flop [lindex $order $partner]
        set order [lreplace $order $partner $partner]
        set names [lreplace $names $partner $partner]
        if {$partner < $index} {
          incr index -1
        }
        set order [linsert $order [expr {$index + 1}] $flop]
        set names [linsert $names [expr {$index + 1}] [scan_name [lindex $flop 0]]]
      }
    }
    incr index
  }
  return $order
}

if {$chain_count == 4} {
  # Partition: four bands west to east, each run up its west half and down
  # its east half, so that it starts and ends at the south edge by the pins
  set chains {}
  foreach band [split_even [lsort -integer -index 1 $flops] 4] {
    lassign [split_even $band 2] west east
    lappend chains [concat [serpentine $west $pitch 1] [serpentine $east $pitch 0]]
  }
} else {
  # Top: the west strip down to the south strip, along it eastward, then up
  # the east strip, cut into equal shares. Chains from the western columns
  # take the western shares.
  set x1 1e12
  set y1 1e12
  set x2 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
  }
  set west {}
  set south {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$x > $x2} {
      lappend east $flop
    } elseif {$x < $x1 && $y > $y1} {
      lappend west $flop
    } else {
      lappend south $flop
    }
  }
  set order [concat [lreverse [lsort -integer -index 2 $west]] \
    [lsort -integer -index 1 $south] [serpentine $east $pitch 1]]
  set order [keep_synchronizers $order]
  set shares [split_even $order 32]

  # End no share on a synchronizer's first stage: hand it to the next share,
  # where its second stage follows it
  for {set i 0} {$i < 31} {incr i} {
    set share [lindex $shares $i]
    if {[string match */stage_1* [scan_name [lindex $share end 0]]]} {
      lset shares [expr {$i + 1}] [linsert [lindex $shares [expr {$i + 1}]] 0 [lindex $share end]]
      lset shares $i [lrange $share 0 end-1]
    }
  }
  # End no share on a register of the register port's clock domain either.
  # A chain's last register drives its scan_out pin directly, which func and
  # bist time against core_clk, so that would be an unlisted crossing.
  set reg_clock_nets {}
  foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend reg_clock_nets [[$out getNet] getName]
      }
    }
  }
  proc on_register_clock {flop nets} {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    expr {$net ne "NULL" && [$net getName] in $nets}
  }
  for {set i 0} {$i < 32} {incr i} {
    set share [lindex $shares $i]
    set moved 0
    while {[on_register_clock [lindex $share end] $reg_clock_nets] && $moved < [llength $share]} {
      if {$i < 31} {
        lset shares [expr {$i + 1}] [linsert [lindex $shares [expr {$i + 1}]] 0 [lindex $share end]]
        set share [lrange $share 0 end-1]
      } else {
        set share [linsert [lrange $share 0 end-1] 0 [lindex $share end]]
      }
      incr moved
    }
    lset shares $i $share
  }

  set chains {}
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend chains {}
  }
  set share_index 0
  for {set column 0} {$column < 4} {incr column} {
    foreach pair [list $column [expr {$column + 4}]] {
      for {set segment 0} {$segment < 4} {incr segment} {
        lset chains [expr {4 * $pair + $segment}] [lindex $shares $share_index]
        incr share_index
      }
    }
  }
}

# Stitch each chain: SI from the QN before it, the first from the chain's
# input, and the last QN through a buffer to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0 0]
  set last [lindex $members end 0]

  if {$chain_count == 4} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $input_net
    }
    set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    set location [[lindex [$input_port getBPins] 0] getBBox]
    add_buffer $block $buffer_master "scan_in_buffer_$chain" $input_net $first_net \
      [$location xMin] [expr {[$location yMax] + 2 * $pitch}]
  } else {
    set pair [expr {$chain / 4}]
    set segment [expr {$chain % 4}]
    set pin [[$block findInst u_pair_$pair] findITerm "scan_out\[$segment\]"]
    set old_net [$pin getNet]
    if {$old_net ne "NULL"} {
      $old_net setDoNotTouch 0
      $pin disconnect
    }
    set first_net [odb::dbNet_create $block "u_pair_${pair}_scan_out_$segment"]
    $pin connect $first_net
  }
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $first_net

  set previous $first
  foreach member [lrange $members 1 end] {
    set flop [lindex $member 0]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  if {$old_net ne "NULL"} {
    set old_name [$old_net getName]
    $old_net setDoNotTouch 0
    $output_port disconnect
    remove_unread $old_net
    # The RTL's tie of scan_out may also hold a clock gate's test enable low.
    # Under the port's name, the written netlist would join it to the port.
    set kept [$block findNet $old_name]
    if {$kept ne "NULL"} {
      $kept rename "scan_out_tie_$chain"
    }
  }
  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $output_port connect $output_net
  lassign [lindex $members end] inst x y
  add_buffer $block $output_buffer_master "scan_out_buffer_$chain" [[$last findITerm QN] getNet] $output_net $x $y
  puts "Scan: chain $chain, [llength $members] flops from [scan_name $first] to [scan_name $last]"
}

# Join the new buffers to the supplies
global_connect
