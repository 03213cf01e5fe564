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

# Place the level's own clock cells, where it has steps of its own
if {[info exists ::env(CLOCK_START_TCL)]} {
  source $::env(CLOCK_START_TCL)
}

# Take the SRAMs' clock pins off their net. The tree builder would put them
# on a macro tree of their own, clocked well ahead of the registers, and
# hold repair would then pad every SRAM input. They join the register tree
# once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::macro_clock_pins [$inst getName]
  $pin disconnect
}
puts "Clock: [llength $::macro_clock_pins] SRAM clock pins taken off for the tree"
