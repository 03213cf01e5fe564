# obu_top, memory BIST

set mode bist
source [file join [file dirname [info script]] obu_top_common.sdc]
