# Top strips and core clock trunk

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Follow core_clk through its buffers to the partitions' clock pins
set trunk_nets {}
set trunk_cells {}
set ends {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ends "[plain_name $inst]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* [$master getName]]} {
      lappend trunk_cells $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend ends [plain_name $inst]
      lappend trunk_cells $inst
    }
  }
}
set trunk_cells [lsort -unique $trunk_cells]
set ends [lsort -unique $ends]
puts "top_picture: core clock trunk of [llength $trunk_cells] cells and [llength $trunk_nets] nets to [lsort -dictionary $ends]"
set partition_pins [llength [lsearch -all -glob $ends u_pair_*/core_clk]]
if {$partition_pins != 8} {
  puts "top_picture: FAIL, the trunk reaches $partition_pins partition clock pins, not 8"
  exit 1
}

# Keep the trunk's wires alone, and drop the fill and the supply pins
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[lsearch -exact $trunk_nets $net] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Colour the strips' cells by their logic and the trunk in red, and draw the
# die at the width asked for. Highlights need the GUI, which runs the drawing
# without a window and then closes.
proc draw_picture {} {
  global block trunk_cells trunk_nets
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Colour the top's own cells by their logic
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact $trunk_cells $inst] >= 0} continue
    switch -glob -- [plain_name $inst] {
      u_packer/*      { set group 1 }
      u_regs/*        -
      u_reg_port/*    { set group 2 }
      u_bist/*        { set group 3 }
      *port_buffer*   -
      scan_out_buffer* { set group 6 }
      default         { set group 0 }
    }
    gui::highlight_inst [$inst getName] $group
  }

  # Mark the trunk in red
  foreach inst $trunk_cells {
    gui::highlight_inst [plain_name $inst] 4
  }
  foreach net $trunk_nets {
    gui::highlight_net [plain_name $net] 4
  }

  # Write the legend in a band below the die, each entry as wide as its text
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set resolution [expr {($width + 4.0) / $::env(PICTURE_WIDTH)}]
  set legend {
    red     "core clock trunk"
    yellow  "packer"
    cyan    "register file and port"
    magenta "BIST"
    purple  "port buffers"
    lime    "other logic of the top"
  }
  set x 10
  foreach {colour text} $legend {
    gui::add_label $x -22 $text "left center" $colour 14
    set x [expr {$x + (10 * [string length $text] + 30) * $resolution}]
  }

  save_image -area [list -2 -32 [expr {$width + 2}] [expr {$height + 2}]] -resolution $resolution $::env(PICTURE_FILE)
  puts "top_picture: [format %.3f $resolution] um a pixel"
}
set ::env(PICTURE_FILE) [file normalize $::env(PICTURE_FILE)]
file delete $::env(PICTURE_FILE)
gui::show draw_picture false
if {![file exists $::env(PICTURE_FILE)]} {
  puts "top_picture: FAIL, no picture written to $::env(PICTURE_FILE)"
  exit 1
}
puts "top_picture: $::env(PICTURE_FILE)"
