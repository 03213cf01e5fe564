# Timing model of the top at one corner

set corner $::env(MODEL_CORNER)
set model $::env(MODEL_FILE)
puts "handoff_liberty: obu_top at the $corner corner"

# Read the corner's cells, the SRAM and the partition's own view
foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# Constrain the routed top on its built trees
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Keep source latency out of the arcs, as the partition's views do
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $model]
write_timing_model -cell_name obu_top -library_name obu_top $model
puts "handoff_liberty: wrote $model ([file size $model] bytes)"
