# Ordering slice, scan shift mode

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

# The RAM macros have a typical view only.
set rams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
# Every port gets the unit's 2000 ps plus the top's longest route to a slice pin, which is
# scan_en's to u_slice_7 (322 ps), rounded up. See Germander-WOU slice port budgets.
set_input_delay {*}$outside -max 2400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held still by the tester
set functional_inputs [get_ports {rst_n req_valid[*] req_data[*] rel_ready ack_valid[*] ack_data[*] cfg_enable[*] cfg_window[*]}]
set functional_outputs [get_ports {req_ready[*] tag_valid[*] tag_data[*] rel_valid rel_data[*]}]
set_input_delay {*}$outside -max 2400 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
# The request inputs keep the minimum delays of the functional constraints, because the top's
# port buffers and lane repeaters are the same in both modes.
set_input_delay {*}$outside -min 35 [get_ports {req_data[*]}]
set_input_delay {*}$outside -min 70 [get_ports {req_valid[*]}]
set_output_delay {*}$outside -max 2400 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
