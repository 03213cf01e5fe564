# Core clock insertion and skew through the hierarchy

set script clock_tree
set need_parasitics 1
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set limits {}
foreach name {insertion skew top_insertion top_skew partition_insertion partition_skew} {
  dict set limits $name $::env(CHECK_[string toupper $name]_PS)
}

# Arrival of the rising core clock, midway between early and late, so that
# the derates of the timing corner do not count as skew
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Partition clock pins, fed by the top's tree
set pin_arrival {}
foreach partition $partitions {
  dict set pin_arrival $partition [arrival [get_pins $partition/core_clk]]
}

# Every register clock pin on core_clk, by level; macros are listed apart
set registers {}
set macros {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} cell
  set block top
  regexp {^(u_pair_\d+)/} $name -> block
  if {[get_property [get_cells $cell] ref_name] eq "fakeram_256x128"} {
    lappend macros [arrival $pin]
  } else {
    dict lappend registers $block [arrival $pin]
  }
}
if {[dict size $registers] != 9} {
  puts "$script: FAIL, core_clk reaches registers in [dict size $registers] levels, not the top and 8 partitions"
  exit 1
}

set failures 0
proc judge {name value limit text} {
  global failures script
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: %s, %.1f ps (at most %s) %s" $script $name $verdict $value $limit $text]
}

# Whole tree, from the core_clk port to every register
set all {}
dict for {block values} $registers {
  lappend all {*}$values
}
puts "$script: $corner, [llength $all] registers and [llength $macros] macros on core_clk"
set insertion [tcl::mathfunc::max {*}$all]
set skew [spread $all]
judge insertion $insertion [dict get $limits insertion] "to the latest register"
judge skew $skew [dict get $limits skew] "over every register of both levels"

# Top tree to the partition clock pins
set pins [dict values $pin_arrival]
judge top_insertion [tcl::mathfunc::max {*}$pins] [dict get $limits top_insertion] "to the latest partition clock pin"
judge top_skew [spread $pins] [dict get $limits top_skew] "across the eight partition clock pins"

# Each partition's tree, from its clock pin
set worst_insertion 0.0
set worst_skew 0.0
puts [format "%-10s %10s %12s %10s" level pin_ps insertion_ps skew_ps]
dict for {block values} $registers {
  if {$block eq "top"} {
    puts [format "%-10s %10s %12.1f %10.1f" top - [tcl::mathfunc::max {*}$values] [spread $values]]
    continue
  }
  set pin [dict get $pin_arrival $block]
  set inside [lmap value $values {expr {$value - $pin}}]
  set block_insertion [tcl::mathfunc::max {*}$inside]
  set block_skew [spread $inside]
  puts [format "%-10s %10.1f %12.1f %10.1f" $block $pin $block_insertion $block_skew]
  set worst_insertion [expr {max($worst_insertion, $block_insertion)}]
  set worst_skew [expr {max($worst_skew, $block_skew)}]
}
judge partition_insertion $worst_insertion [dict get $limits partition_insertion] "from a partition clock pin, worst copy"
judge partition_skew $worst_skew [dict get $limits partition_skew] "within a partition, worst copy"
if {[llength $macros] > 0} {
  puts [format "%s: SRAM clock pins from %.1f to %.1f ps (not judged)" $script \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}

puts [format "FIGURE clock_insertion_ps_%s %.1f" $corner $insertion]
puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
if {$failures > 0} {
  puts "$script: FAIL, $failures items over their limit at $corner"
  exit 1
}
puts "$script: pass, $corner"
