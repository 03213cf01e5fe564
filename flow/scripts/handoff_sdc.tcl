# Standalone constraints of one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# Load both corners and the routed level
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)

# Read the hand-off parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${level}_$corner.spef
}

# The port budgets count from the mean clock arrival at the registers, so
# the mode is read on the built tree. The reference register is then the
# one nearest the mean at both corners.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_FILE)

# Drop the library from the driving cells. The writer names the slow
# corner's library there, which a session at another corner has not read,
# and the cell name alone finds the cell in the corner's own library.
set channel [open $::env(HANDOFF_FILE)]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $::env(HANDOFF_FILE) w]
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: library dropped from $dropped driving cells"
puts "handoff_sdc: $level $mode written to $::env(HANDOFF_FILE)"
