# Scan flop swap

# Replace every plain flop by its scan twin, under the same name and nets.
# SDFH has only QN, as the plain flop has, so function is unchanged while
# scan_en is low and the chains invert from flop to flop. SE takes scan_en,
# and SI takes the flop's own QN until the chains are stitched after global
# placement. The masters' pins differ, so each flop is made anew. The shift
# phase generator's counter stays plain: it runs on test_clk and makes the
# shift clocks, so it can't shift with them.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set flops {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match u_phase/* [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}
if {[llength $kept] > 0} {
  utl::error FLW 921 "Registers without a scan twin: [join [lrange $kept 0 9] {, }]"
}

foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}
puts "Scan: [llength $flops] flops swapped to SDFH"
