# obu_top, place and route

set mode flow
source [file join [file dirname [info script]] obu_top_common.sdc]
