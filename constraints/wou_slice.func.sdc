# Ordering slice, functional mode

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

# The RAM macros have a typical view only.
set rams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the slice's registers. Each adds the top's route
# to u_slice_7, the farthest copy, and half the slack left over to the unit's budget, as derived
# in Germander-WOU slice port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hold margin on the ports with short routes at the top
# The top's clock reaches its own registers and the near slices before the far slices, so a
# short path between the top and a slice can see the slice's clock late by up to the flat skew.
# The release outputs and the acknowledgment, configuration and reset ports keep 40 ps of hold
# at the slice's registers. The request and tag ports do not: their routes through the strip
# and the lanes pass at least two repeaters, and the data bits' 150 ps of setup leave no room
# for the margin.
set hold_margin -40

# Request and tag channels: south edge, the turn in the south strip and up to seven slices on M7
# The data bits take the long runs to the west part of the field, so they get more of the cycle;
# the flag and stream bits stand with valid, ready and the tags at its east end.
set data_bits {}
set control_bits {}
foreach port {0 1} {
  for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 122} {
      lappend data_bits "req_data\[[expr {128 * $port + $bit}]\]"
    } else {
      lappend control_bits "req_data\[[expr {128 * $port + $bit}]\]"
    }
  }
}
set_input_delay {*}$outside -max 820 [get_ports $data_bits]
set_input_delay {*}$outside -max 790 [get_ports [concat $control_bits {req_valid[*]}]]
# The request inputs count on 35 ps from the top's port buffer and lane repeaters, and req_valid
# on 70 ps, which the top's hold check against this slice's timing model enforces at every copy.
set_input_delay {*}$outside -min 35 [get_ports {req_data[*]}]
set_input_delay {*}$outside -min 70 [get_ports {req_valid[*]}]
set_output_delay {*}$outside -max 755 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -max 830 [get_ports {tag_valid[*] tag_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tag_valid[*] tag_data[*]}]

# Release channel: west edge, next to its buffers in the west strip
set_input_delay {*}$outside -max 560 [get_ports rel_ready]
# rel_ready comes from the unit's pin through one west strip buffer, with no top register, so it
# keeps 20 ps of hold margin.
set_input_delay {*}$outside -min -20 [get_ports rel_ready]
set_output_delay {*}$outside -max 660 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$outside -min $hold_margin [get_ports {rel_valid rel_data[*]}]

# Acknowledgments, configuration and reset: east edge, from the top's registers up the spine
set_input_delay {*}$outside -max 580 [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$outside -min $hold_margin [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$outside -max 580 [get_ports {cfg_enable[*] cfg_window[*]}]
set_input_delay {*}$outside -min $hold_margin [get_ports {cfg_enable[*] cfg_window[*]}]
set_input_delay {*}$outside -max 590 [get_ports rst_n]
set_input_delay {*}$outside -min $hold_margin [get_ports rst_n]

# Scan ports: east edge, from the unit's pins up the spine
set_input_delay {*}$outside -max 670 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 720 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 720 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

