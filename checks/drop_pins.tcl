# Top supply grid for the drop at the partition pins

set script drop_pins
set out $::env(CHECK_OUT)
if {![string is double -strict $::env(CHECK_PARTITION_MW)]} {
  puts "$script: FAIL, no partition power: '$::env(CHECK_PARTITION_MW)'"
  exit 1
}
file mkdir $out

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {![file readable $::env(CHECK_DB)]} {
  puts "$script: FAIL, no layout at $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
foreach rc_script $::env(CHECK_RC_SCRIPTS) {
  source $rc_script
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$script: grid of $::env(CHECK_DB)"

# Sort the instances into partitions and the top's own cells
set partitions {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
if {[llength $partitions] == 0} {
  puts "$script: FAIL, no partition in $::env(CHECK_DB)"
  exit 1
}
puts "$script: [llength $partitions] partitions, [llength $cells] cells of the top, $unplaced unplaced"

# Give the top's cells their power
set cell_power $::env(CHECK_CELL_POWER)
if {$cell_power eq "none"} {
  # A floorplan's cells are not on the rails yet, and the solver refuses a
  # net with pins cut off from it. Their supply pins are taken off the nets
  # in this session only, so the grid carries the partitions alone.
  foreach inst $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
  }
  puts "$script: the top's cells are left out"
} elseif {$unplaced > 0} {
  puts "$script: FAIL, $unplaced cells are unplaced; judge a floorplan with its cells left out"
  exit 1
} elseif {$cell_power eq "liberty"} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "$script: the top's cells at their Liberty power with the default activity of $::env(CHECK_SDC)"
} else {
  if {![file readable $cell_power]} {
    puts "$script: FAIL, no power table at $cell_power"
    exit 1
  }
  set file [open $cell_power]
  set header [split [gets $file] "\t"]
  set name_column [lsearch $header instance]
  set watts_column [lsearch $header total_w]
  if {$name_column < 0 || $watts_column < 0} {
    puts "$script: FAIL, $cell_power has no instance and total_w columns"
    exit 1
  }
  set table [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $watts_column]]} {
      puts "$script: FAIL, unparsed line in $cell_power: $line"
      exit 1
    }
    dict set table [lindex $fields $name_column] [lindex $fields $watts_column]
  }
  close $file
  set missing 0
  set total 0.0
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $table $name]} {
      incr missing
      continue
    }
    set watts [dict get $table $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  if {$missing > 0} {
    puts "$script: FAIL, $missing cells of the top have no power in $cell_power"
    exit 1
  }
  puts [format "%s: the top's cells at %.3f mW from %s" $script [expr {$total * 1e3}] $cell_power]
}

# Draw each partition's power evenly along its pins for now. The judge
# replaces these currents with the partition's own map, at the same nodes.
set partition_watts [expr {$::env(CHECK_PARTITION_MW) / 1e3}]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
}
puts [format "%s: each partition at %.3f mW" $script $::env(CHECK_PARTITION_MW)]

# Write the partitions' places and supply pins, in the partition and in the top
set file [open $out/partitions.csv w]
puts $file "instance,master,orient,offset_x,offset_y,x1,y1,x2,y2"
foreach inst $partitions {
  set transform [$inst getTransform]
  lassign [$transform getOffset] offset_x offset_y
  set box [$inst getBBox]
  puts $file [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f" [$inst getName] [[$inst getMaster] getName] \
    [$transform getOrient] [expr {$offset_x / double($dbu)}] [expr {$offset_y / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
set file [open $out/pins.csv w]
puts $file "instance,net,layer,x1,y1,x2,y2,top_x1,top_y1,top_x2,top_y2"
foreach inst $partitions {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set local [$shape getBox]
        set line [list [$inst getName] [$mterm getName] [[$shape getTechLayer] getName]]
        foreach value [list [$local xMin] [$local yMin] [$local xMax] [$local yMax]] {
          lappend line [format %.4f [expr {$value / double($dbu)}]]
        }
        $transform apply $local
        foreach value [list [$local xMin] [$local yMin] [$local xMax] [$local yMax]] {
          lappend line [format %.4f [expr {$value / double($dbu)}]]
        }
        puts $file [join $line ,]
      }
    }
  }
}
close $file

# Write the database's own transform of one box in every orientation, which
# the judge's own transform must match
set file [open $out/orientations.csv w]
puts $file "orient,x1,y1,x2,y2"
foreach orient {R0 R90 R180 R270 MY MX MXR90 MYR90} {
  set transform [odb::dbTransform]
  $transform setOrient $orient
  $transform setOffset [odb::Point 1000 2000]
  set box [odb::Rect 10 20 110 60]
  $transform apply $box
  puts $file "$orient,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $file

# Feed each rail at its bumps, from the layout's own M9 straps
write_def $out/top.def
if {[catch {exec python3 $::env(CHECK_BUMP_SCRIPT) --csv $out $out/top.def} message]} {
  puts "$script: FAIL, no bump sources: $message"
  exit 1
}
foreach line [split $message "\n"] {
  puts "$script: $line"
}
file delete $out/top.def

# Solve each rail once, and write its network with the sources and sinks
set volts $::env(CHECK_VOLTS)
foreach {net nominal} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $nominal
  foreach name [list $net.psm.csv $net.sp] {
    file delete $out/$name
  }
  analyze_power_grid -net $net -vsrc $out/$net.bumps.csv -voltage_file $out/$net.psm.csv
  write_pg_spice -net $net -vsrc $out/$net.bumps.csv $out/$net.sp
  if {![file exists $out/$net.sp] || ![file exists $out/$net.psm.csv]} {
    puts "$script: FAIL, no network or voltages written for $net"
    exit 1
  }
  puts "$script: $net network in $out/$net.sp"
}
puts "$script: grid written"
