# IR drop map from a voltage file

lassign $argv voltage_file rail_volts supply_volts limit_pct scale title png_file
if {$png_file eq ""} {
  puts "ir_map: FAIL, usage: ir_map.tcl VOLTAGE_CSV RAIL_VOLTS SUPPLY_VOLTS LIMIT_PCT SCALE TITLE PNG"
  exit 1
}
if {![file readable $voltage_file]} {
  puts "ir_map: FAIL, no voltage file at $voltage_file"
  exit 1
}

# Read each pin's place and drop, in percent of the supply at the scaled power
set file [open $voltage_file]
set header [split [gets $file] ,]
set columns [lmap name {"X location" "Y location" Voltage} {lsearch $header $name}]
if {-1 in $columns} {
  puts "ir_map: FAIL, $voltage_file has no X location, Y location and Voltage columns"
  exit 1
}
lassign $columns x_column y_column v_column
set points {}
set worst 0.0
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  set drop [expr {$scale * 100.0 * abs($rail_volts - [lindex $fields $v_column]) / $supply_volts}]
  lappend points [lindex $fields $x_column] [lindex $fields $y_column] $drop
  set worst [expr {max($worst, $drop)}]
}
close $file
if {[llength $points] == 0} {
  puts "ir_map: FAIL, no voltages in $voltage_file"
  exit 1
}

# Raster of at most 800 pixels a side, each pixel the worst drop on it
set xs [lmap {x y drop} $points {set x}]
set ys [lmap {x y drop} $points {set y}]
set x_min [tcl::mathfunc::min {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set span [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, [tcl::mathfunc::max {*}$ys] - $y_min)}]
set pixel [expr {max($span / 800.0, 0.05)}]
set width [expr {int(([tcl::mathfunc::max {*}$xs] - $x_min) / $pixel) + 1}]
set height [expr {int(([tcl::mathfunc::max {*}$ys] - $y_min) / $pixel) + 1}]
set radius [expr {max(1, int(ceil(0.6 / $pixel)))}]
array set raster {}
foreach {x y drop} $points {
  set column [expr {int(($x - $x_min) / $pixel)}]
  set row [expr {$height - 1 - int(($y - $y_min) / $pixel)}]
  for {set r [expr {max(0, $row - $radius)}]} {$r <= min($height - 1, $row + $radius)} {incr r} {
    for {set c [expr {max(0, $column - $radius)}]} {$c <= min($width - 1, $column + $radius)} {incr c} {
      if {![info exists raster($r,$c)] || $raster($r,$c) < $drop} {
        set raster($r,$c) $drop
      }
    }
  }
}

# Blue at no drop through green and yellow to red at the limit; magenta
# above it, dark grey where no pin lies
proc colour {drop limit} {
  set t [expr {$drop / $limit}]
  if {$t > 1.0} {
    return [binary format c3 {255 0 255}]
  }
  set stops {{0.0 0 0 255} {0.25 0 200 255} {0.5 0 200 0} {0.75 255 230 0} {1.0 255 0 0}}
  for {set i 1} {$i < [llength $stops]} {incr i} {
    lassign [lindex $stops [expr {$i - 1}]] t0 r0 g0 b0
    lassign [lindex $stops $i] t1 r1 g1 b1
    if {$t <= $t1} {
      set f [expr {($t - $t0) / ($t1 - $t0)}]
      return [binary format c3 [list [expr {int($r0 + $f * ($r1 - $r0))}] \
        [expr {int($g0 + $f * ($g1 - $g0))}] [expr {int($b0 + $f * ($b1 - $b0))}]]]
    }
  }
}

set limit [expr {$limit_pct * $scale}]
set empty [binary format c3 {40 40 40}]
set image ""
for {set r 0} {$r < $height} {incr r} {
  append image [binary format c 0]
  for {set c 0} {$c < $width} {incr c} {
    append image [expr {[info exists raster($r,$c)] ? [colour $raster($r,$c) $limit] : $empty}]
  }
}

# Scale bar along the bottom, from no drop to the limit
set bar_rows 16
for {set r 0} {$r < $bar_rows} {incr r} {
  append image [binary format c 0]
  for {set c 0} {$c < $width} {incr c} {
    append image [colour [expr {$limit * $c / double($width - 1)}] $limit]
  }
}

# PNG chunks
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set text [format "%s: worst drop %.3f%% of %s V at %s times the power; red at %.3f%%, magenta above" \
  $title $worst $supply_volts $scale $limit]
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width [expr {$height + $bar_rows}] 8 2 0 0 0]]
append png [chunk tEXt "Description\0$text"]
append png [chunk IDAT [zlib compress $image]]
append png [chunk IEND ""]
set file [open $png_file wb]
puts -nonewline $file $png
close $file
puts "ir_map: $png_file, $width x $height pixels of [format %.2f $pixel] um"
puts "ir_map: $text"
