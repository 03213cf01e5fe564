# Routing repair

# Mend the markers that detailed routing left on the routed database, as a
# stage of its own, and write the database back for fill. The router's own
# repair stands in ROUTE_REPAIR_HOOK and sets the counts that stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source $::env(ROUTE_REPAIR_HOOK)
puts "Route repair: $::route_markers markers and $::route_wiring_faults wiring faults stay"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
