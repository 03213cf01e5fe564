# obu_top wrapper, scan shift ports

# The model relates every register to test_clk, because the shift phases are
# generated inside it. Each port is timed in the layout from one edge of its
# own phase to that phase's next edge, 4,000 ps on, so a single clock of the
# phases' waveform at test_clk stands for every phase.
create_clock -name shift_clk -period 4000 -waveform {0 500} [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The model's clock-to-output arcs are written without the derate, and its
# check arcs with it, so the derate is set here as in the layout.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift, with core_clk held low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 0 [get_ports core_clk]

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The layout's budgets count from the clock arrival of the port's own phase
# at a reference register, which the model holds inside its arcs. Each
# budget here is moved by that arrival, late for max and early for min.
proc budget {kind phase max min ports} {
  set late [dict get $::reference $phase late]
  set early [dict get $::reference $phase early]
  if {$kind eq "input"} {
    set_input_delay -clock shift_clk -max [expr {$max + $late}] $ports
    set_input_delay -clock shift_clk -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock shift_clk -max [expr {$max - $late}] $ports
    set_output_delay -clock shift_clk -min [expr {$min - $early}] $ports
  }
}

# Scan chains: chain c starts in partition c/4, on phase (c/4) mod 4, and
# ends in the top's flops on phase 0
for {set chain 0} {$chain < 32} {incr chain} {
  budget input shift_clk[expr {($chain / 4) % 4}] 1000 0 [get_ports "scan_in\[$chain\]"]
}
budget output shift_clk0 1000 0 [get_ports scan_out*]

# Every other port, against phase 0
budget input shift_clk0 1000 0 [get_ports {core_clk core_rst_n sym_valid* sym_data* out_ready reg_clk reg_rst_n
  reg_req reg_write reg_addr* reg_wdata* test_mode scan_en bist_mode}]
budget output shift_clk0 1000 0 [get_ports {out_valid out_data* out_count* out_last out_abort
  reg_ack reg_rdata* reg_irq bist_done bist_fail}]

# Symbol links, bounded to one shift period with no hold check. Under the
# path delay the layout counts the links' output budget from the clock edge
# alone, without the reference arrival, and so does the wrapper.
set_output_delay -clock shift_clk -max 1000 [get_ports sym_ready*]
set_output_delay -clock shift_clk -min 0 [get_ports sym_ready*]
set_max_delay 4000 -from [get_ports {sym_valid* sym_data*}]
set_max_delay 4000 -to [get_ports sym_ready*]
set_false_path -hold -from [get_ports {sym_valid* sym_data*}]
set_false_path -hold -to [get_ports sym_ready*]
