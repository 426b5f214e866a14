# Unit top clock tree

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/clock/tree.tcl
source flow/clock/spine.tcl
source flow/finish/report.tcl
source flow/wou_top/setup.tcl

open_stage place

# Repair leaves 10 ps of hold, as in the slice.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 5
set hold_margin 10
set max_gate_sinks 12
set gate_master ICGx5_ASAP7_75t_R

set_platform_dont_use $repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Estimate clock wires as M5, where the trunk runs.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M7

# split the wide clock gates and legalize the copies
# Each gate then drives its registers without a tree of its own (only the
# root net is given to the tree builder), so its clock arrives one gate delay
# ahead of them and its enable keeps most of the cycle.
split_clock_gates $max_gate_sinks $gate_master
detailed_placement
estimate_parasitics -placement
repair_design

# build the register tree, then the branch to the slices
# The slices' clock pins are taken off the net first, because the tree
# builder's macro tree reached u_slice_7 after 660 ps over unrepeated wire.
# The branch's trunk runs up the east spine, 16 um east of the slices.
set detached [detach_macro_clocks {wou_slice} {clk}]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets clk \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set slice_box [[[ord::get_db_block] findInst u_slice_0] getBBox]
set slice_east [expr {double([$slice_box xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

# Trunk stages are SLVT to keep the port to pin delay near 270 ps. The leaves
# stay LVT, so that the trim after routing can move them either way.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx16f_ASAP7_75t_L
set trunk_span 130
build_slice_branch $detached [expr {$slice_east + 16.0}] $trunk_buffer $leaf_buffer $trunk_span 2.0
detailed_placement

# feed the top's registers from the branch root, delayed by the slices' own latency
# The top's registers clock register_lead ps ahead of the slices' registers.
# The request lanes from the unit's pins to u_slice_7 are the unit's longest
# paths. Their budgets count from the top's registers, while a slice
# captures on its own clock with the early derate. In top route 6 the lanes
# missed by 23.1 ps at SS with the registers 16.7 ps ahead once routed
# (routing had moved them about 18 ps later than this stage's estimate).
# The paths that a lead costs kept more: the slices' outputs to the unit's
# pins 66.9 ps of setup and the unit's inputs to the slices 26.9 ps of hold
# at FF. The flat domain's earliest sink was a slice's, 34 ps ahead of the
# top's earliest register, so the lead adds no skew until it passes that.
set register_lead 45.0
set_propagated_clock [all_clocks]
set slice_latency [block_clock_latency [file join $slice_dir wou_slice_ss.lib]]
balance_slice_registers wou_slice $slice_latency $register_lead clkbuf_slice_root BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  $trunk_span ss
detailed_placement

# time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_built

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

save_stage cts
report_cells cts
report_clock_tree cts

# report the arrival at every slice clock pin
estimate_parasitics -placement
set slice_libs [dict create ss [file join $slice_dir wou_slice_ss.lib] ff [file join $slice_dir wou_slice_ff.lib]]
file delete [file join $report_dir cts.slice_clock.rpt]
report_slice_arrivals wou_slice [block_latencies $slice_libs] [file join $report_dir cts.slice_clock.rpt] cts
report_stage_timing cts placement
