# obu_top pins

# Links enter from the north above their columns in lane order, the output
# stream leaves from the east beside the packer, the register port enters
# from the west beside its front end, and clocks and test pins from the
# south, with core_clk at the southwest corner next to the clock generator.
source $::env(OBJECTS_DIR)/obu_top_plan.tcl
source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]

# Symbol links, north: column c carries lanes 4c to 4c+3
for {set column 0} {$column < 4} {incr column} {
  set names {}
  for {set lane [expr {4 * $column}]} {$lane < 4 * $column + 4} {incr lane} {
    lappend names "sym_valid\[$lane\]" "sym_ready\[$lane\]"
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "sym_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  set x [expr {$array_x + $column * ($partition_width + $channel)}]
  place_pin_row $names north $x [expr {$x + $partition_width}] M5
}

# Output stream, east, over the array's height
set array_y2 [expr {$array_y + 2 * $partition_height + $channel}]
place_pin_row [port_names {out_valid out_ready out_data* out_count* out_last out_abort}] east \
  $array_y $array_y2 {M4 M6}

# Register port, west
place_pin_row [port_names {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq}] west \
  $array_y $array_y2 {M4 M6}

# Clock entry at the southwest corner, then reset and test pins along the south edge
place_pin_row [port_names {core_clk core_rst_n}] south $core_x1 [expr {$core_x1 + 4.0}] M5
place_pin_row [port_names {test_clk test_mode scan_en bist_mode shift_phase* bist_done bist_fail scan_in* scan_out*}] south \
  [expr {$core_x1 + 10.0}] [expr {$core_x1 + 10.0 + 4 * ($partition_width + $channel)}] M5

check_pins_placed
