# Deliberately bad inputs for the checks' self-test

package require json
package require json::write

proc fail {text} {
  puts "bad_inputs: FAIL, $text"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "no file at $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The declaration of an instance, escaped or plain, up to its open bracket
proc declaration {name} {
  set quoted [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\. ( \\( ) \\) * \\* + \\+ ? \\? ^ \\^ | \\| \{ \\\{ \} \\\}} $name]
  return "(\\n\\s*\\S+\\s+)\\\\?${quoted}(\\s*\\()"
}

lassign $argv kind
switch $kind {
  swap {
    # Two chain cells change places: each takes the other's name
    lassign $argv kind chain_file netlist output chain first second
    set definition [json::json2dict [read_text $chain_file]]
    set cells [dict get [lindex [dict get $definition chains] $chain] cells]
    set names {}
    foreach position [list $first $second] {
      set cell [lindex $cells $position]
      set block [dict get $cell block]
      set name [dict get $cell name]
      if {[string match "$block/*" $name]} {
        set name [string range $name [string length $block/] end]
      }
      lappend names $name
    }
    lassign $names name_a name_b
    set text [read_text $netlist]
    foreach {from to} [list $name_a SWAPPED_A $name_b $name_a SWAPPED_A $name_b] {
      if {[regsub [declaration $from] $text "\\1\\\\$to \\2" text] != 1} {
        fail "no single instance $from in $netlist"
      }
    }
    write_text $output $text
    puts "bad_inputs: $output, chain $chain cells $first ($name_a) and $second ($name_b) swapped"
  }
  slvt {
    # Every RVT cell made SLVT
    lassign $argv kind netlist output
    set text [read_text $netlist]
    set count [regsub -all {_ASAP7_75t_R(\s)} $text {_ASAP7_75t_SL\1} text]
    write_text $output $text
    puts "bad_inputs: $output, $count RVT cells made SLVT"
  }
  clock {
    # A chain of buffers ahead of one partition's core_clk pin
    lassign $argv kind netlist output partition stages
    set text [read_text $netlist]
    if {![regexp -indices "\\n\\s*lane_pair\\s+\\\\?${partition}\\s*\\(" $text span]} {
      fail "no partition $partition in $netlist"
    }
    set start [lindex $span 1]
    set end [string first ";" $text $start]
    set body [string range $text $start $end]
    if {![regexp {\.core_clk\(([^()]+)\)} $body -> clock_net]} {
      fail "$partition has no core_clk connection"
    }
    regsub {\.core_clk\([^()]+\)} $body ".core_clk(bad_clock_$stages)" body
    set buffers ""
    set previous [string trim $clock_net]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      append buffers "  wire bad_clock_$stage;\n"
      append buffers "  BUFx2_ASAP7_75t_R bad_clock_buffer_$stage (.A($previous), .Y(bad_clock_$stage));\n"
      set previous bad_clock_$stage
    }
    set text [string replace $text $start $end $body]
    set close [string last "endmodule" $text]
    set text [string replace $text $close [expr {$close + 8}] "${buffers}endmodule"]
    write_text $output $text
    puts "bad_inputs: $output, $stages buffers ahead of $partition/core_clk"
  }
  short {
    # One chain cut short, its length field following it
    lassign $argv kind chain_file output chain count
    set definition [json::json2dict [read_text $chain_file]]
    set chains {}
    set index 0
    foreach entry [dict get $definition chains] {
      set cells [dict get $entry cells]
      if {$index == $chain} {
        set cells [lrange $cells $count end]
      }
      set cell_objects [lmap cell $cells {
        json::write object name [json::write string [dict get $cell name]] \
          inverted [dict get $cell inverted] block [json::write string [dict get $cell block]]
      }]
      lappend chains [json::write object \
        scan_in [json::write string [dict get $entry scan_in]] \
        scan_out [json::write string [dict get $entry scan_out]] \
        length [llength $cells] output_inverted [dict get $entry output_inverted] \
        cells [json::write array {*}$cell_objects]]
      incr index
    }
    json::write indented 0
    write_text $output [json::write object design [json::write string [dict get $definition design]] \
      chains [json::write array {*}$chains]]
    puts "bad_inputs: $output, chain $chain without its first $count cells"
  }
  default {
    fail "usage: bad_inputs.tcl swap|slvt|clock|short ARGUMENTS"
  }
}
