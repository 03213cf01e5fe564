# Both levels linked flat

# Liberty of one corner, then the top's netlist with the partition's
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach netlist [list $::env(CHECK_PAIR_NETLIST) $::env(CHECK_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    puts "$script: FAIL, no netlist at $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design obu_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lane_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "$script: FAIL, the top holds [llength $partitions] partitions, not 8"
  exit 1
}

# Parasitics of the top, and the partition's own for each copy
if {$need_parasitics} {
  foreach name {CHECK_TOP_SPEF CHECK_PAIR_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "$script: FAIL, no parasitics in $name"
      exit 1
    }
  }
  read_spef $::env(CHECK_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(CHECK_PAIR_SPEF)
  }
  puts "$script: parasitics of the top and of $partitions read"
}

# Constraints of the mode, on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
