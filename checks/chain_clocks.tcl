# Shift clocks of the chain cells

set script chain_clocks
set need_parasitics 0
source [file join [file dirname [info script]] flat_design.tcl]

# Registers of each shift phase, by instance
set clock_of {}
foreach phase {0 1 2 3} {
  foreach pin [all_registers -clock shift_clk$phase -clock_pins] {
    regsub {/[^/]+$} [get_full_name $pin] {} cell
    dict lappend clock_of $cell $phase
  }
}

# A partition's cells shift on the phase of its column, the top's on phase 0
set file [open $::env(CHECK_CELLS)]
set faults {}
set counted {}
while {[gets $file line] >= 0} {
  lassign $line chain position block name
  if {[regexp {^u_pair_(\d+)$} $block -> pair]} {
    set expected [expr {$pair % 4}]
  } else {
    set expected 0
  }
  set phases [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : {}}]
  if {$phases eq [list $expected]} {
    dict incr counted "$block shift_clk$expected"
  } else {
    lappend faults "chain $chain cell $position $name on phases {$phases}, expected $expected"
  }
}
close $file

foreach key [lsort -dictionary [dict keys $counted]] {
  puts "$script: [dict get $counted $key] chain cells of [lindex $key 0] on [lindex $key 1]"
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "$script: $fault"
  }
  puts "$script: FAIL, [llength $faults] chain cells not on their phase"
  exit 1
}
puts "$script: pass, every chain passes from its partition's phase to shift_clk0"
