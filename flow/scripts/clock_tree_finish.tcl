# Clock tree finish

set block [ord::get_db_block]

# Nets of the tree below a net, through the tree's buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $nets
}

# Leaf buffers of a tree, the buffers that drive registers, with their places
proc tree_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || [$driver findITerm A] eq "NULL"} continue
    set box [$driver getBBox]
    lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

# Put a copy of each register bank's gate in the place of every leaf buffer
# that clocks part of the bank, with that part behind it, so that each gate
# drives registers within one leaf's reach. A bank spread over several
# leaves (such as the hop registers along the partition's edge) otherwise
# hung 80 ps of wire behind its gate. Leaf buffers left without registers
# are removed.
set dbu [$block getDbUnitsPerMicron]
set touched {}
set copies 0
foreach gate $::clock_gates {
  lassign $gate name root_name is_macro sinks
  if {$is_macro} continue
  set inst [$block findInst $name]
  set groups [dict create]
  foreach sink $sinks {
    set iterm [[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]]
    dict lappend groups [[[$iterm getNet] getFirstOutput] getInst] $iterm
  }
  set copy 0
  dict for {leaf iterms} $groups {
    if {[$leaf findITerm A] eq "NULL"} {
      utl::error FLW 953 "Part of the bank of $name hangs on [$leaf getName], which is no buffer of the tree."
    }
    if {$copy == 0} {
      set gate_inst $inst
      set out [[$inst findITerm GCLK] getNet]
    } else {
      set base [string map {\\ {} / _ . _ [ _ ] _} $name]
      set gate_inst [odb::dbInst_create $block [$inst getMaster] "${base}_copy$copy"]
      set out [odb::dbNet_create $block "${base}_copy${copy}_clk"]
      $out setSigType CLOCK
      [$gate_inst findITerm ENA] connect [[$inst findITerm ENA] getNet]
      [$gate_inst findITerm SE] connect [[$inst findITerm SE] getNet]
      [$gate_inst findITerm GCLK] connect $out
      incr copies
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    if {[llength $iterms] <= 6} {
      $gate_inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    } elseif {[llength $iterms] <= 16} {
      $gate_inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    } else {
      $gate_inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    }
    [$gate_inst findITerm CLK] connect [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    $gate_inst setLocation [expr {$x + $copy * round(0.4 * $dbu)}] $y
    lappend touched [$leaf getName]
    $gate_inst setPlacementStatus PLACED
    puts [format "Clock: %s, %d registers in the place of %s" [$gate_inst getName] [llength $iterms] [$leaf getName]]
    incr copy
  }
}
puts "Clock: $copies copies of register bank gates"

# Remove leaf buffers that clock nothing any more
set removed 0
foreach leaf_name [lsort -unique $touched] {
  set leaf_inst [$block findInst $leaf_name]
  set leaf_net [[$leaf_inst findITerm Y] getNet]
  if {[llength [$leaf_net getITerms]] > 1} continue
  odb::dbInst_destroy $leaf_inst
  odb::dbNet_destroy $leaf_net
  incr removed
}
puts "Clock: $removed leaf buffers left without registers removed"

# Hang each SRAM's gate on the input of the nearest leaf buffer, as the
# SRAM's own buffer stood in release 1.0
foreach gate $::clock_gates {
  lassign $gate name root_name is_macro sinks
  if {!$is_macro} continue
  if {![info exists leaves($root_name)]} {
    set leaves($root_name) [tree_leaves [$block findNet $root_name]]
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves($root_name) {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No leaf of the tree of $root_name for $name."
  }
  set source [[[lindex $best 1] findITerm A] getNet]
  [$inst findITerm CLK] connect $source
  puts [format "Clock: %s, %s, from %s, %.1f um from leaf %s" $name [[$inst getMaster] getName] \
    [$source getName] [expr {double([lindex $best 0]) / $dbu}] [[lindex $best 1] getName]]
}
# Build the tree above the gates and the remaining leaf buffers again, now
# that they stand at the lowest level. The first tree was built for the
# registers alone, and its lower levels were left driving three times as
# many gates as leaf buffers. The tree builder keeps the cells below the
# roots as they are and takes the time behind each into account.
set roots {}
foreach gate $::clock_gates {
  lappend roots [lindex $gate 1]
}
regsub -all {\-clk_nets \{[^\}]*\}} $::env(CTS_ARGS) {} rebuild_args
foreach root_name [lsort -unique $roots] {
  set root [$block findNet $root_name]
  set lowest {}
  set upper {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        lappend lowest $iterm
      } elseif {[string match {[BI][UN][FV]*} $master_name]} {
        set leaf 0
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ([string match SDF* [$load_master getName]] || [$load_master isBlock])} {
            set leaf 1
          }
        }
        if {$leaf} {
          lappend lowest $iterm
        } else {
          lappend upper $inst
        }
      }
    }
  }
  foreach iterm $lowest {
    if {[$iterm getNet] eq $root} continue
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst [lsort -unique $upper] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  puts "Clock: tree above the lowest level of $root_name rebuilt: [llength [lsort -unique $upper]] buffers removed, [llength $lowest] gates and leaf buffers on the root"
  clock_tree_synthesis {*}$rebuild_args -clk_nets [list $root_name]
}

global_connect

# Finish the level's own clock tree, where it has steps of its own
if {[info exists ::env(CLOCK_LEVEL_TCL)]} {
  source $::env(CLOCK_LEVEL_TCL)
}

# Set the port budgets again from the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew -setup

# Timing at the gates' enables, which the gates' own clock pins capture
set enable_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_cg_* [$inst getName]]} {
    lappend enable_pins [$inst getName]/ENA
  }
}
if {[llength $enable_pins] > 0} {
  report_checks -path_delay max -to [get_pins $enable_pins] -group_path_count 10 -format end
  report_checks -path_delay min -to [get_pins $enable_pins] -group_path_count 10 -format end
  report_checks -path_delay max -to [get_pins $enable_pins]
}
