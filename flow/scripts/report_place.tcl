# Placed timing and DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Setup at the slow corner, hold at the fast corner
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "Placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -digits 1 > $reports/3_place_hold.rpt

# The router's report of failing registers, where it has one
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}

# Utilization: cells and taps over the core less the macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Flavour mix of the kit's cells, taps, fill and spares aside
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set kit_cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Placed: LVT %d, RVT %d, SLVT %d cells, SLVT %.1f%%" [dict get $flavours L] \
  [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max(1, $kit_cells)}]]

puts [format "Placed: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "Placed: %d spare cells left out of the figures above, %.1f um2" $spares $spare_area]

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v
