# Test wrapper around the unit

# Clock
# The clock stays ideal. The wrapper has no tree, and the unit's model
# holds its own clock latency in every arc.
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

# Wrapper ports
set_input_delay 200 -clock core_clk [get_ports d_*]
set_output_delay 200 -clock core_clk [get_ports q_*]
set_load 10 [get_ports q_*]
