# Top clock tree finish

# Route the clock nets that reach no register, the trunk from the entry at
# the southwest corner to the partitions' clock pins, at double width and
# spacing. About 790 um of it runs to the farthest partition, which at
# minimum width would take most of the top's 330 ps share.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk
}
puts "Clock: $trunk trunk nets at double width and spacing on M6 and M7"
