# lane_pair, memory BIST

set mode bist
source [file join [file dirname [info script]] lane_pair_common.sdc]
