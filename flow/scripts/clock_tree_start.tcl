# Clock tree start

# Estimate clock wires at the resistance of the layer where the tree runs
# (CLOCK_WIRE_LAYER, else M5), in place of the platform's figure for the
# lower layers
set clock_layer M5
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set clock_layer $::env(CLOCK_WIRE_LAYER)
}
set_wire_rc -clock -layer $clock_layer

# Buffer each clock port, which reaches a clock mux or the partitions
# straight from the pin otherwise. The port's buffer becomes the tree's root.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq "" || [info exists buffered([get_full_name $port])]} continue
    set name [get_full_name $port]
    set buffered($name) 1
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects $port] \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    puts "Clock: $name buffered at its port"
  }
}

# Clock gates of the SRAMs and the register banks. The tree builder takes a
# gate as a stage in series, behind a leaf buffer, and pads the free
# branches to match: 50 ps more insertion than release 1.0 at this stage.
# Here each gate takes the place of a leaf buffer instead. The tree is built
# with the gated registers on the clock net itself, as if free, and the
# finish step puts each gate in the place of the leaf buffer that clocks most
# of its bank, with the bank behind it again. An SRAM's gate stands beside the
# SRAM's clock pin and hangs on the tree as the SRAM's own buffer did in
# release 1.0. Each gate is sized by its sinks, on the tree's flavour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_cg_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  set out [[$inst findITerm GCLK] getNet]
  set sinks {}
  set macro ""
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
  }
  set count [llength $sinks]
  if {$macro ne ""} {
    set master_name ICGx4_ASAP7_75t_SL
  } elseif {$count <= 8} {
    set master_name ICGx2_ASAP7_75t_SL
  } elseif {$count <= 20} {
    set master_name ICGx3_ASAP7_75t_SL
  } else {
    set master_name ICGx4_ASAP7_75t_SL
  }
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $out setSigType CLOCK
  if {$macro ne ""} {
    set box [[$macro findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outward [expr {[$macro getOrient] eq "MY" ? round(2 * $dbu) : -round(2 * $dbu) - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {$x + $outward}] $y
    $inst setPlacementStatus PLACED
  } else {
    foreach sink $sinks {
      set iterm [[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]]
      $iterm disconnect
      $iterm connect $root
    }
  }
  $clock_pin disconnect
  lappend ::clock_gates [list [$inst getName] [$root getName] [expr {$macro ne ""}] $sinks]
}
puts "Clock: [llength $::clock_gates] clock gates taken off for the tree, their registers on it"

# Place the level's own clock cells, where it has steps of its own. They
# come after the gated registers are on the clock net, because the top
# places its core clock mux at the centre of the registers that it clocks.
if {[info exists ::env(CLOCK_START_TCL)]} {
  source $::env(CLOCK_START_TCL)
}
