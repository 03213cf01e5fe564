# lane_pair pins

# Pins stand on the side of the interface they serve. The links enter from
# the north above their own lane, the command chain passes east to west and
# the response chain west to east through the logic strip above the macros,
# and clocks, reset, position and test pins enter from the south through the
# middle pair channels.
source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set um [expr {1.0 / $dbu}]

set core_x1 [expr {[$core xMin] * $um}]
set core_x2 [expr {[$core xMax] * $um}]
set core_width [expr {$core_x2 - $core_x1}]

# Logic strip above the macro row, and the channels inside each pair
set macro_height 84.0
set macro_width 16.72
set halo 1.0
set strip_y1 [expr {[$core yMin] * $um + $macro_height + $halo}]
set strip_y2 [expr {[$core yMax] * $um}]
set pair_pitch [expr {floor($core_width / 4 / 0.054) * 0.054}]

# Symbol links, north, each lane over its own half
for {set lane 0} {$lane < 2} {incr lane} {
  set names [list "sym_valid\[$lane\]" "sym_ready\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "sym_data\[[expr {32 * $lane + $bit}]\]"
  }
  set half_x1 [expr {$core_x1 + $lane * $core_width / 2}]
  place_pin_row $names north [expr {$half_x1 + 4.0}] [expr {$half_x1 + $core_width / 2 - 4.0}] M5
}

# Command chain, in at the east edge and out at the west edge
set command {valid op lane addr last}
set command_in [port_names [lmap field $command {string cat cmd_in_ $field*}]]
set command_out [port_names [lmap field $command {string cat cmd_out_ $field*}]]

# Response chain, in at the west edge and out at the east edge
set response {valid data rpt_valid rpt_kind rpt_id rpt_overflow rpt_value}
set response_in [port_names [lmap field $response {string cat rsp_in_ $field*}]]
set response_out [port_names [lmap field $response {string cat rsp_out_ $field*}]]

# Keep the M6 pins off the supply straps beside them, which leave the
# router no way out of a pin on M6: the partition's own, every 5.4 um from
# 0.369 um above its core's edge, and the top's in the channels, which fall
# 0.321 um (south row) and 2.385 um (north row) above each multiple of 5.4 um
# in the partition's frame. Each band is 0.672 um of VDD and VSS, widened by
# 0.25 um on either side.
set bands {}
set core_y1 [expr {[$core yMin] * $um}]
foreach first [list [expr {$core_y1 + 0.369}] 0.321 2.385] {
  for {set y $first} {$y < $strip_y2} {set y [expr {$y + 5.4}]} {
    lappend bands [list [expr {$y - 0.25}] [expr {$y + 0.672 + 0.25}]]
  }
}
dict set ::pin_keepouts M6 $bands
place_pin_row [concat $command_out $response_in] west $strip_y1 $strip_y2 {M4 M6}
place_pin_row [concat $command_in $response_out] east $strip_y1 $strip_y2 {M4 M6}

# Clocks, reset and position through channel 1; test pins through channel 2
set channel_1 [expr {$core_x1 + 1 * $pair_pitch + $macro_width + $halo}]
set channel_2 [expr {$core_x1 + 2 * $pair_pitch + $macro_width + $halo}]
set channel_width [expr {$pair_pitch - 2 * ($macro_width + $halo)}]
place_pin_row [port_names {core_clk shift_clk core_reset pair_id*}] south \
  $channel_1 [expr {$channel_1 + $channel_width}] M5
place_pin_row [port_names {test_mode scan_en bist_mode scan_in* scan_out*}] south \
  $channel_2 [expr {$channel_2 + $channel_width}] M5

check_pins_placed
