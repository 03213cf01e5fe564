# lane_pair, place and route

set mode flow
source [file join [file dirname [info script]] lane_pair_common.sdc]
