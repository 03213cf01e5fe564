# Hold repair on the routed wires

# Global routing's parasitics left the chain inputs' hold about 15 ps
# better than the routed wires give, so hold is repaired once more on the
# extracted wires of each corner, without taking a path's setup slack below
# its margin. Only the new buffers' nets are routed again, and every other
# cell stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts [format "Route hold: before repair, hold %.1f ps, setup %.1f ps" [worst_slack -min] [worst_slack -max]]

# Keep the routed cells as they are
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_dont_touch [get_cells *]

# Start the incremental global route ahead of the edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -setup_margin $::env(ROUTE_HOLD_SETUP_MARGIN) -verbose

# Place the new buffers, and clear the wires of every net they touch
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Route hold: [llength $added] buffers added, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_hold_congestion.rpt

# Route the touched nets, and mend what the router leaves
if {[llength $added] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/route_hold_drc.rpt -verbose 1
  source $::env(ROUTE_REPAIR_HOOK)
  puts "Route hold: $::route_markers markers and $::route_wiring_faults wiring faults stay"
  if {$::route_markers > 0 || $::route_wiring_faults > 0} {
    utl::error FLW 957 "Route hold: the routed buffers have markers or wiring faults"
  }
}

# Release the cells, and report hold on the new wires
unset_dont_touch [get_cells *]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts [format "Route hold: after repair, hold %.1f ps, setup %.1f ps" [worst_slack -min] [worst_slack -max]]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
