# Registers that a timing session leaves out

# timed_registers LABEL MODE TABLE FIGURE
#
# Counts the register clock pins whose clock launches nothing and the
# register data pins that neither a setup nor a hold check reaches, after
# the session's timing. Returns the faults: pins that no row of TABLE lists
# for MODE, and rows that list nothing although their level is in the
# session. A clock pin counts as clocked only where an output of its
# register has an arrival launched from that pin, because OpenSTA gives a
# register clock pin a clock even where only the falling edge reaches it.
# FIGURE, if not empty, is the format of the session's FIGURE names, with
# %s for unclocked and unreached.
proc timed_registers {label mode table figure} {
  set rows [untimed_rows $table $mode]
  set levels [timed_levels]

  # Bring arrivals and slacks up to date
  worst_slack -max

  # Clock pins, and the registers whose clock launches nothing
  set clock_pins 0
  set unclocked {}
  set unclocked_cells {}
  foreach pin [all_registers -clock_pins] {
    incr clock_pins
    if {![launches $pin]} {
      set name [get_full_name $pin]
      lappend unclocked $name
      dict set unclocked_cells [file dirname $name] 1
    }
  }

  # Data pins of the clocked registers: held constant by case analysis or a
  # tied input, or ended by no timed path
  set data_pins 0
  set held {}
  set unreached {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[dict exists $unclocked_cells [file dirname $name]]} continue
    incr data_pins
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held $name
    } elseif {![reached $pin]} {
      lappend unreached $name
    }
  }
  puts "$label: $clock_pins register clock pins, [llength $unclocked] carry no clock"
  puts "$label: $data_pins data pins of clocked registers, [llength $held] held constant,\
    [llength $unreached] reached by no timed path"

  # Set each pin against the rows of its kind
  set faults {}
  set counts [lrepeat [llength $rows] 0]
  foreach kind {clock held data} pins [list $unclocked $held $unreached] {
    set left {}
    foreach name $pins {
      set index [untimed_row $rows $levels $kind $name]
      if {$index < 0} {
        lappend left $name
      } else {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
    set text [dict get {clock "carries no clock" held "is held constant" data "is reached by no timed path"} $kind]
    foreach name [lrange $left 0 9] {
      lappend faults "$name $text, and no row lists it"
    }
    if {[llength $left] > 10} {
      lappend faults "[expr {[llength $left] - 10}] more pins of the same kind"
    }
    dict set listed $kind [expr {[llength $pins] - [llength $left]}]
    dict set unlisted $kind [llength $left]
  }
  foreach row $rows count $counts {
    lassign $row level pattern kind reason line
    if {$level ne "*" && $level ni $levels} continue
    puts [format "%s:   %6d %-5s %s %s: %s" $label $count $kind $level $pattern $reason]
    if {$count == 0} {
      lappend faults "line $line of [file tail $table] ($level $kind $pattern) lists nothing in $mode mode"
    }
  }
  puts "$label: unclocked [llength $unclocked] ([dict get $listed clock] listed),\
    unreached [llength $unreached] ([dict get $listed data] listed), held [llength $held] ([dict get $listed held] listed)"
  if {$figure ne ""} {
    puts "FIGURE [format $figure unclocked] [llength $unclocked]"
    puts "FIGURE [format $figure unreached] [llength $unreached]"
  }
  return $faults
}

# Whether a register's clock pin launches an arrival at one of its outputs
proc launches {clock_pin} {
  set cell [get_cells -of_objects $clock_pin]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach vertex [$output vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[lindex [$path pins] 1] eq $clock_pin} {
            $paths finish
            return 1
          }
        }
        $paths finish
      }
    }
  }
  return 0
}

# Whether a setup or a hold check ends at a pin
proc reached {pin} {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      return 1
    }
  }
  return 0
}

# Levels of the linked design: the partition alone, the top alone, the top
# with the partitions as their timing views, or both levels flat. Rows of
# views and flat name a pin from the top.
proc timed_levels {} {
  set top [current_design]
  if {$top ne "obu_top" || ![llength [get_cells -quiet -filter "ref_name == lane_pair" u_pair_*]]} {
    return [list $top]
  } elseif {[llength [get_lib_cells -quiet */lane_pair]]} {
    return {obu_top views}
  }
  return {obu_top lane_pair flat}
}

# Rows of the table for a mode: level, pin pattern inside the level, kind
# (clock, held or data), reason, and the line they stand on
proc untimed_rows {table mode} {
  if {![file readable $table]} {
    error "no table of untimed registers at $table"
  }
  set channel [open $table]
  set rows {}
  set line 0
  while {[gets $channel text] >= 0} {
    incr line
    if {[string match #* $text] || [string trim $text] eq ""} continue
    set fields [split $text \t]
    if {[llength $fields] != 5} {
      close $channel
      error "unreadable line $line in $table: $text"
    }
    lassign $fields modes level pattern kind reason
    set known [expr {$modes eq "*" || [llength [lmap name [split $modes ,] {
      if {$name in {func shift bist}} continue
      set name
    }]] == 0}]
    if {!$known || $kind ni {clock held data} || $level ni {* lane_pair obu_top views flat}} {
      close $channel
      error "line $line of $table names modes '$modes', kind '$kind' and level '$level'"
    }
    if {$modes eq "*" || $mode in [split $modes ,]} {
      lappend rows [list $level $pattern $kind $reason $line]
    }
  }
  close $channel
  return $rows
}

# The first row of a kind that lists a pin. In the top a partition's pin
# is named inside the partition for the rows of lane_pair, and from the top
# for those of flat.
proc untimed_row {rows levels kind name} {
  set names [list [lindex $levels 0] $name]
  if {"flat" in $levels} {
    if {[regexp {^u_pair_\d+/(.*)$} $name -> inner]} {
      set names [list lane_pair $inner]
    }
    lappend names flat $name
  } elseif {"views" in $levels} {
    lappend names views $name
  }
  set index 0
  foreach row $rows {
    lassign $row row_level pattern row_kind
    if {$row_kind eq $kind} {
      foreach {level inner} $names {
        if {$row_level in [list * $level] && [string match $pattern $inner]} {
          return $index
        }
      }
    }
    incr index
  }
  return -1
}
