# Top clock tree finish

# Route the clock nets that reach no register, the trunk from the entry at
# the southwest corner to the partitions' clock pins, at double width and
# spacing. About 790 um of it runs to the farthest partition, which at
# minimum width would take most of the top's 300 ps share.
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

# Clock the last stage of the partitions' reset pipeline two buffer levels
# below the core clock mux. In shift mode it launches the partitions' reset
# across the die on shift_clk0, and the partitions of column 1 take it on
# shift_clk1 1 ns later, 390 ps earlier in their tree than the top's
# registers are clocked. Balanced with the top's registers behind their leaf
# buffers, the path missed setup by 15 ps (obu_top-24). Two levels up from
# its leaf it passed until the spare cells of the base layout gave the shift
# clock's branch to the mux a detour by the north edge, 145 ps longer, and it
# missed by 51 ps (obu_top-base-1). Clocked at the mux it passed by 29 ps, but
# 137 ps ahead of the latest register, over the skew limit of 100 ps
# (obu_top-base-2). The reset tree now takes the shorter way to column 1.
set reset_flop [$block findInst {pair_reset$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  utl::error FLW 971 "The partitions' reset pipeline register pair_reset was not found."
}
set clock_pin [$reset_flop findITerm CLK]
set nets [list [$clock_pin getNet]]
for {set level 0} {$level < 12} {incr level} {
  set driver [[[lindex $nets end] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} break
  lappend nets [[$driver findITerm A] getNet]
}
if {[llength $nets] < 3} {
  utl::error FLW 976 "pair_reset is only [expr {[llength $nets] - 1}] buffer levels below the core clock mux."
}
set net [lindex $nets end-2]
$clock_pin disconnect
$clock_pin connect $net
puts "Clock: pair_reset clocked from [$net getName], two levels below the mux, driven by [[[$net getFirstOutput] getInst] getName]"

# Clock bist_done two buffer levels below the core clock mux, through a copy
# of its bank's gate beside the buffer that drives that level. It stands
# beside the mux, 700 um from its pin on the south edge, and at 1.000 ns it
# missed its 440 ps output budget by 31 ps behind the gate's copy at its
# leaf (obu_top-30). One level below the mux it passed by 66 ps, but its
# clock came 80 ps ahead of the mean of the port registers, over the 50 ps
# that sign-off allows (obu_top-35). A register beside its pin would have
# moved the 700 um onto the enable and data of the BIST controller and a
# clock branch of its own across the die. A gate beside the register, where
# bist_fail's stood in the south strip, made every register behind the
# driving buffer 20 ps later (obu_top-31, obu_top-32); bist_fail keeps its
# leaf and passed by 46 ps there (obu_top-29).
set status_net [lindex $nets end-2]
set status_driver [[$status_net getFirstOutput] getInst]
foreach name {u_bist/done$_SDFFE_PP0P_} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    utl::error FLW 977 "The BIST status register $name was not found."
  }
  set register_clock [$register findITerm CLK]
  set bank_gate [[[$register_clock getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$bank_gate getMaster] getName]]} {
    utl::error FLW 978 "$name is clocked by [$bank_gate getName], not by its bank's gate."
  }
  set stem [string map {/ _ \$ _} [lindex [split $name \$] 0]]
  set gate [odb::dbInst_create $block [$bank_gate getMaster] u_cg_status_${stem}]
  set gated [odb::dbNet_create $block u_cg_status_${stem}_clk]
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect $status_net
  [$gate findITerm ENA] connect [[$bank_gate findITerm ENA] getNet]
  [$gate findITerm SE] connect [[$bank_gate findITerm SE] getNet]
  [$gate findITerm GCLK] connect $gated
  $register_clock disconnect
  $register_clock connect $gated
  set old_clock [[$bank_gate findITerm GCLK] getNet]
  if {[string match *_copy* [$bank_gate getName]] && [llength [$old_clock getITerms]] == 1} {
    odb::dbInst_destroy $bank_gate
    odb::dbNet_destroy $old_clock
  }
  lassign [$status_driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "Clock: $name behind [$gate getName], clocked from [$status_net getName], two levels below the mux"
}
