# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
file mkdir $out

set_flatten_separator /
set_thread_count $::env(THREADS)

# Read the slow corner in all three flavours, then the SRAM and any hardened
# block. The first library sets the time unit, so the kit's cells come first.
foreach vt {L R SL} flavour {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Keep flops with a scan twin, one clock gate, no latches and none of the
# cells the platform bars for congestion. Scan flops are swapped in later.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL by name and polarity, for the sign-off
# check that compares the netlist with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with hardened blocks as boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate clocks with the kit's ICG
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Raise the price of leakage where SLVT passes its share of cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
synthesize -stages $out/stages -removed $out/registers.tsv

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 20 > $out/estimate.rpt
write_register_record $out/register_record.tsv
write_netlist $out/$top.v
