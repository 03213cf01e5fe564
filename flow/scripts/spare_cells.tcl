# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Name without the escapes of a hierarchical name
proc spare_plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Centre of a box, in database units
proc spare_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the mix
set mix {}
set group_width 0
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    utl::error FLW 980 "Spare mix entry $entry names no master of the kit or no count."
  }
  # Take flops of the scan flop's kind, which DONT_USE_CELLS keeps from the
  # resizer. Every other kind must be free to use, so that repair can size it.
  if {![string match SDFH* $name]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        utl::error FLW 981 "Spare master $name is barred by DONT_USE_CELLS ($pattern)."
      }
    }
  }
  if {![regexp {^([A-Z0-9]+?)x[0-9]} $name -> kind]} {
    set kind $name
  }
  lappend mix $master [string tolower $kind] $count
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
# Find the tie cell and its output
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 982 "No tie cell $::env(SPARE_TIE_CELL) in the kit."
}
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set group_width [expr {$group_width + [$tie_master getWidth]}]
set group_size [expr {1 + [tcl::mathop::+ {*}[lmap {master kind count} $mix {set count}]]}]

# Collect the level's own cells where global placement put them
set dense_patterns [expr {[info exists ::env(SPARE_DENSE)] ? $::env(SPARE_DENSE) : {}}]
set logic {}
set dense {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set name [spare_plain_name $inst]
  if {[string match spare_* $name]} {
    utl::error FLW 983 "The level holds spare cells already ($name)."
  }
  set centre [spare_centre [$inst getBBox]]
  lappend logic $centre
  foreach pattern $dense_patterns {
    if {[string match $pattern $name]} {
      lappend dense $centre
      break
    }
  }
}
puts "Spares: $level has [llength $logic] cells of its own, [llength $dense] of them in the dense regions"

# Merge abutting rows of one extent into rectangles
set row_height 0
set site_width 0
set extents {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  dict set row_orients [$box yMin] [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
set row_area {}
dict for {extent spans} $extents {
  lassign $extent x1 x2
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] y1 y2
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] == $y2} {
      set y2 [lindex $span 1]
    } else {
      lappend row_area [list $x1 $y1 $x2 $y2]
      lassign $span y1 y2
    }
  }
  lappend row_area [list $x1 $y1 $x2 $y2]
}
# Keep the rectangles wide enough for a group. The narrow channels between
# the partition's SRAMs are left to the hold buffers of the SRAM pins.
set row_span [expr {round(4.32 * $dbu)}]
set group_rows [expr {int(ceil(double($group_width) / $row_span))}]
set rectangles {}
foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $row_area]] {
  if {[lindex $rectangle 2] - [lindex $rectangle 0] >= $row_span} {
    lappend rectangles $rectangle
  }
}
# Collect the hard blockages
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "Spares: [llength $rectangles] rectangles of rows at least [expr {double($row_span) / $dbu}] um wide"

# Move each cell that global placement left outside the rows (over a
# partition or a macro) to the nearest point of a rectangle, as detailed
# placement will
proc spare_into_rows {cell rectangles row_area} {
  lassign $cell cx cy
  foreach rectangle $row_area {
    lassign $rectangle x1 y1 x2 y2
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
      return $cell
    }
  }
  set best ""
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set x [expr {min(max($cx, $x1), $x2)}]
    set y [expr {min(max($cy, $y1), $y2)}]
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lrange $best 1 2
}
set moved 0
foreach list_name {logic dense} {
  set cells {}
  foreach cell [set $list_name] {
    set inside [spare_into_rows $cell $rectangles $row_area]
    if {$inside ne $cell} {
      incr moved
    }
    lappend cells $inside
  }
  set $list_name $cells
}
puts "Spares: $moved cells outside the rows taken to the nearest row"

# Count cells in a tile
proc spare_count_near {cells x y half_x half_y} {
  set count 0
  foreach cell $cells {
    lassign $cell cx cy
    if {abs($cx - $x) <= $half_x && abs($cy - $y) <= $half_y} {
      incr count
    }
  }
  return $count
}

# Test a point against the blockages
proc spare_blocked {x y blockages} {
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Fit a lattice of about one pitch to a rectangle, each point with the half
# sizes of its tile
proc spare_lattice {rectangle pitch} {
  lassign $rectangle x1 y1 x2 y2
  set columns [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  set rows [expr {max(1, round(double($y2 - $y1) / $pitch))}]
  set step_x [expr {double($x2 - $x1) / $columns}]
  set step_y [expr {double($y2 - $y1) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($x1 + ($i + 0.5) * $step_x)}] [expr {round($y1 + ($j + 0.5) * $step_y)}] \
        [expr {$step_x / 2}] [expr {$step_y / 2}]]
    }
  }
  return $points
}

# Measure the distance to the nearest point
proc spare_nearest {points x y} {
  set best 1e18
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Place groups at the pitch. Tiles without logic get one too, because
# repair buffers arrive there later.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set points {}
foreach rectangle $rectangles {
  foreach point [spare_lattice $rectangle $pitch] {
    lassign $point x y half_x half_y
    if {[spare_blocked $x $y $hard_blockages]} continue
    lappend points [list $x $y $rectangle]
  }
}

# Add groups at half the pitch in the dense regions. A tile with fewer than
# eight of their cells holds only strays and gets none.
set dense_minimum 8
set dense_points 0
foreach rectangle $rectangles {
  foreach point [spare_lattice $rectangle [expr {$pitch / 2}]] {
    lassign $point x y half_x half_y
    if {[spare_blocked $x $y $hard_blockages]} continue
    if {[spare_count_near $dense $x $y $half_x $half_y] < $dense_minimum} continue
    if {[spare_nearest $points $x $y] < $pitch / 4} continue
    lappend points [list $x $y $rectangle]
    incr dense_points
  }
}

# Find the cell farthest from its nearest point
proc spare_farthest {cells points} {
  set worst 0.0
  set worst_cell {}
  foreach cell $cells {
    set distance [spare_nearest $points {*}$cell]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $cell
    }
  }
  list $worst $worst_cell
}

# Add a group beside the farthest cell until every cell has one within
# SPARE_REACH, where the level sets it
set reach_points 0
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  while {1} {
    lassign [spare_farthest $logic $points] worst cell
    if {$worst <= $reach} break
    if {$reach_points >= 50} {
      utl::error FLW 984 [format "Spare groups leave a cell %.1f um from the nearest after 50 extra groups." \
        [expr {$worst / $dbu}]]
    }
    lassign $cell cx cy
    set best ""
    foreach rectangle $rectangles {
      lassign $rectangle x1 y1 x2 y2
      set x [expr {min(max($cx, $x1 + $row_span / 2), $x2 - $row_span / 2)}]
      set y [expr {min(max($cy, $y1 + $row_height), $y2 - $row_height)}]
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $rectangle]
      }
    }
    lappend points [lrange $best 1 end]
    incr reach_points
  }
}

# Check the share before anything is made
set usable [expr {[llength $points] * ($group_size - 1)}]
set share [expr {100.0 * $usable / max(1, [llength $logic])}]
if {$share < $::env(SPARE_MIN_PCT)} {
  utl::error FLW 985 [format "%d spare groups give %d spares, %.2f%% of %d cells, under %s%%: lower SPARE_PITCH." \
    [llength $points] $usable $share [llength $logic] $::env(SPARE_MIN_PCT)]
}

# Make the groups in rows of the core, south to north
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set group 0
set created {}
foreach point $points {
  lassign $point x y rectangle
  lassign $rectangle x1 y1 x2 y2
  # Tie every input of the group to its tie cell
  set prefix [format spare_g%03d $group]
  set net [odb::dbNet_create $block ${prefix}_lo]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm $tie_pin] connect $net
  set cells [list $tie]
  foreach {master kind count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $inst
      dict incr created $kind
    }
  }
  dict incr created tie

  # Pack the cells in a few rows around the point, for detailed placement to legalize
  set left [expr {$x - $row_span / 2}]
  set left [expr {min(max($left, $x1), $x2 - $row_span)}]
  set left [expr {$x1 + ($left - $x1) / $site_width * $site_width}]
  set bottom [expr {$y - $group_rows * $row_height / 2}]
  set bottom [expr {min(max($bottom, $y1), $y2 - $group_rows * $row_height)}]
  set bottom [expr {$y1 + ($bottom - $y1) / $row_height * $row_height}]
  set cx $left
  set cy $bottom
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cx + $width > $left + $row_span} {
      set cx $left
      incr cy $row_height
    }
    $inst setOrient [expr {[dict exists $row_orients $cy] ? [dict get $row_orients $cy] : "R0"}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx $width
  }

  # Keep the resizer off the tie net and the gates. The flops stay free,
  # because the tree builder stops on a dont_touch flop.
  $net setDoNotTouch 1
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}

# Join the supplies
global_connect

# Report the groups
set made [tcl::mathop::+ {*}[dict values $created]]
lassign [spare_farthest $logic $points] worst
puts "Spares: $group groups of $group_size cells, [expr {$group - $dense_points - $reach_points}] at the pitch of\
  $::env(SPARE_PITCH) um, $dense_points at half of it in the dense regions, $reach_points added for reach"
puts "Spares: [join [lmap kind [lsort [dict keys $created]] {format "%s %d" $kind [dict get $created $kind]}] {, }]"
puts [format "Spares: %d cells, %d gates and flops, %.2f%% of the level's %d cells (at least %s%%)" \
  $made $usable $share [llength $logic] $::env(SPARE_MIN_PCT)]
puts [format "Spares: every cell within %.1f um of a group" [expr {$worst / $dbu}]]
