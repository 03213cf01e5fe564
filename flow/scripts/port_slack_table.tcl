# Port slack of the top, model against layout

lassign $argv mode table tolerance notes_file model_slow layout_slow model_fast layout_fast
set label port_slack
puts "$label: $mode mode, model against layout"

# Read a side's rows: interface, direction, check, corner, worst slack, and
# the worst slack without the credit for a shared clock path
proc rows {path} {
  if {![file readable $path]} {
    puts "port_slack: FAIL, no slack file at $path"
    exit 1
  }
  set channel [open $path]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[llength [split $line \t]] != 6} {
      puts "port_slack: FAIL, unreadable line in $path: $line"
      exit 1
    }
    lassign [split $line \t] interface direction check corner slack unshared
    dict set found [list $interface $direction $check $corner] [list $slack $unshared]
  }
  close $channel
  if {![dict size $found]} {
    puts "port_slack: FAIL, $path is empty"
    exit 1
  }
  return $found
}

# Read the explained differences of the mode: mode, interface, direction,
# check, corner, note
set notes {}
set channel [open $notes_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength [split $line \t]] != 6} {
    puts "port_slack: FAIL, unreadable note in $notes_file: $line"
    exit 1
  }
  lassign [split $line \t] note_mode interface direction check corner note
  if {$note_mode eq $mode} {
    dict set notes [list $interface $direction $check $corner] $note
  }
}
close $channel

set model [dict merge [rows $model_slow] [rows $model_fast]]
set layout [dict merge [rows $layout_slow] [rows $layout_fast]]
if {[lsort [dict keys $model]] ne [lsort [dict keys $layout]]} {
  puts "port_slack: FAIL, the model and the layout give different rows"
  exit 1
}

# The wrapper counts every budget from the late arrival at the reference
# register. At an output that equals the layout's earlier arrival plus its
# credit for the clock path shared with the launching register, so the two
# compare as they are. At an input the model's check holds the capture
# clock with no path shared with the reference register, so the layout is
# compared without its credit. The credit is shown beside them.
set lines {}
set format "%-24s %-6s %-5s %-6s %10s %10s %10s %10s  %s"
lappend lines [format $format interface path check corner "model ps" "layout ps" "shared ps" "diff ps" note]
set failures {}
set compared 0
dict for {key layout_slacks} $layout {
  lassign $key interface direction check corner
  lassign $layout_slacks layout_shown layout_slack
  lassign [dict get $model $key] model_shown model_slack
  if {$direction eq "output"} {
    set layout_slack $layout_shown
    set model_slack $model_shown
  }
  set shared [expr {$layout_shown eq "-" ? "-" : [format %.1f [expr {$layout_shown - [lindex $layout_slacks 1]}]]}]
  set note [expr {[dict exists $notes $key] ? [dict get $notes $key] : ""}]
  if {$model_slack eq "-" && $layout_slack eq "-"} {
    set difference -
    if {$note eq ""} {
      set note "no timed path in either"
    }
  } elseif {$model_slack eq "-" || $layout_slack eq "-"} {
    set difference ?
    if {![dict exists $notes $key]} {
      lappend failures "$interface $direction $check $corner is timed in one of the two only"
    }
  } else {
    set difference [format %.1f [expr {$model_slack - $layout_slack}]]
    incr compared
    if {abs($difference) > $tolerance && ![dict exists $notes $key]} {
      lappend failures "$interface $direction $check $corner differs by $difference ps"
    }
  }
  set path [expr {$direction eq "input" ? "in" : "out"}]
  lappend lines [format $format $interface $path $check $corner $model_shown $layout_shown $shared $difference $note]
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "$label: table in $table"

foreach failure $failures {
  puts "$label: FAIL, $failure, more than $tolerance ps with no note"
}
if {!$compared} {
  puts "$label: FAIL, no interface is timed in both the model and the layout"
}
if {[llength $failures] || !$compared} {
  exit 1
}
puts "$label: pass, every interface in $mode mode within $tolerance ps or explained"
