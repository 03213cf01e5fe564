# Chain tables for the shift testbench

package require json

lassign $argv chain_file output_file
if {$chain_file eq "" || $output_file eq ""} {
  puts "chain_bench: FAIL, usage: chain_bench.tcl CHAINS_JSON OUTPUT_SVH"
  exit 1
}
if {![file readable $chain_file]} {
  puts "chain_bench: FAIL, no scan chain definition at $chain_file"
  exit 1
}

proc fail {text} {
  puts "chain_bench: FAIL, $text"
  exit 1
}

# Port index of a name such as scan_in[12]
proc port_index {name prefix} {
  if {![regexp "^${prefix}\\\[(\\d+)\\\]\$" $name -> index]} {
    fail "port $name is not a bit of $prefix"
  }
  return $index
}

# Hierarchical reference to a cell, through the testbench's instance of the top
proc cell_path {design block name} {
  if {$block eq $design} {
    return "dut.\\$name "
  }
  if {![string match "$block/*" $name]} {
    fail "cell $name does not lie in its block $block"
  }
  set local [string range $name [string length $block/] end]
  return "dut.\\$block .\\$local "
}

# Read the definition
set file [open $chain_file]
if {[catch {json::json2dict [read $file]} definition]} {
  fail "can't read $chain_file: $definition"
}
close $file
foreach key {design chains} {
  if {![dict exists $definition $key]} {
    fail "$chain_file has no $key"
  }
}
set design [dict get $definition design]
set chains [dict get $definition chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  fail "$chain_file holds no chain"
}

set longest 0
foreach chain $chains {
  foreach key {scan_in scan_out length output_inverted cells} {
    if {![dict exists $chain $key]} {
      fail "a chain of $chain_file has no $key"
    }
  }
  set cells [dict get $chain cells]
  if {[llength $cells] != [dict get $chain length]} {
    fail "[dict get $chain scan_in] lists [llength $cells] cells for length [dict get $chain length]"
  }
  set longest [expr {max($longest, [llength $cells])}]
}

# Write the tables and tasks
set out [open $output_file w]
puts $out "// Chains of $design, from [file normalize $chain_file]"
puts $out ""
puts $out "localparam string TopBlock = \"$design\";"
puts $out "localparam int ChainCount = $chain_count;"
puts $out "localparam int ChainLengthMax = $longest;"
puts $out ""
puts $out "int chain_length \[ChainCount\];"
puts $out "int chain_scan_in \[ChainCount\];"
puts $out "int chain_scan_out \[ChainCount\];"
puts $out "bit chain_output_inverted \[ChainCount\];"
puts $out "bit cell_inverted \[ChainCount\]\[ChainLengthMax\];"
puts $out "string cell_name \[ChainCount\]\[ChainLengthMax\];"
puts $out "string cell_block \[ChainCount\]\[ChainLengthMax\];"
puts $out "logic cell_q \[ChainCount\]\[ChainLengthMax\];"
puts $out "logic cell_d \[ChainCount\]\[ChainLengthMax\];"
puts $out "logic cell_clock \[ChainCount\]\[ChainLengthMax\];"

puts $out ""
puts $out "task automatic load_definition();"
set index 0
foreach chain $chains {
  puts $out "  chain_length\[$index\] = [dict get $chain length];"
  puts $out "  chain_scan_in\[$index\] = [port_index [dict get $chain scan_in] scan_in];"
  puts $out "  chain_scan_out\[$index\] = [port_index [dict get $chain scan_out] scan_out];"
  puts $out "  chain_output_inverted\[$index\] = [string is true [dict get $chain output_inverted]];"
  set position 0
  foreach cell [dict get $chain cells] {
    foreach key {name inverted block} {
      if {![dict exists $cell $key]} {
        fail "cell $position of [dict get $chain scan_in] has no $key"
      }
    }
    set name [dict get $cell name]
    puts $out "  cell_inverted\[$index\]\[$position\] = [string is true [dict get $cell inverted]];"
    puts $out "  cell_name\[$index\]\[$position\] = \"[string map {\\ \\\\ \" \\\"} $name]\";"
    puts $out "  cell_block\[$index\]\[$position\] = \"[dict get $cell block]\";"
    incr position
  }
  incr index
}
puts $out "endtask"

# The kit's scan flop has only QN, so the state is its complement.
puts $out ""
puts $out "task automatic sample_cells();"
set index 0
foreach chain $chains {
  set position 0
  foreach cell [dict get $chain cells] {
    set path [cell_path $design [dict get $cell block] [dict get $cell name]]
    puts $out "  cell_q\[$index\]\[$position\] = ~${path}.QN;"
    puts $out "  cell_d\[$index\]\[$position\] = ${path}.D;"
    incr position
  }
  incr index
}
puts $out "endtask"

# Clock pins, sampled in the high phase of a pulse: a cell behind a closed
# clock gate sees no edge
puts $out ""
puts $out "task automatic sample_clocks();"
set index 0
foreach chain $chains {
  set position 0
  foreach cell [dict get $chain cells] {
    set path [cell_path $design [dict get $cell block] [dict get $cell name]]
    puts $out "  cell_clock\[$index\]\[$position\] = ${path}.CLK;"
    incr position
  }
  incr index
}
puts $out "endtask"
close $out

puts "chain_bench: $chain_count chains of up to $longest cells from $chain_file"
