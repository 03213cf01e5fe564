# Setup paths by unit

set level $::env(PATHS_LEVEL)
set stage $::env(PATHS_STAGE)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set label "path_groups $level $stage $mode"
puts "$label: running"

proc fail {text} {
  puts "$::label: FAIL, $text"
  exit 1
}

# Map start and end pins to units, first match first. The patterns are glob
# patterns on the full pin name, as the flat netlist names it (lane 1 is
# g_lane_1.u_lane_1). A port is the unit port, and an end at a clock gate's
# enable is the unit clock_gate. The timer also checks the clock muxes as
# gates, and those ends are the unit clock_mux.
set units {
  reset         "reset fan-out"           {reset_q1* reset_q2* reset$* pair_reset* u_core_reset/* u_reg_reset/*
                                           u_pair_?/core_reset}
  chain_hop     "chain hops"              {cmd_*_q* rsp_valid_q* rsp_data_q* rsp_out_* rpt_*_q* east_*
                                           u_pair_?/cmd_* u_pair_?/rsp_*}
  bist          "BIST status"             {u_bist/* bist_* *u_lane_?/u_cdf_*/compare_* *u_lane_?/u_cdf_*/bist_*
                                           *u_lane_?/u_tile_*/compare_* *u_lane_?/u_tile_*/bist_*}
  cdf_row       "CDF row stage"           {*u_lane_?/row* *u_lane_?/u_cdf_*}
  coder_stage1  "coder operand stage 1"   {*u_lane_?/u_coder/low_value* *u_lane_?/u_coder/difference*
                                           *u_lane_?/u_coder/high_odd* *u_lane_?/u_coder/zero* *u_lane_?/u_coder/term*}
  coder_stage2  "coder operand stage 2"   {*u_lane_?/u_coder/next_range* *u_lane_?/u_coder/low_add*}
  coder_state   "coder state"             {*u_lane_?/u_coder/range* *u_lane_?/u_coder/low* *u_lane_?/u_coder/shift*}
  adapt         "adaptation"              {*u_lane_?/new_row* *u_lane_?/u_adapt/*}
  carry_packer  "byte packer and carry"   {*u_lane_?/u_carry/* *u_lane_?/u_packer/* *u_lane_?/u_tile_*}
  regfile       "register file"           {u_regs/* u_reg_port/*}
  resolver      "resolver"                {u_packer/u_resolver/*}
  top_packer    "packer and aligner"      {u_packer/*}
}
set names {port port clock_gate "clock gates" clock_mux "clock mux gating" other other}
foreach {unit name patterns} $units {
  lappend names $unit $name
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach {unit text patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return other
}

proc end_unit {end} {
  set pin [$end pin]
  set cell [expr {[$pin is_top_level_port] ? "NULL" : [[$pin instance] liberty_cell]}]
  if {$cell ne "NULL" && [string match ICG* [$cell name]]} {
    return clock_gate
  }
  if {[$end is_gated_clock]} {
    return clock_mux
  }
  return [unit_of $pin]
}

proc require {file what} {
  if {$file eq "" || ![file readable $file]} {
    fail "no $what at '$file'"
  }
}

# Read the slow corner and the database
foreach library $::env(PATHS_LIBS) {
  require $library Liberty
}
set database $::env(PATHS_DB)
set sdc $::env(PATHS_SDC)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
require $database database
require $sdc constraints
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $database
puts "$label: read $database"

# Take the platform's wire values, with clock wires on M5 as the flow's
# clock tree stage sets them
source $::env(PATHS_RC)
set_wire_rc -clock -layer M5

# Read the extracted parasitics, or estimate them before routing
if {$spef ne ""} {
  require $spef parasitics
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[regexp {^[34]_} $stage]} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[regexp {^5_1_} $stage]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  fail "no estimate of parasitics for stage $stage, give its SPEF"
}
puts "$label: parasitics $parasitics"

# Check the extracted parasitics against the netlist. A driver without a
# load, such as a spare cell's open output, has no wire and is not counted.
if {$spef ne ""} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "cannot read the parasitic annotation report"
  }
  set missed 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      set pin [get_ports -quiet $driver]
    }
    if {![llength $pin]} {
      incr missed
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      incr missed
    }
  }
  set nets [llength [get_nets *]]
  puts "$label: $missed drivers with loads have no parasitics, of $nets nets"
  if {$missed > 0.01 * $nets} {
    fail "the parasitics in $spef do not fit the database"
  }
}

# Read the mode's constraints, on the built tree from the clock tree stage on
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "$label: constraints $sdc, clocks $clocks"

# Find the worst path to every endpoint
set limit $::env(PATHS_ENDPOINTS)
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1]
set per_group {}
foreach end $ends {
  dict incr per_group [$end path_group_name]
}
dict for {group count} $per_group {
  if {$count >= $limit} {
    fail "path group $group reaches the limit of $limit endpoints"
  }
}
set ends [lmap end $ends {
  if {abs([$end slack]) > 1e-6} continue
  set end
}]
if {![llength $ends]} {
  fail "no timed path"
}
set ends [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
set heading "$level $stage $mode, slow corner, $clocks clocks, parasitics $parasitics"
set report [list $heading "[llength $ends] timed endpoints in the path groups [join [dict keys $per_group] {, }]" ""]
puts "$label: [lindex $report 1]"

# Count the ends of each pair of units
set near [expr {$::env(PATHS_NEAR_PS) * 1e-12}]
set pairs {}
foreach end $ends {
  set key [list [unit_of [$end startpoint]] [end_unit $end]]
  set slack [$end slack]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 0 0 0]
  }
  lassign [dict get $pairs $key] worst count failing nearby
  incr count
  if {$slack < 0} {
    incr failing
  } elseif {$slack < $near} {
    incr nearby
  }
  dict set pairs $key [list [expr {min($worst, $slack)}] $count $failing $nearby]
}

# Write the pairs, worst first
file mkdir $out
set tsv [open $out/${mode}_groups.tsv w]
puts $tsv [join {start end endpoints worst_slack_ps failing near} \t]
set table [list "Worst slack by start and end unit" \
  [format "%-24s %-24s %9s %9s %8s %8s" start end endpoints "worst ps" failing "0-$::env(PATHS_NEAR_PS) ps"]]
foreach {key values} [lsort -stride 2 -real -index {1 0} $pairs] {
  lassign $key start end
  lassign $values worst count failing nearby
  set worst [format %.1f [expr {$worst * 1e12}]]
  puts $tsv [join [list $start $end $count $worst $failing $nearby] \t]
  lappend table [format "%-24s %-24s %9d %9s %8d %8d" [dict get $names $start] [dict get $names $end] \
    $count $worst $failing $nearby]
}
close $tsv
lappend report {*}$table ""
puts "$label: [llength $pairs] pairs of units in $out/${mode}_groups.tsv"
puts [join $table \n]

# Find the launch clock's arrival at a register's clock pin, for the clock
# edge that the data path's tag names
proc clock_arrival {pin clock edge} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]
          && $name eq $clock && $mark eq $edge && ($arrival eq "" || [$path arrival] > $arrival)} {
        set arrival [$path arrival]
      }
    }
    $paths finish
  }
  return $arrival
}

# Split the ten worst paths. The launch is the clock's arrival at the
# register, or at a port the input delay with its driver. The clock-to-output
# arc counts as cell delay, and a wire is a driver's output to a load's input.
set worst_tsv [open $out/${mode}_worst.tsv w]
puts $worst_tsv [join {rank slack_ps start_unit end_unit startpoint endpoint launch launch_ps cell_ps wire_ps
  arrival_ps capture_ps crpr_ps lvt rvt slvt other} \t]
set lines [list "Ten worst paths (ps)"]
set rank 0
foreach end [lrange $ends 0 9] {
  incr rank
  set start [$end startpoint]
  set points [$end points]
  set first [lindex $points 0]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> clock edge]} {
    fail "cannot read the clock of the path from [get_full_name $start]: [$first tag]"
  }
  set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]

  # Take the launch at the clock pin ahead of the startpoint, or at the port
  set cell 0.0
  set cells {}
  if {[$start is_top_level_port]} {
    set kind input
    set launch [expr {[$first arrival] - $edge_time}]
  } else {
    set kind clock
    set pins [[$end path] pins]
    set index [lsearch -exact $pins $start]
    set clock_pin [expr {$index < 0 ? "" : [lindex $pins $index+1]}]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
      fail "no clock pin ahead of [get_full_name $start]"
    }
    set clock_time [clock_arrival $clock_pin $clock $edge]
    if {$clock_time eq ""} {
      fail "no arrival of $clock $edge at [get_full_name $clock_pin]"
    }
    set launch [expr {$clock_time - $edge_time}]
    set cell [expr {[$first arrival] - $clock_time}]
    lappend cells [$start instance]
  }

  # Add up cell and wire delay along the data path
  set wire 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [expr {[$point arrival] - [$previous arrival]}]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      if {[$pin instance] ne [[$previous pin] instance]} {
        fail "cannot split the path at [get_full_name $pin]"
      }
      set cell [expr {$cell + $delay}]
      lappend cells [$pin instance]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }
  set arrival [expr {[$end data_arrival_time] - $edge_time}]
  if {abs($launch + $cell + $wire - $arrival) > 1e-14} {
    fail "the split of the path to [get_full_name [$end pin]] does not add up to its arrival"
  }

  # Count the flavours of the cells whose delay is counted
  set flavours {L 0 R 0 SL 0 other 0}
  foreach instance [lsort -unique $cells] {
    set master [[$instance liberty_cell] name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
    }
  }

  set start_unit [unit_of $start]
  set end_unit [end_unit $end]
  set ps [lmap value [list [$end slack] $launch $cell $wire $arrival [$end target_clk_delay] [$end crpr]] {
    format %.1f [expr {$value * 1e12}]
  }]
  lassign $ps slack launch cell wire arrival capture crpr
  puts $worst_tsv [join [list $rank $slack $start_unit $end_unit [get_full_name $start] [get_full_name [$end pin]] \
    $kind $launch $cell $wire $arrival $capture $crpr {*}[dict values $flavours]] \t]
  lappend lines [format "%2d %8s  %s to %s" $rank $slack [dict get $names $start_unit] [dict get $names $end_unit]]
  lappend lines "   from [get_full_name $start]" "   to   [get_full_name [$end pin]]"
  lappend lines [format "   launch (%s) %s, cell %s, wire %s, arrival %s, capture %s, crpr %s, cells L %d R %d SL %d other %d" \
    $kind $launch $cell $wire $arrival $capture $crpr {*}[dict values $flavours]]
}
close $worst_tsv
lappend report {*}$lines ""
puts "$label: ten worst paths in $out/${mode}_worst.tsv"
puts [join $lines \n]

# Count the standard cells by flavour
set counts {L 0 R 0 SL 0}
set spares 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    fail "cannot tell the threshold voltage of [$instance getName] ($name)"
  }
  dict incr counts $flavour
  if {[string match spare_* [$instance getName]]} {
    incr spares
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $database"
}
set vt [open $out/vt.tsv w]
puts $vt [join {flavour cells share_pct} \t]
set shares {}
foreach {flavour text} {L LVT R RVT SL SLVT} {
  set share [format %.2f [expr {100.0 * [dict get $counts $flavour] / $total}]]
  puts $vt [join [list $text [dict get $counts $flavour] $share] \t]
  lappend shares "$text [dict get $counts $flavour] ($share%)"
}
close $vt
set line "$total standard cells, [join $shares {, }], $spares spare cells among them"
lappend report "Threshold voltage share" $line
puts "$label: $line"

# Write the readable report
set channel [open $out/$mode.txt w]
puts $channel [join $report \n]
close $channel
puts "$label: done, tables in $out"
