# lane_pair outline

# Size the core for the placement density of the specification: standard
# cells and taps over the core less the macros. Every flop is counted at the
# size of its scan twin, which replaces it after the floorplan.
set target_utilization 0.52
set aspect 1.5
set row_height 0.270
set site_width 0.054
set tap_distance 25.0
set die_margin 1.08

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Add taps, two endcaps and one tap every tap distance on each row
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
set core_area [expr {$cell_area / $target_utilization + $macro_area}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_height * $aspect}]
set rows [expr {int($core_height / $row_height)}]
set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
set cell_area [expr {$cell_area + $taps * $tap_area}]

# Snap the core to whole rows and sites, taking the row count nearest the
# target utilization
set core_area [expr {$cell_area / $target_utilization + $macro_area}]
set ideal_rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set best ""
for {set rows [expr {$ideal_rows - 3}]} {$rows <= $ideal_rows + 3} {incr rows} {
  set height [expr {$rows * $row_height}]
  set width [expr {round($height * $aspect / $site_width) * $site_width}]
  set utilization [expr {$cell_area / ($width * $height - $macro_area)}]
  set miss [expr {abs($utilization - $target_utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $rows $width $height]
  }
}
lassign $best miss rows core_width core_height

# Keep the outline frozen with the RTL, which this derivation gave from the
# frozen netlist. A later netlist that would give another is only reported.
set frozen_width 155.520
set frozen_height 103.680
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  puts [format "Outline: this netlist would give a core of %.3f x %.3f um; the frozen %.3f x %.3f um is kept" \
    $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height
set rows [expr {round($core_height / $row_height)}]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $die_margin $die_margin \
  [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

puts [format "Outline: %d macros (%.1f um2), %d flops counted as scan flops, %.1f um2 of cells with %d taps" \
  $macro_count $macro_area $flop_count $cell_area $taps]
puts [format "Outline: core %.3f x %.3f um (%d rows), utilization %.2f%%, die %s" \
  $core_width $core_height $rows \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] $::env(DIE_AREA)]
