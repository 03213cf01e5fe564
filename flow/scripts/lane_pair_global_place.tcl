# lane_pair after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cells once the chains are stitched, so that no spare flop joins a chain
source [file join [file dirname [info script]] spare_cells.tcl]
