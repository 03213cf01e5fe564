# Port slack of the top, model against layout

lassign $argv table tolerance notes_file model_slow layout_slow model_fast layout_fast
set label port_slack

proc rows {path} {
  if {![file readable $path]} {
    puts "port_slack: FAIL, no slack file at $path"
    exit 1
  }
  set channel [open $path]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[llength [split $line \t]] != 5} {
      puts "port_slack: FAIL, unreadable line in $path: $line"
      exit 1
    }
    lassign [split $line \t] interface direction check corner slack
    dict set found [list $interface $direction $check $corner] $slack
  }
  close $channel
  if {![dict size $found]} {
    puts "port_slack: FAIL, $path is empty"
    exit 1
  }
  return $found
}

# Read the explained differences: interface, direction, check, corner, note
set notes {}
set channel [open $notes_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] interface direction check corner note
  dict set notes [list $interface $direction $check $corner] $note
}
close $channel

set model [dict merge [rows $model_slow] [rows $model_fast]]
set layout [dict merge [rows $layout_slow] [rows $layout_fast]]
if {[lsort [dict keys $model]] ne [lsort [dict keys $layout]]} {
  puts "port_slack: FAIL, the model and the layout give different rows"
  exit 1
}

set lines {}
set format "%-24s %-6s %-5s %-6s %10s %10s %10s  %s"
lappend lines [format $format interface path check corner "model ps" "layout ps" "diff ps" note]
set failures {}
dict for {key layout_slack} $layout {
  lassign $key interface direction check corner
  set model_slack [dict get $model $key]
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
    if {abs($difference) > $tolerance && ![dict exists $notes $key]} {
      lappend failures "$interface $direction $check $corner differs by $difference ps"
    }
  }
  set path [expr {$direction eq "input" ? "in" : "out"}]
  lappend lines [format $format $interface $path $check $corner $model_slack $layout_slack $difference $note]
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "$label: table in $table"

foreach failure $failures {
  puts "$label: FAIL, $failure, more than $tolerance ps with no note"
}
if {[llength $failures]} {
  exit 1
}
puts "$label: pass, every interface within $tolerance ps or explained"
