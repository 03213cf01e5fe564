# Router's own repair of the last markers

# finish_route mends what detailed routing left and returns the count that
# stays; check_wiring counts opens and dead ends by metal alone.
set ::route_markers [finish_route -verbose]
set ::route_wiring_faults [check_wiring]
