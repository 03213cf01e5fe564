# Wire length of the nets that the ECO touched

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum each touched net's routed wire, as the ECO's report lists them
set report [open $::env(ECO_REPORT)]
set total 0.0
set count 0
set missing 0
while {[gets $report line] >= 0} {
  if {![regexp {^net\t(.+)$} $line -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set total [expr {$total + double([$wire getLength]) / $dbu}]
  incr count
}
close $report
puts [format "eco_wire_length: %d nets, %.1f um of routed wire, %d named nets not in the layout" $count $total $missing]
