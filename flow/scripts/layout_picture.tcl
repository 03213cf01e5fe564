# Layout picture

# Read the routed DEF with every LEF of the level, then draw the cells and
# blocks alone. The wires, supplies and fill are dropped from the session
# first, since a drawing without a window shows every layer.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Drop the wires and the fill
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
# Drop the supply pins, which the top lays over the whole die on M9
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}

# Draw the die at the width asked for
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / $::env(PICTURE_WIDTH)}]
save_image -resolution $resolution $::env(PICTURE_FILE)
puts "Picture: $::env(PICTURE_FILE), [format %.3f $resolution] um a pixel"
