# Scan chain definition

# Traces every chain of a routed database back from its scan output and
# writes it in shift order. A cell is inverted when it holds the complement
# of the bit that entered at scan_in. At the top, a partition's segment is
# taken from that partition's own definition (PARTITION_CHAINS).
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set design [$block getName]

proc chain_name {object} {
  string map {\\ {}} [$object getName]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The instance that drives a net, or the port when none does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return {}
}

# Partition segments, from the partition's definition, which this script
# writes one field or cell a line
set segments {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set file [open $::env(PARTITION_CHAINS)]
  set chain {}
  foreach line [split [read $file] \n] {
    if {[regexp {"(scan_in|scan_out|length|output_inverted)": "?([^",]*)"?,?$} $line -> key value]} {
      dict set chain $key $value
    } elseif {[regexp {\{"name": "(.*)", "inverted": (true|false), "block": "[^"]*"\}} $line -> name flipped]} {
      dict lappend chain cells [dict create name $name inverted $flipped]
    } elseif {[string trim $line] in {"\}" "\},"} && [dict exists $chain scan_out]} {
      dict set segments [dict get $chain scan_out] $chain
      set chain {}
    }
  }
  close $file
  if {[dict size $segments] == 0} {
    error "Scan: no chain read from $::env(PARTITION_CHAINS)"
  }
}

# Walk each chain back from its scan output to its scan input
set chains {}
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {chain_name $port}]] {
  if {![string match scan_out* $bterm]} continue
  set port [$block findBTerm $bterm]
  set net [$port getNet]
  set steps {}
  set scan_in ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "Scan: $bterm is cut at net [chain_name $net]"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set scan_in [chain_name $object]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend steps [list flop [chain_name $inst]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      lappend steps [list invert]
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      set pin [[$object getMTerm] getName]
      if {![dict exists $segments $pin]} {
        error "Scan: no definition for [chain_name $inst]/$pin"
      }
      lappend steps [list segment [chain_name $inst] [dict get $segments $pin]]
      set net [[$inst findITerm [dict get $segments $pin scan_in]] getNet]
    } else {
      error "Scan: $bterm passes [chain_name $inst] ($master)"
    }
    if {$net eq "NULL"} {
      error "Scan: $bterm is cut at [chain_name $inst]"
    }
  }

  # Count inversions forward from scan_in
  set inverted 0
  set cells {}
  foreach step [lreverse $steps] {
    switch [lindex $step 0] {
      invert {
        set inverted [expr {!$inverted}]
      }
      flop {
        lappend cells [list [lindex $step 1] $inverted $design]
        set inverted [expr {!$inverted}]
      }
      segment {
        lassign $step kind inst chain
        foreach cell [dict get $chain cells] {
          lappend cells [list "$inst/[dict get $cell name]" \
            [expr {$inverted ^ [string is true [dict get $cell inverted]]}] $inst]
        }
        set inverted [expr {$inverted ^ [string is true [dict get $chain output_inverted]]}]
      }
    }
  }
  lappend chains [list $scan_in $bterm $cells $inverted]
  puts "Scan: $scan_in to $bterm, [llength $cells] flops, output [expr {$inverted ? {inverted} : {upright}}]"
}

# Write the definition
set out [open $::env(CHAIN_FILE) w]
puts $out "\{"
puts $out "  \"design\": [json_string $design],"
puts $out "  \"chains\": \["
set chain_index 0
foreach chain $chains {
  lassign $chain scan_in scan_out cells inverted
  puts $out "    \{"
  puts $out "      \"scan_in\": [json_string $scan_in],"
  puts $out "      \"scan_out\": [json_string $scan_out],"
  puts $out "      \"length\": [llength $cells],"
  puts $out "      \"output_inverted\": [expr {$inverted ? true : false}],"
  puts $out "      \"cells\": \["
  set lines {}
  foreach cell $cells {
    lassign $cell name flipped where
    lappend lines "        \{\"name\": [json_string $name], \"inverted\": [expr {$flipped ? true : false}], \"block\": [json_string $where]\}"
  }
  puts $out [join $lines ",\n"]
  puts $out "      \]"
  incr chain_index
  puts $out [expr {$chain_index < [llength $chains] ? "    \}," : "    \}"}]
}
puts $out "  \]"
puts $out "\}"
close $out
puts "Scan: [llength $chains] chains written to $::env(CHAIN_FILE)"
