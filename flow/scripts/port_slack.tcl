# Port slack of the top, from its layout or from its timing model

set side $::env(SLACK_SIDE)
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set out $::env(SLACK_OUT)
set offsets $::env(SLACK_OFFSETS)
set label "port_slack $side $corner $mode"
puts "$label: running"

proc fail {text} {
  puts "$::label: FAIL, $text"
  exit 1
}

foreach library $::env(SLACK_LIBS) {
  if {![file readable $library]} {
    fail "no Liberty at $library"
  }
  read_liberty $library
}

# Read the routed top with its parasitics, timed as its sign-off times it
if {$side eq "layout"} {
  read_verilog $::env(SLACK_NETLIST)
  link_design obu_top
  read_spef $::env(SLACK_SPEF)

  # Check that the parasitics belong to this netlist. A driver without a
  # load, such as a spare cell's open output, has no wire and is not counted.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "cannot read the parasitics' annotation report"
  }
  set unannotated 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net {}
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      incr unannotated
      continue
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      incr unannotated
    }
  }
  set nets [llength [get_nets *]]
  puts "$label: $unannotated of $nets nets with loads without parasitics ($drivers unannotated drivers in all)"
  if {$unannotated > 0.01 * $nets} {
    fail "the parasitics in $::env(SLACK_SPEF) do not fit the netlist"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # Every register that the mode clocks must be timed, or the slacks below
  # leave out the paths that end in it
  source [file join [file dirname [info script]] .. .. checks timed_registers.tcl]
  if {[catch {timed_registers $label $mode $::env(SLACK_UNTIMED) ""} untimed]} {
    fail $untimed
  }
  foreach fault $untimed {
    puts "$label: $fault"
  }
  if {[llength $untimed]} {
    fail "registers that the mode clocks are untimed"
  }

  # Record where each port budget starts. The budgets count from the clock's
  # arrival at a reference register, late for max and early for min, which
  # the model's wrapper must add to its own budgets.
  set channel [open $offsets w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach {bound extreme} {early min late max} {
      set arrival [dict values [dict filter [::clock_arrival::edges $vertex rise $extreme] key "$clock *"]]
      if {[llength $arrival] != 1} {
        fail "no single $bound arrival of $clock at [lindex [split $key ,] 1]"
      }
      puts $channel [format "%s %s %.3f" $clock $bound [expr {[lindex $arrival 0] * 1e12}]]
    }
  }
  close $channel
  puts "$label: reference arrivals in $offsets"
}

# Write and read the wrapper: the top as one Liberty cell
if {$side eq "model"} {
  set wrapper [file join [file dirname $out] obu_top_wrapper.v]
  set header [open $::env(SLACK_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $header line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z]\w*\s+\w+\s*\()} $line]} {
      break
    }
  }
  close $header
  set channel [open $wrapper w]
  puts $channel "module obu_top_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  obu_top u_top ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "$label: wrapper of [llength $names] ports in $wrapper"

  read_verilog $wrapper
  link_design obu_top_wrapper
  if {[get_cells -quiet u_top] eq "" || [get_property [get_cells u_top] ref_name] ne "obu_top"} {
    fail "the wrapper did not link obu_top as a Liberty cell"
  }
  set reference {}
  set channel [open $offsets]
  while {[gets $channel line] >= 0} {
    lassign $line clock bound time
    dict set reference $clock $bound $time
  }
  close $channel
  source $::env(SLACK_SDC)
  set_propagated_clock [all_clocks]
}

# Interfaces as the interface guide groups them
set interfaces {}
for {set link 0} {$link < 16} {incr link} {
  set bits {}
  for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
    lappend bits "sym_data\[$bit\]"
  }
  lappend interfaces "symbol link $link" [list "sym_valid\[$link\]" {*}$bits] [list "sym_ready\[$link\]"]
}
lappend interfaces \
  "output stream" {out_ready} {out_valid out_data* out_count* out_last out_abort} \
  "register port" {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata* reg_irq} \
  "resets" {core_rst_n reg_rst_n} {} \
  "test and BIST controls" {test_mode scan_en bist_mode} {bist_done bist_fail} \
  "scan" {scan_in*} {scan_out* shift_phase*}

# Worst slack of paths from the ports' first loads, or to the ports, and
# that path's credit for the clock path that its launch and capture share
proc worst {pins extreme} {
  # The report runs in a scope of its own and its errors are returned, not
  # raised, so the command is passed whole and its result checked.
  set error [with_output_to_variable report [list report_checks -through $pins -path_delay $extreme \
    -group_path_count 1 -endpoint_path_count 1 -digits 3]]
  if {$error ne ""} {
    fail "cannot report the paths through [llength $pins] pins: $error"
  }
  set worst ""
  set shared 0
  foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
      fail "cannot read the slack of a path through [llength $pins] pins"
    }
    set credit 0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> credit
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set shared [expr {abs($credit)}]
    }
  }
  return [list $worst $shared]
}

set extreme [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$extreme eq "max" ? "setup" : "hold"}]

# Write each worst slack, and the same path's slack without the credit for
# the clock path that launch and capture share. The model holds no shared
# path, so it is compared with the second figure. In shift mode the credit
# reaches about 20 ps, for the path from test_clk through the phase gates.
set channel [open $out w]
set timed 0
foreach {name inputs outputs} $interfaces {
  foreach direction {input output} ports [list $inputs $outputs] {
    if {![llength $ports]} continue
    set found [get_ports $ports]
    if {![llength $found]} {
      fail "$name has no port among $ports"
    }
    if {$direction eq "input"} {
      set nets [get_nets [lmap port $found {get_full_name $port}]]
      set pins [get_pins -quiet -of_objects $nets -filter "direction == input"]

      # Leave out ports held by case analysis: no path starts there, and
      # OpenSTA's search from a clock mux select never ends.
      set pins [lmap pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set pin
      }]
    } else {
      set pins $found
    }
    lassign [expr {[llength $pins] ? [worst $pins $extreme] : {{} 0}}] slack shared
    set shown [expr {$slack eq "" ? {- -} : [list [format %.1f $slack] [format %.1f [expr {$slack - $shared}]]]}]
    incr timed [expr {$slack ne ""}]
    puts $channel [join [list $name $direction $check $corner {*}$shown] \t]
    puts [format "  %-24s %-6s %-5s %8s ps, %8s ps without the shared clock path" $name $direction $check {*}$shown]
  }
}
close $channel
if {!$timed} {
  fail "no path is timed through any interface"
}
puts "$label: pass, $timed interfaces timed, slacks in $out"
