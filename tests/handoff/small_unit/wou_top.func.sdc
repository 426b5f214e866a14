# Small unit for the unit model self-test, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budgets from the tag register's clock pin, as in the resolved constraints
set outside [list -clock core_clk -reference_pin [get_pins tag_reg/CLK]]
set_input_delay {*}$outside -max 450 [get_ports {req_valid req_data[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*] cfg_data[*] rst_n}]
set_output_delay {*}$outside -max 450 [get_ports {ack_ready rel_valid[*] tag_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ack_ready rel_valid[*] tag_valid}]
