# Scan chain definition check

package require json

set synchronizers [lassign $argv chain_file pair_chain_file top_netlist pair_netlist cell_list]
if {[llength $synchronizers] == 0} {
  puts "scan_chains: FAIL, usage: scan_chains.tcl TOP_CHAINS PARTITION_CHAINS TOP_NETLIST PARTITION_NETLIST\
    CELL_LIST SYNCHRONIZER_RTL..."
  exit 1
}

set failures 0
proc result {name ok text} {
  global failures
  if {$ok} {
    puts "scan_chains $name: pass, $text"
  } else {
    puts "scan_chains $name: FAIL, $text"
    incr failures
  }
}

# A few of the faults, after a colon
proc examples {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return ": [join [lrange $faults 0 2] {; }]"
}

proc read_json {path} {
  if {![file readable $path]} {
    puts "scan_chains: FAIL, no scan chain definition at $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} definition] || ![dict exists $definition chains]} {
    puts "scan_chains: FAIL, $path is no chain definition"
    exit 1
  }
  return $definition
}

proc read_text {path} {
  if {![file readable $path]} {
    puts "scan_chains: FAIL, no file at $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Scan flops of a netlist, by instance name. Spare flops are tied off and
# in no chain, so they are only counted.
proc scan_flops {path spares_name} {
  upvar $spares_name spares
  set text [read_text $path]
  set names {}
  foreach {match name} [regexp -all -line -inline {^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(} $text] {
    set name [string trimleft $name \\]
    if {[string match spare_* $name]} {
      incr spares
      continue
    }
    lappend names $name
  }
  return $names
}

set definition [read_json $chain_file]
set design [dict get $definition design]
set chains [dict get $definition chains]
set pair_definition [read_json $pair_chain_file]
set segments {}
foreach segment [dict get $pair_definition chains] {
  dict set segments [dict get $segment scan_in] [lmap cell [dict get $segment cells] {dict get $cell name}]
}

# Count and ports: chain k runs from scan_in[k] to scan_out[k]
set ports_ok [expr {[llength $chains] == 32}]
set seen {}
foreach chain $chains {
  set in [dict get $chain scan_in]
  set out [dict get $chain scan_out]
  if {![regexp {^scan_in\[(\d+)\]$} $in -> index] || $out ne "scan_out\[$index\]" || $index in $seen} {
    set ports_ok 0
  }
  lappend seen $index
}
result ports $ports_ok "[llength $chains] chains, each from scan_in\[k\] to scan_out\[k\] (32)"

# Lengths, and the balance within 5%
set lengths {}
set length_ok 1
foreach chain $chains {
  set length [llength [dict get $chain cells]]
  if {$length != [dict get $chain length]} {
    set length_ok 0
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result lengths $length_ok "every length field equals its chain's cell count"
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
puts [format "FIGURE chain_length_spread_pct %.2f" $spread]
result balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] \
  [format "chains of %d to %d cells, %.2f%% apart (at most 5%%)" $shortest $longest $spread]

# Route: segment s of u_pair_p first, then the top's own cells, and no
# cell in two places. The partition cells must be the partition's own
# segment in its order.
set route_faults {}
set positions {}
set cells_out [open $cell_list w]
puts [format "%5s %-10s %15s %9s %6s" chain partition partition_cells top_cells cells]
foreach chain $chains {
  regexp {^scan_in\[(\d+)\]$} [dict get $chain scan_in] -> index
  set partition "u_pair_[expr {$index / 4}]"
  set segment "scan_in\[[expr {$index % 4}]\]"
  set in_partition {}
  set in_top 0
  set position 0
  foreach cell [dict get $chain cells] {
    set name [dict get $cell name]
    set block [dict get $cell block]
    if {[dict exists $positions $name]} {
      lappend route_faults "$name in chains [dict get $positions $name] and $index"
    }
    dict set positions $name $index
    if {$block eq $partition && $in_top == 0} {
      lappend in_partition [string range $name [string length $partition/] end]
    } elseif {$block eq $design} {
      incr in_top
    } else {
      lappend route_faults "chain $index cell $position ($name) in $block after [llength $in_partition] partition and $in_top top cells"
    }
    puts $cells_out [list $index $position $block $name]
    incr position
  }
  if {![dict exists $segments $segment] || $in_partition ne [dict get $segments $segment]} {
    lappend route_faults "chain $index does not pass segment $segment of $partition in its order"
  }
  if {$in_top == 0} {
    lappend route_faults "chain $index has no top cell"
  }
  puts [format "%5d %-10s %15d %9d %6d" $index $partition [llength $in_partition] $in_top $position]
}
close $cells_out
result route [expr {[llength $route_faults] == 0}] \
  "every chain passes its partition's segment, then the top, [llength $route_faults] faults[examples $route_faults]"

# The last cell of a chain must not be a synchronizer's first stage, which
# every synchronizer wrapper names stage_1
foreach wrapper $synchronizers {
  if {![regexp {\mstage_1\s*<=} [read_text $wrapper]]} {
    puts "scan_chains: FAIL, $wrapper has no first stage named stage_1"
    exit 1
  }
}
set ends {}
foreach chain $chains {
  set last [dict get [lindex [dict get $chain cells] end] name]
  if {[regexp {(^|/)stage_1($|\$|\[)} $last]} {
    lappend ends "[dict get $chain scan_out] ends on $last"
  }
}
result ends [expr {[llength $ends] == 0}] "[llength $ends] chains end on a synchronizer's first stage[examples $ends]"

# Every scan flop of the netlists is in exactly one chain
set top_spares 0
set pair_spares 0
set flops [scan_flops $top_netlist top_spares]
set pair_flops [scan_flops $pair_netlist pair_spares]
puts "scan_chains: [expr {$top_spares + 8 * $pair_spares}] spare flops left out ($top_spares at the top, $pair_spares in each partition)"
for {set p 0} {$p < 8} {incr p} {
  foreach name $pair_flops {
    lappend flops "u_pair_$p/$name"
  }
}
set missing {}
foreach name $flops {
  if {![dict exists $positions $name]} {
    lappend missing $name
  }
}
set extra [expr {[dict size $positions] - ([llength $flops] - [llength $missing])}]
result coverage [expr {[llength $missing] == 0 && $extra == 0}] \
  "[llength $flops] scan flops in the netlists, $extra chain cells that are no scan flop, [llength $missing] flops in no chain[examples $missing]"

if {$failures > 0} {
  puts "scan_chains: FAIL, $failures items failed"
  exit 1
}
puts "scan_chains: pass"
