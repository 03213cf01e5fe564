# Placed design check

# Fails on an unconstrained endpoint or a constraint that matches nothing in
# the mode that CHECK_SDC names, on a macro that is not legally placed, and
# on a supply pin that no supply net reaches. Run it in the router with the
# flow's environment.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "check: FAIL, $text"
  incr failures
}

# Count every object query of the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
puts "Reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}
puts "check constraints: [llength $unmatched] queries that match nothing"

# Unconstrained endpoints. The scan outputs are tied low until the chains
# are stitched after global placement, so they are listed apart.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
# In shift mode the SRAMs' clock gates stay closed, so their clock pins see
# no clock and their inputs end no timed path; those are listed apart too,
# as are the spare flops' clock pins, which are tied low.
set shift_mode [string match *_shift.sdc $::env(CHECK_SDC)]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ {}} [$inst getName]]
  }
}
set problems {}
set scan_outputs 0
set quiet_macro_pins 0
set spare_pins 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)} $line]} continue
  regsub {/[^/]+$} [string map {\\ {}} $line] {} owner
  if {[string match {scan_out\[*\]} $line]} {
    incr scan_outputs
  } elseif {$shift_mode && $owner in $macro_names} {
    incr quiet_macro_pins
  } elseif {[string match spare_* $owner]} {
    incr spare_pins
  } else {
    lappend problems $line
  }
}
foreach line $problems {
  fail "timing setup: $line"
}
puts "check timing setup: [llength $problems] problems, $scan_outputs unstitched scan outputs unconstrained,\
  $quiet_macro_pins SRAM pins without a clock in shift, $spare_pins pins of spare cells left out"

# Macros inside the core, fixed, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
puts "check macros: [llength $macros] placed"
set placement [with_output_to_variable text {check_placement -verbose}]
if {[regexp -nocase {violation|error} $text]} {
  fail "check_placement: [string trim $text]"
}

# Supplies: every supply pin on a net of its kind, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} {
        fail "supply pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$open_pins > 5} {
  fail "[expr {$open_pins - 5}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}
puts "check supplies: $open_pins supply pins unconnected"

puts "Placed check: $failures failures"
if {$failures > 0} {
  exit 1
}
