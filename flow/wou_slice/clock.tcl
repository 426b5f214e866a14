# Ordering slice clock model before the tree

# Set the planned insertion delay and sink slew at SS on the ideal clock
set_clock_latency 450 [get_clocks core_clk]
set_clock_transition 40 [get_clocks core_clk]
