# Germander-WOU unit, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Hold scan_en low in functional mode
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

# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request and tag channels
set_input_delay {*}$outside -max 450 [get_ports {req_valid[*] req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid[*] req_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -max 500 [get_ports {tag_valid[*] tag_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tag_valid[*] tag_data[*]}]

# Release channels
set_input_delay {*}$outside -max 400 [get_ports {rel_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rel_ready[*]}]
set_output_delay {*}$outside -max 400 [get_ports {rel_valid[*] rel_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid[*] rel_data[*]}]

# Acknowledgment channels
set_input_delay {*}$outside -max 550 [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid[*] ack_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {ack_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ack_ready[*]}]

# Configuration channel
set_input_delay {*}$outside -max 350 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -max 350 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Reset
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
# They carry nothing in this mode. The budgets keep them constrained and are loose enough that
# they never steer repair. scan_out gets 100 ps because u_slice_7's chain ends cross the whole
# column to the south pins.
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

