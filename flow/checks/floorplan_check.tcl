# Floorplan and scan check

# Holds a saved layout and the flow's settings to the floorplan and scan
# targets of the specification. Run it in the router with the flow's
# environment, on the floorplan's database (CHECK_STAGE=floorplan), where
# utilization is set, and on the placed one (CHECK_STAGE=place).
set design $::env(DESIGN_NAME)
set failures 0
set checked 0

proc result {name ok text} {
  upvar failures failures checked checked
  incr checked
  if {$ok} {
    puts "check $name: pass, $text"
  } else {
    puts "check $name: FAIL, $text"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Standard cells and taps, and macros, by area in um2. Spare cells are
# summed apart, as count and area.
proc areas {block} {
  set cells 0.0
  set macros 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match spare_* [plain_name $inst]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros $spares $spare_area
}

# Targets from the specification's limits
set limits [open signoff/$design.limits.toml]
set top_layer ""
set supply_layer ""
foreach line [split [read $limits] \n] {
  regexp {^top_layer = "(\w+)"} $line -> top_layer
  regexp {^top_supply_layer = "(\w+)"} $line -> supply_layer
}
close $limits
if {$top_layer eq "" || $supply_layer eq ""} {
  puts "check limits: FAIL, no routing layers in signoff/$design.limits.toml"
  exit 1
}

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "Checking $design at $stage: $::env(CHECK_DB)"

# Utilization: cells and taps over the core less the macros, and the
# sign-off command's figure, which counts the macros too. Spare cells are
# left out, so that the figure stays that of the logic.
lassign [areas $block] cells macros spares spare_area
set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
set overall [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "figure spares: %d spare cells left out of the utilization, %.1f um2, %.2f%% of the core less the macros" \
  $spares $spare_area [expr {100.0 * $spare_area / ($core_area - $macros)}]]
if {$design eq "lane_pair" && $stage eq "floorplan"} {
  # The outline is frozen at 52% of release 1.0's netlist. Clock gating took
  # the enable multiplexers out, so release 1.1 fills less of it.
  result utilization [expr {$utilization <= 52.5}] \
    [format "%.2f%% of the core less the macros (at most 52.5%%), utilisation_pct %.1f%%" $utilization $overall]
} else {
  puts [format "figure utilization: %.2f%% of the core less the macros, utilisation_pct %.1f%%" \
    $utilization $overall]
}

# Outline: 1:1.5 with the long side east-west
set ratio [expr {double([$core dx]) / [$core dy]}]
if {$design eq "lane_pair"} {
  result outline [expr {abs($ratio - 1.5) <= 0.01}] \
    [format "core %.3f x %.3f um, width over height %.3f (1.5 +- 0.01)" [um [$core dx]] [um [$core dy]] $ratio]
}

# Routing layers: the flow's settings and every pin against the limits
set max_layer $::env(MAX_ROUTING_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result routing_layers [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}] \
  "MAX_ROUTING_LAYER $max_layer, top layer $top_layer"
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [plain_name $bterm]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
if {$stage ne "floorplan" || [llength $supply_pins] > 0} {
  set supply_pins [lsort -unique $supply_pins]
  result supply_pins [expr {$supply_pins eq [list $supply_layer]}] \
    "supply pins on [join $supply_pins {, }] (on $supply_layer)"
}

# Pin sides
proc pin_side {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  list $best $x $y
}
if {$design eq "lane_pair"} {
  set sides {sym_* north cmd_in_* east rsp_out_* east cmd_out_* west rsp_in_* west * south}
} else {
  set sides {sym_* north out_* east reg_* west * south}
}
set wrong {}
set link_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain_name $bterm]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  lassign [pin_side $bterm $die] actual x y
  if {$actual ne $side} {
    lappend wrong "$name ($actual)"
  }
  if {[regexp {^sym_\w+\[(\d+)\]$} $name -> bit]} {
    set lane [expr {[string match sym_data* $name] ? $bit / 32 : $bit}]
    dict lappend link_x $lane $x
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side [lrange $wrong 0 4]"

# Links in lane order, west to east
set previous -1
set ordered 1
foreach lane [lsort -integer [dict keys $link_x]] {
  set xs [lsort -integer [dict get $link_x $lane]]
  if {[lindex $xs 0] <= $previous} {
    set ordered 0
  }
  set previous [lindex $xs end]
}
result link_order $ordered "links of [dict size $link_x] lanes in lane order, west to east"

# Macros or partitions: place, orientation and row
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend placed [list [um [$box xMin]] [plain_name $inst] [$inst getOrient] [um [$box yMin]] \
    [$inst getPlacementStatus] $box]
}
set placed [lsort -real -index 0 $placed]
if {$design eq "lane_pair"} {
  set expected {
    u_lane_0/u_cdf_lo MY u_lane_0/u_cdf_hi R0 u_lane_0/u_tile_lo MY u_lane_0/u_tile_hi R0
    u_lane_1/u_tile_lo MY u_lane_1/u_tile_hi R0 u_lane_1/u_cdf_lo MY u_lane_1/u_cdf_hi R0
  }
  set faults {}
  foreach macro $placed {bank orient} $expected {
    lassign $macro x name actual y status
    if {![string match "*$bank/*" $name] || $actual ne $orient} {
      lappend faults "$name $actual at $x (expected $bank $orient)"
    }
    if {$y < [um [$core yMin]] || $y - [um [$core yMin]] >= 0.048} {
      lappend faults "$name at y $y, off the south row"
    }
    if {$status ni {FIRM LOCKED COVER}} {
      lappend faults "$name is $status"
    }
  }
  result macros [expr {[llength $placed] == 8 && [llength $faults] == 0}] \
    "[llength $placed] macros, in facing pairs along the south edge [lrange $faults 0 3]"
} else {
  set faults {}
  set channels {}
  foreach macro $placed {
    lassign $macro x name orient y status
    if {$orient ne "R0"} {
      lappend faults "$name $orient"
    }
  }
  for {set pair 0} {$pair < 8} {incr pair} {
    set inst [$block findInst u_pair_$pair]
    if {$inst eq "NULL"} {
      lappend faults "u_pair_$pair missing"
      continue
    }
    set bbox($pair) [$inst getBBox]
  }
  if {[llength $faults] == 0} {
    for {set pair 0} {$pair < 8} {incr pair} {
      set column [expr {$pair % 4}]
      if {$column < 3} {
        lappend channels [um [expr {[$bbox([expr {$pair + 1}]) xMin] - [$bbox($pair) xMax]}]]
        if {[$bbox([expr {$pair + 1}]) yMin] != [$bbox($pair) yMin]} {
          lappend faults "u_pair_$pair and its east neighbour are not in one row"
        }
      }
      if {$pair < 4} {
        lappend channels [um [expr {[$bbox($pair) yMin] - [$bbox([expr {$pair + 4}]) yMax]}]]
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$channels 0]
  set narrowest [tcl::mathfunc::min {*}$channels 1e9]
  result partitions [expr {[llength $faults] == 0 && $widest <= 12.0 && $narrowest > 0}] \
    [format "8 partitions in R0, rows in order, channels %.2f to %.2f um (at most 12) %s" \
      $narrowest $widest [lrange $faults 0 3]]
}

# Keep-outs: no row and no placed cell within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach macro $placed {
  set box [lindex $macro 5]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend intruders [plain_name $inst]
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] rows or cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro [lrange $intruders 0 4]"

# Scan: every flop a scan flop on scan_en. Before stitching each SI takes
# its own flop's QN; once stitched, the chains are counted and balanced.
# What drives a net, through buffers and inverters: a port name, an
# instance, or nothing
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name $bterm]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list inst $driver $pin]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Length and input pin of a partition's segment, from the partition's
# chain definition (PARTITION_CHAINS)
proc partition_segment {inst pin} {
  global segments
  if {![info exists segments]} {
    set segments {}
    if {[info exists ::env(PARTITION_CHAINS)] && [file exists $::env(PARTITION_CHAINS)]} {
      set file [open $::env(PARTITION_CHAINS)]
      set chain {}
      foreach line [split [read $file] \n] {
        if {[regexp {"(scan_in|scan_out|length)": "?([^",]*)"?,?$} $line -> key value]} {
          dict set chain $key $value
        }
        if {[dict size $chain] == 3} {
          dict set segments [dict get $chain scan_out] [list [dict get $chain length] [dict get $chain scan_in]]
          set chain {}
        }
      }
      close $file
    }
  }
  if {![dict exists $segments $pin]} {
    return {}
  }
  dict get $segments $pin
}

# Spare flops are of the scan flop's kind but tied off and in no chain
set plain {}
set off_enable {}
set stitched 0
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match u_phase/* [plain_name $inst]]} {
    lappend plain [plain_name $inst]
  }
  if {![string match SDFH* $master]} continue
  if {[string match spare_* [plain_name $inst]]} {
    incr spare_flops
    continue
  }
  incr flops
  if {[net_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    lappend off_enable [plain_name $inst]
  }
  if {[lrange [net_source [[$inst findITerm SI] getNet]] 0 1] ne [list inst $inst]} {
    incr stitched
  }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $off_enable] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $off_enable] off scan_en,\
  $spare_flops spare flops left out"

# Chains, walked back from each scan output to the flop whose SI is its own
if {$stitched == 0} {
  puts "figure chains: not stitched yet, every SI takes its own flop's QN"
} else {
  set lengths {}
  set synchronizer_ends {}
  set chain_count [expr {$design eq "lane_pair" ? 4 : 32}]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [plain_name $bterm]]} continue
    set length 0
    set source [net_source [$bterm getNet]]
    if {[lindex $source 0] eq "inst" && [string match */stage_1* [plain_name [lindex $source 1]]]} {
      lappend synchronizer_ends [plain_name $bterm]
    }
    while {[lindex $source 0] eq "inst" && $length <= $flops} {
      set flop [lindex $source 1]
      if {[[$flop getMaster] isBlock]} {
        # A partition's segment: its length from the partition's definition
        set segment [partition_segment $flop [lindex $source 2]]
        if {$segment eq ""} break
        lassign $segment segment_length segment_input
        incr length $segment_length
        set source [net_source [[$flop findITerm $segment_input] getNet]]
        continue
      }
      if {![string match SDFH* [[$flop getMaster] getName]]} break
      incr length
      set source [net_source [[$flop findITerm SI] getNet]]
      if {[lrange $source 0 1] eq [list inst $flop]} break
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths 0]
  set shortest [tcl::mathfunc::min {*}$lengths $longest]
  result chains [expr {[llength $lengths] == $chain_count && $shortest > 0 &&
      $longest <= 1.05 * $shortest}] \
    "[llength $lengths] chains of $shortest to $longest flops (within 5%), $stitched of $flops flops stitched"
  result chain_ends [expr {[llength $synchronizer_ends] == 0}] \
    "[llength $synchronizer_ends] chains end on a synchronizer's first stage [lrange $synchronizer_ends 0 3]"
}

puts "Checked $checked items, $failures failed"
if {$failures > 0 || $checked == 0} {
  exit 1
}
