# obu_top wrapper, functional mode ports

# Clocks at the ports
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name test_clk -period 1000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The model's clock-to-output arcs are written without the derate, and its
# check arcs with it, so the derate is set here as in the layout.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Register port crossings
set_max_delay 2000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The layout's budgets count from a reference register's clock arrival,
# which the model holds inside its arcs. Each budget here is moved by that
# arrival, late for max and early for min, as recorded from the layout.
proc budget {kind clock max min ports} {
  set late [dict get $::reference $clock late]
  set early [dict get $::reference $clock early]
  if {$kind eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -min [expr {$min - $early}] $ports
  }
}

# Symbol links
budget input core_clk 500 0 [get_ports {sym_valid* sym_data*}]
budget output core_clk 500 0 [get_ports sym_ready*]

# Output stream
budget input core_clk 440 0 [get_ports out_ready]
budget output core_clk 440 0 [get_ports {out_valid out_data* out_count* out_last out_abort}]

# Register port
budget input reg_clk 5000 0 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
budget output reg_clk 5000 0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Core reset and BIST status
budget input core_clk 440 0 [get_ports core_rst_n]
budget output core_clk 440 0 [get_ports {bist_done bist_fail}]

# Test pins and scan
budget input core_clk 440 0 [get_ports {test_mode scan_en bist_mode scan_in*}]
budget output core_clk 440 0 [get_ports scan_out*]
budget output test_clk 440 0 [get_ports shift_phase*]
set_max_delay 4000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
