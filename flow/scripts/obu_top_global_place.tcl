# obu_top after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Return each port buffer to its pin. Global placement pulled the buffers of
# the register port's inputs 700 um toward their loads in the east strip,
# and the untouched nets from the pins then had 1.9 ns of slew (obu_top-15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(0.5 * $dbu)}]
set returned 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} continue
  set bterm ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} {
      set bterm [lindex [$net getBTerms] 0]
    }
  }
  if {$bterm eq ""} {
    utl::error FLW 945 "Port buffer [$inst getName] reaches no port."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  incr returned
}
puts "Ports: $returned port buffers returned to their pins"

# Add the spare cells once the chains are stitched and the port buffers are
# back at their pins
source [file join [file dirname [info script]] spare_cells.tcl]

# Buffer every wire over 300 um. Repair left reg_irq's 811 um from the east
# strip to its pin on the west edge with one buffer, which reached the port
# buffer at 1.14 ns against a slew limit of 0.32 ns (obu_top-30); its slew
# estimate on the placement had passed.
estimate_parasitics -placement
repair_design -max_wire_length 300
