# Germander-WOU unit, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# scan_en is left free, so that its paths to the SE pin of every scan flop and clock gate
# are timed against its budget below. The functional paths through the scan muxes are then
# timed at scan_clk as well.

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
set outside [at_mean_arrival scan_clk]

# Scan ports
# A tester drives and samples every port at 100 MHz. 2000 ps each way leaves it a fifth of the
# period for its own skew and pads.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held still by the tester
set functional_inputs [get_ports {rst_n req_valid[*] req_data[*] rel_ready[*] ack_valid[*] ack_data[*] cfg_valid cfg_data[*]}]
set functional_outputs [get_ports {req_ready[*] tag_valid[*] tag_data[*] rel_valid[*] rel_data[*] ack_ready[*] cfg_ready}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
