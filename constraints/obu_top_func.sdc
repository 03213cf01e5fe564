# obu_top, functional mode

set mode func
source [file join [file dirname [info script]] obu_top_common.sdc]
