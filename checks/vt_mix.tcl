# Vt mix over every level

lassign $argv top_netlist pair_netlist limit_pct
if {$limit_pct eq ""} {
  puts "vt_mix: FAIL, usage: vt_mix.tcl TOP_NETLIST PARTITION_NETLIST LIMIT_PCT"
  exit 1
}

proc bump {counts_name module key} {
  upvar $counts_name counts
  set value 0
  if {[dict exists $counts $module $key]} {
    set value [dict get $counts $module $key]
  }
  dict set counts $module $key [expr {$value + 1}]
}

# Kit cells of each module by flavour, and the instances of other modules.
# Tap, fill and decap cells are physical only and are not counted, nor are
# the spare cells, which carry no logic until a change uses them.
proc count_cells {netlist} {
  if {![file readable $netlist]} {
    puts "vt_mix: FAIL, no netlist at $netlist"
    exit 1
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set counts {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      foreach key {LVT RVT SLVT physical spare} {
        dict set counts $module $key 0
      }
      continue
    }
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
    if {$master in {module input output inout wire assign}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
      bump counts $module physical
    } elseif {[string match spare_* [string trimleft $name \\]]} {
      bump counts $module spare
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      bump counts $module [dict get {R RVT L LVT SL SLVT} $flavour]
    } else {
      bump counts $module "instance $master"
    }
  }
  return $counts
}

set top_counts [count_cells $top_netlist]
set pair_counts [count_cells $pair_netlist]
if {![dict exists $top_counts obu_top] || ![dict exists $pair_counts lane_pair]} {
  puts "vt_mix: FAIL, obu_top or lane_pair is not defined in the netlists"
  exit 1
}
set top [dict get $top_counts obu_top]
set pair [dict get $pair_counts lane_pair]

# Every instance that is no kit cell must be a partition or a macro
set copies 0
foreach level [list $top $pair] {
  dict for {key value} $level {
    if {![string match "instance *" $key]} continue
    set master [lindex $key 1]
    if {$master eq "lane_pair"} {
      set copies $value
    } elseif {$master ne "fakeram_256x128"} {
      puts "vt_mix: FAIL, instance of unknown cell $master"
      exit 1
    }
  }
}
if {$copies != 8} {
  puts "vt_mix: FAIL, the top holds $copies partitions, not 8"
  exit 1
}

# Table and share
puts [format "%-12s %6s %8s %8s %8s %8s" level copies cells LVT RVT SLVT]
set total {LVT 0 RVT 0 SLVT 0}
foreach {name level count} [list lane_pair $pair $copies obu_top $top 1] {
  set cells [expr {[dict get $level LVT] + [dict get $level RVT] + [dict get $level SLVT]}]
  puts [format "%-12s %6d %8d %8d %8d %8d" $name $count $cells \
    [dict get $level LVT] [dict get $level RVT] [dict get $level SLVT]]
  foreach flavour {LVT RVT SLVT} {
    dict set total $flavour [expr {[dict get $total $flavour] + $count * [dict get $level $flavour]}]
  }
}
set cells [expr {[dict get $total LVT] + [dict get $total RVT] + [dict get $total SLVT]}]
puts [format "%-12s %6s %8d %8d %8d %8d" total "" $cells [dict get $total LVT] [dict get $total RVT] [dict get $total SLVT]]
set physical [expr {$copies * [dict get $pair physical] + [dict get $top physical]}]
puts "vt_mix: $physical tap, fill and decap cells are not counted"
set spares [expr {$copies * [dict get $pair spare] + [dict get $top spare]}]
puts "vt_mix: $spares spare cells left out"
if {$cells == 0} {
  puts "vt_mix: FAIL, no kit cells counted"
  exit 1
}
set share [expr {100.0 * [dict get $total SLVT] / $cells}]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$share > $limit_pct} {
  puts [format "vt_mix: FAIL, SLVT is %.2f%% of %d cells (at most %s%%)" $share $cells $limit_pct]
  exit 1
}
puts [format "vt_mix: pass, SLVT is %.2f%% of %d cells (at most %s%%)" $share $cells $limit_pct]
