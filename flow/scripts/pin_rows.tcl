# Pin rows

# Spread pins evenly over a segment of an edge, on the tracks of one layer,
# or of two layers in turn where one has too few tracks
proc place_pin_row {names edge from to layers} {
  set pitches {M4 0.048 M5 0.048 M6 0.064}
  set offsets {M4 0.012 M5 0.012 M6 0.016}
  set widths {M4 0.024 M5 0.024 M6 0.032}
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set layer_count [llength $layers]
  foreach layer $layers {
    if {$step * $layer_count < 2 * [dict get $pitches $layer]} {
      utl::error FLW 911 "$count pins do not fit on the $edge edge from $from to $to."
    }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x2 [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
  set die_y2 [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % $layer_count}]]
    set pitch [dict get $pitches $layer]
    set offset [dict get $offsets $layer]
    set width [dict get $widths $layer]
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_y2]; set size [list $width 0.5] }
      south { set location [list $along 0.0]; set size [list $width 0.5] }
      west  { set location [list 0.0 $along]; set size [list 0.5 $width] }
      east  { set location [list $die_x2 $along]; set size [list 0.5 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

# Every pin of the block is placed
proc check_pins_placed {} {
  set block [ord::get_db_block]
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      puts "Pins: [$bterm getName] is not placed"
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    utl::error FLW 912 "$unplaced pins are not placed."
  }
  puts "Pins: [llength [$block getBTerms]] placed"
}
