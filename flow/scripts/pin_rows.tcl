# Pin rows

# Bands of an edge, per layer, that pins must keep out of: {low high} in um
set ::pin_keepouts {}

# Spread pins evenly over a segment of an edge, on the tracks of one layer,
# or of two layers in turn where one has too few tracks. A pin that falls in
# a keep-out band of its layer, or on a track taken already, moves to the
# nearest free track.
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
    set track [expr {round(($along - $offset) / $pitch)}]
    set bands {}
    if {[dict exists $::pin_keepouts $layer]} {
      set bands [dict get $::pin_keepouts $layer]
    }
    for {set shift 0} {$shift < 200} {incr shift} {
      set found ""
      foreach candidate [list [expr {$track + $shift}] [expr {$track - $shift}]] {
        set position [expr {$offset + $candidate * $pitch}]
        if {[info exists used($layer,$candidate)] || $position < $from || $position > $to} continue
        set clear 1
        foreach band $bands {
          if {$position > [lindex $band 0] && $position < [lindex $band 1]} {
            set clear 0
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      utl::error FLW 913 "No free $layer track for $name on the $edge edge."
    }
    set used($layer,$found) 1
    set along [expr {$offset + $found * $pitch}]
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
