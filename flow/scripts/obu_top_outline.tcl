# obu_top outline

# The eight partitions stand in a two-by-four array, all in R0, with plain
# channels between them. The east strip beside the array holds the packer,
# register file, BIST controller and row join, the west strip the register
# port front end, and the south strip the clock entry, shift phase
# generator, reset synchronizers and test pins. Each strip is sized for its
# own cells at the strip density below; flops count at their scan twin's size.
# A north strip above the array's top channel holds the links' port buffers
# under their pins, and the delay cells that hold repair puts on the links.
set channel 10.8
set strip_utilization 0.50
set row_height 0.270
set site_width 0.054
set die_margin 2.16
set south_least 10.8
set west_least 10.8
set north_height 5.4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the top's own cells by strip
set area [dict create east 0.0 west 0.0 south 0.0]
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set partition $master
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match "u_reg_port/*" $name]} {
    set strip west
  } elseif {[regexp {^(u_phase|u_core_reset|u_reg_reset|u_core_clock_mux|u_reg_clock_mux)/} $name]} {
    set strip south
  } else {
    set strip east
  }
  dict set area $strip [expr {[dict get $area $strip] + [master_area $master $dbu]}]
}
if {$partition eq ""} {
  utl::error FLW 931 "No partition found."
}

# Array of partitions
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set array_width [expr {4 * $partition_width + 3 * $channel}]
set array_height [expr {2 * $partition_height + $channel}]

# Strips: east and west span the array's height, south the whole width.
# The west and south strips are never narrower than a channel.
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
set east_width [snap [expr {[dict get $area east] / $strip_utilization / $array_height}] $site_width]

# Keep the east strip of release 1.0, which this derivation gave from its
# netlist. The clock gates took the enable multiplexers out of the top's
# logic, and the derivation would now give a strip 2.3 um narrower.
set frozen_east_width 31.860
if {abs($east_width - $frozen_east_width) > 0.001} {
  puts [format "Outline: this netlist would give an east strip of %.3f um; the frozen %.3f um is kept" \
    $east_width $frozen_east_width]
}
set east_width $frozen_east_width
set west_width [snap [expr {max($west_least, [dict get $area west] / $strip_utilization / $array_height)}] $site_width]
set core_width [snap [expr {$west_width + $array_width + $east_width + 2 * $channel}] $site_width]
set south_height [snap [expr {max($south_least, [dict get $area south] / $strip_utilization / $core_width)}] $row_height]
set core_height [snap [expr {$south_height + $channel + $array_height + $channel + $north_height}] $row_height]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $die_margin $die_margin \
  [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# Save the plan for the later steps
set array_x [expr {$die_margin + $west_width + $channel}]
set array_y [expr {$die_margin + $south_height + $channel}]
set plan [open $::env(OBJECTS_DIR)/obu_top_plan.tcl w]
puts $plan "set channel $channel"
puts $plan "set array_x [format %.3f $array_x]"
puts $plan "set array_y [format %.3f $array_y]"
puts $plan "set partition_width $partition_width"
puts $plan "set partition_height $partition_height"
puts $plan "set west_width $west_width"
puts $plan "set east_width $east_width"
puts $plan "set south_height $south_height"
puts $plan "set north_height $north_height"
close $plan

dict for {strip value} $area {
  puts [format "Outline: %s strip %.1f um2 of cells" $strip $value]
}
puts [format "Outline: partitions %.3f x %.3f um, array %.3f x %.3f um at %.3f %.3f" \
  $partition_width $partition_height $array_width $array_height $array_x $array_y]
puts [format "Outline: west %.3f um, east %.3f um, south %.3f um, north %.3f um, die %s" \
  $west_width $east_width $south_height $north_height $::env(DIE_AREA)]
