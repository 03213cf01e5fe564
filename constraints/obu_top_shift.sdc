# obu_top, scan shift

set mode shift
source [file join [file dirname [info script]] obu_top_common.sdc]
