# Hand-off views from the final database

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set rules $::env(HANDOFF_RC_RULES)

# Load the routed level
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "handoff_views: FAIL, the database holds [$block getName], not $level"
  exit 1
}

# Write the netlist with supply pins
puts "handoff_views: netlist with supplies"
file mkdir $out/netlist
write_verilog -include_pwr_gnd $out/netlist/${level}_pwr.v

# Write the abstract of a level that has none from the flow
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
  puts "handoff_views: abstract"
  file mkdir $out/lef
  write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
}

# Count the models in the extraction rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
  puts "handoff_views: FAIL, $rules holds $models models, and each corner needs its own chosen"
  exit 1
}

# Extract each corner with the kit's only model
file mkdir $out/spef
foreach corner {slow fast} {
  puts "handoff_views: parasitics, $corner corner"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $out/spef/${level}_$corner.spef
}

puts "handoff_views: done"
