# Ordering slice clock tree

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/clock/tree.tcl
source flow/finish/report.tcl
source flow/wou_slice/setup.tcl

open_stage place

# Repair leaves 5 ps of hold in the slice, because flat timing of the unit
# reads hold inside a block a few picoseconds worse than the block alone.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 5
set hold_margin 5
set max_gate_sinks 12
set gate_master ICGx5_ASAP7_75t_R

set_platform_dont_use $repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Estimate clock wires as M5, where the trunk runs. The kit's average layer
# gives clock wires 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# split the wide clock gates and legalize the copies
# Each gate then drives its registers without a tree of its own (only the
# root net is given to the tree builder), so its clock arrives one gate delay
# ahead of them and its enable keeps most of the cycle. ICGx1 and ICGx2 have
# the same output stage, which gave 16 registers up to 140 ps of slew at TT
# against the 60 ps limit. ICGx5 has twice the drive at the same clock pin
# capacitance.
split_clock_gates $max_gate_sinks $gate_master
detailed_placement
estimate_parasitics -placement

# Free scan_en while repairing: under its case analysis repair skips the
# enable nets, and the gate copies on one buffer reached 631 ps of slew at
# sign-off against 320 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# build the register tree, then hang the RAMs on it
set detached [detach_macro_clocks $platform_macros {clk rclk wclk}]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets clk \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
# The payload and header RAMs take their clock from the trunk, up to eight
# buffers above their nearest leaf, so that they lead the registers that
# write them by more than their 50 ps of input hold; their write data comes
# straight from registers. The counter banks write back data computed from
# their own read, so they stay two buffers above their leaf.
attach_macro_clocks $detached $clock_root_buffer \
  {fakeram7_64x256 8 fakeram7_128x64 8 fakeregfile_128x64 2}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_gated_branches $clock_root_buffer 22
detailed_placement

# time the built tree
# The constraints are read again so that the port budgets count from the
# propagated mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_built

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 40

# legalize, letting the hold buffers around the staging registers move
# further than the default 500 sites and 100 rows
detailed_placement -max_displacement {2000 190}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

save_stage cts
report_cells cts
report_clock_tree cts
report_stage_timing cts placement
