# Leakage of the SLVT cells

# The leakage of one level's kit cells at the typical corner, as laid out
# and again with every SLVT cell on its RVT twin. The difference is what SLVT
# costs. Macros and hardened blocks are left out.
set level $::env(LEAKAGE_LEVEL)
foreach library $::env(LEAKAGE_LIBS) {
  read_liberty $library
}
if {![file readable $::env(LEAKAGE_DB)]} {
  puts "vt_leakage: FAIL, no layout at $::env(LEAKAGE_DB)"
  exit 1
}
read_db $::env(LEAKAGE_DB)
read_sdc $::env(LEAKAGE_SDC)
set block [ord::get_db_block]

# Leakage in mW of the kit cells: the registers', the logic's and the
# clock tree's rows of the power report
proc kit_leakage {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      set total [expr {$total + $value}]
      incr rows
    }
  }
  if {$rows != 3} {
    puts "vt_leakage: FAIL, $rows of the rows Sequential, Combinational and Clock in the power report"
    exit 1
  }
  return [expr {$total * 1e3}]
}

# Count the flavours and measure as laid out
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set laid_out [kit_leakage]

# Put every SLVT cell on its RVT twin and measure again
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_R} twin]} continue
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    puts "vt_leakage: FAIL, no RVT twin of $master"
    exit 1
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  $inst swapMaster $twin_master
  incr swapped
}
set without [kit_leakage]

puts [format "vt_leakage %s: %d LVT, %d RVT, %d SLVT cells; kit cells' leakage %.5f mW, %.5f mW with the SLVT cells in RVT, so SLVT costs %.5f mW" \
  $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] $laid_out $without [expr {$laid_out - $without}]]
