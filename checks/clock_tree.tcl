# Core clock insertion and skew through the hierarchy

set script clock_tree
set need_parasitics 1
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set limits {}
foreach name {insertion skew top_insertion top_skew partition_insertion partition_skew} {
  dict set limits $name $::env(CHECK_[string toupper $name]_PS)
}

# Arrival of the rising core clock at a pin, midway between early and late
# (the nominal arrival, since the derates are 0.95 and 1.05) and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Count insertion from the core_clk pin. The SDC's driving cell on the port
# adds its own delay ahead of the pin, which belongs to the driver outside.
set entry_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
if {[llength $entry_loads] != 1} {
  puts "$script: FAIL, the core_clk port drives [llength $entry_loads] pins, not its port buffer alone"
  exit 1
}
set entry [arrival $entry_loads]
set late_entry [late_arrival $entry_loads]
puts [format "%s: core_clk reaches %s at %.1f ps nominal, %.1f ps late (driving cell and port wire)" \
  $script [get_full_name $entry_loads] $entry $late_entry]

# Partition clock pins, fed by the top's tree
set pin_arrival {}
set late_pin_arrival {}
foreach partition $partitions {
  set pin [get_pins $partition/core_clk]
  dict set pin_arrival $partition [expr {[arrival $pin] - $entry}]
  dict set late_pin_arrival $partition [expr {[late_arrival $pin] - $late_entry}]
}

# Every register and SRAM clock pin on core_clk, by level
set registers {}
set late_all {}
set macro_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} cell
  set block top
  regexp {^(u_pair_\d+)/} $name -> block
  if {[get_property [get_cells $cell] ref_name] eq "fakeram_256x128"} {
    incr macro_count
  }
  dict lappend registers $block [expr {[arrival $pin] - $entry}]
  lappend late_all [expr {[late_arrival $pin] - $late_entry}]
}
if {[dict size $registers] != 9} {
  puts "$script: FAIL, core_clk reaches registers in [dict size $registers] levels, not the top and 8 partitions"
  exit 1
}
if {$macro_count != 64} {
  puts "$script: FAIL, core_clk reaches $macro_count SRAM clock pins, not 64"
  exit 1
}

# Every register that func mode clocks, clocked
source [file join [file dirname [info script]] timed_registers.tcl]
if {[catch {timed_registers $script func $::env(CHECK_UNTIMED) "clock_%s_pins_$corner"} untimed]} {
  puts "$script: FAIL, $untimed"
  exit 1
}
if {[llength $untimed]} {
  foreach fault $untimed {
    puts "$script: $fault"
  }
  puts "$script: FAIL, registers that func mode clocks are untimed at $corner"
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

# Whole tree, from the core_clk pin to every register and SRAM clock pin:
# nominal, then late with the timing corner's derate
set all {}
dict for {block values} $registers {
  lappend all {*}$values
}
puts "$script: $corner, [llength $all] clock pins on core_clk, $macro_count of them SRAMs"
set insertion [tcl::mathfunc::max {*}$all]
set skew [spread $all]
set late_insertion [tcl::mathfunc::max {*}$late_all]
set late_skew [spread $late_all]
judge insertion $insertion [dict get $limits insertion] "nominal, from the core_clk pin to the latest clock pin"
judge late_insertion $late_insertion [dict get $limits insertion] "late-derated, from the core_clk pin to the latest clock pin"
judge skew $skew [dict get $limits skew] "nominal, over every clock pin of both levels"
judge late_skew $late_skew [dict get $limits skew] "late-derated, over every clock pin of both levels"

# Top tree to the partition clock pins
set pins [dict values $pin_arrival]
set late_pins [dict values $late_pin_arrival]
judge top_insertion [tcl::mathfunc::max {*}$pins] [dict get $limits top_insertion] \
  [format "nominal, to the latest partition clock pin (%.1f ps late-derated)" [tcl::mathfunc::max {*}$late_pins]]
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

puts [format "FIGURE clock_insertion_ps_%s %.1f" $corner $insertion]
puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
puts [format "FIGURE clock_late_insertion_ps_%s %.1f" $corner $late_insertion]
puts [format "FIGURE clock_late_skew_ps_%s %.1f" $corner $late_skew]
if {$failures > 0} {
  puts "$script: FAIL, $failures items over their limit at $corner"
  exit 1
}
puts "$script: pass, $corner"
