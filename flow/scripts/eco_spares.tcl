# Functional ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch: flop, cell and move lines
set edits {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} continue
  lappend edits $words
}
close $patch

# Split a source INST/PIN at its last slash
proc pin_parts {text} {
  set cut [string last "/" $text]
  return [list [string range $text 0 [expr {$cut - 1}]] [string range $text [expr {$cut + 1}] end]]
}

proc base_iterm {text} {
  lassign [pin_parts $text] name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO: no instance $name in the base layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 952 "ECO: no pin $pin on $name"
  }
  return $iterm
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the new cells with their kinds, pins and outputs
set kinds {}
set cell_pins {}
foreach edit $edits {
  switch [lindex $edit 0] {
    flop {
      dict set kinds [lindex $edit 1] FLOP
      dict set cell_pins [lindex $edit 1] [lrange $edit 2 end]
    }
    cell {
      dict set kinds [lindex $edit 2] [lindex $edit 1]
      dict set cell_pins [lindex $edit 2] [lrange $edit 3 end]
    }
    move {}
    default {
      utl::error FLW 953 "ECO: unknown edit [lindex $edit 0]"
    }
  }
}

# Resolve every base source before any change
set source_net {}
set anchors {}
foreach name [dict keys $kinds] {
  dict set anchors $name {}
  foreach assignment [dict get $cell_pins $name] {
    lassign [split $assignment "="] pin source
    lassign [pin_parts $source] from_name from_pin
    if {[dict exists $kinds $from_name]} continue
    set iterm [base_iterm $source]
    dict set source_net $source [$iterm getNet]
    if {$pin ne "CLK"} {
      dict lappend anchors $name [inst_center [$iterm getInst]]
    }
  }
}
foreach edit $edits {
  if {[lindex $edit 0] ne "move"} continue
  set iterm [base_iterm [lindex $edit 1]]
  lassign [pin_parts [lindex $edit 2]] from_name from_pin
  if {[dict exists $kinds $from_name]} {
    dict lappend anchors $from_name [inst_center [$iterm getInst]]
  } else {
    dict set source_net [lindex $edit 2] [[base_iterm [lindex $edit 2]] getNet]
  }
}

# Place each new cell's aim at the middle of its base pins, or of its
# neighbours among the new cells where it has no base pin
proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set aims {}
foreach name [dict keys $kinds] {
  if {[llength [dict get $anchors $name]] > 0} {
    dict set aims $name [middle [dict get $anchors $name]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach name [dict keys $kinds] {
    if {[dict exists $aims $name]} continue
    set points {}
    foreach assignment [dict get $cell_pins $name] {
      lassign [pin_parts [lindex [split $assignment "="] 1]] from_name from_pin
      if {[dict exists $aims $from_name]} {
        lappend points [dict get $aims $from_name]
      }
    }
    foreach other [dict keys $kinds] {
      foreach assignment [dict get $cell_pins $other] {
        lassign [pin_parts [lindex [split $assignment "="] 1]] from_name from_pin
        if {$from_name eq $name && [dict exists $aims $other]} {
          lappend points [dict get $aims $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set aims $name [middle $points]
    }
  }
}

# Collect the free spares by kind
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[regexp {^(INV|NAND2|NOR2|AND2|OR2|AO22|AOI22|XOR2|BUF|SDFH)x} [[$inst getMaster] getName] -> kind]} {
    if {$kind eq "SDFH"} {
      set kind FLOP
    }
    dict lappend spares $kind $inst
  }
}

# Map each new cell onto the nearest free spare of its kind
set mapping {}
set report [open $::env(ECO_REPORT) w]
puts $report "cell\tkind\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach name [dict keys $kinds] {
  set kind [dict get $kinds $name]
  if {![dict exists $aims $name]} {
    utl::error FLW 954 "ECO: $name has no connection to place it by"
  }
  lassign [dict get $aims $name] aim_x aim_y
  set best ""
  set best_distance 0
  foreach spare [dict get $spares $kind] {
    if {[dict exists $mapping used [$spare getName]]} continue
    lassign [inst_center $spare] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 955 "ECO: no free spare of kind $kind for $name"
  }
  dict set mapping used [$best getName] 1
  dict set mapping $name $best
  lassign [inst_center $best] x y
  puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f" $name $kind [$best getName] \
    [[$best getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($best_distance) / $dbu}]]
}

# Pick the clock net of a flop's bank nearest its spare: the outputs of the
# gate copies that share the named flop's gate enable, or the leaves beside
# the named flop's leaf on an ungated clock
proc nearest_clock {iterm spare} {
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq ""} {
    return $net
  }
  set nets {}
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set enable [[$driver findITerm ENA] getNet]
    foreach candidate [$enable getITerms] {
      set inst [$candidate getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [$candidate getMTerm] ne "NULL" \
          && [[$candidate getMTerm] getName] eq "ENA"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  } else {
    set parent ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set parent [$candidate getNet]
      }
    }
    foreach candidate [$parent getITerms] {
      set inst [$candidate getInst]
      if {[$candidate isInputSignal] && [[$inst getMaster] getName] eq [[$driver getMaster] getName]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  lassign [inst_center $spare] x y
  set best $net
  set best_distance -1
  foreach candidate $nets {
    foreach sink [$candidate getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [inst_center [$sink getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Start the incremental global route ahead of the edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Free the mapped spares and their tie nets from dont_touch, which kept the
# resizer off them until now
foreach name [dict keys $kinds] {
  set spare [dict get $mapping $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}

# Make the output nets of the mapped spares
set touched {}
set output_net {}
foreach name [dict keys $kinds] {
  set spare [dict get $mapping $name]
  set net_name "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set net [odb::dbNet_create $block $net_name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set output_net $name $net
  lappend touched $net
}

# Reconnect the spares' inputs from their tie nets to their sources
set clock_joins {}
foreach name [dict keys $kinds] {
  set spare [dict get $mapping $name]
  foreach assignment [dict get $cell_pins $name] {
    lassign [split $assignment "="] pin source
    lassign [pin_parts $source] from_name from_pin
    if {[dict exists $kinds $from_name]} {
      set net [dict get $output_net $from_name]
    } elseif {$pin eq "CLK"} {
      set net [nearest_clock [base_iterm $source] $spare]
      lappend clock_joins "[$spare getName]/CLK [$net getName]"
    } else {
      set net [dict get $source_net $source]
    }
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net $tie
  }
}

# Move the load pins onto the new nets
foreach edit $edits {
  if {[lindex $edit 0] ne "move"} continue
  set iterm [base_iterm [lindex $edit 1]]
  lassign [pin_parts [lindex $edit 2]] from_name from_pin
  if {[dict exists $kinds $from_name]} {
    set net [dict get $output_net $from_name]
  } else {
    set net [dict get $source_net [lindex $edit 2]]
  }
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# Clear the wires of every touched net, so the router draws them again
set names {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts $report ""
dict for {kind list} $spares {
  set used 0
  foreach spare $list {
    if {[dict exists $mapping used [$spare getName]]} {
      incr used
    }
  }
  puts $report "spares\t$kind\t[llength $list] in the base\t$used used"
}
puts $report "touched nets\t[llength $names]"
foreach name [lsort $names] {
  puts $report "net\t$name"
}
foreach join $clock_joins {
  puts $report "clock join\t$join"
}
close $report

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route the touched nets, and mend what the router leaves
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
source $::env(ROUTE_REPAIR_HOOK)
puts "ECO: $::route_markers markers and $::route_wiring_faults wiring faults stay"
if {$::route_markers > 0 || $::route_wiring_faults > 0} {
  utl::error FLW 956 "ECO: the routed patch has markers or wiring faults"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
