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

# Find the core clock mux: walk back from a register of the packer through
# the tree's buffers to the first other gate
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_packer/* [string map {\\ {}} [$inst getName]]] &&
      [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set net [[$flop findITerm CLK] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB|CKINV|INV)} [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
if {$driver eq ""} {
  utl::error FLW 962 "No clock mux found behind [$flop getName]."
}

# Delay the top's own registers behind the mux by two buffers. The tree
# builder balances them against the partitions' registers from the views,
# and at the fast corner some partitions still came later than the mean of
# the top's registers, which the link inputs' budgets count from, so their
# links failed hold by up to 42 ps. The nets from the pins to the
# partitions carry no buffers, so the clock is moved instead.
foreach stage {1 2} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] \
    -buffer_name core_register_delay_$stage -net_name core_register_delay_$stage
}
puts "Clock: two buffers after [$driver getName] ([[$driver getMaster] getName]) delay the top's registers"
