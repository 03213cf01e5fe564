# lane_pair, scan shift

set mode shift
source [file join [file dirname [info script]] lane_pair_common.sdc]
