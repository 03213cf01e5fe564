# lane_pair, functional mode

set mode func
source [file join [file dirname [info script]] lane_pair_common.sdc]
