# Unit top clock model before the tree

# Set the planned insertion delay and sink slew at SS on the ideal clock
# The slice models hold no clock latency of their own, so this latency also
# stands for the tree inside each slice.
set_clock_latency 450 [get_clocks core_clk]
set_clock_transition 40 [get_clocks core_clk]
