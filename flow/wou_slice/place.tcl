# Ordering slice placement

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/wou_slice/setup.tcl

open_stage floorplan
source flow/wou_slice/clock.tcl
set_platform_dont_use $repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# place globally, timing driven
# One timing-driven reweight instead of the default two halves the placer's
# runtime, since each runs a full repair_design.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow {45}
save_stage global_place

# stitch the scan chains by location
source $::env(SCAN_STITCH_TCL)

# buffer ports, repair slew, capacitance and fanout
estimate_parasitics -placement
# Free scan_en while buffering and repairing: under its case analysis both
# skip the net, which reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
source flow/wou_slice/eco.tcl
optimize_mirroring
check_placement -verbose

# connect new cells to the supplies, then check macros, supplies and constraints
global_connect
check_macros
check_supplies {VDD VSS}
check_constraints

save_stage place
report_cells place
report_placed_timing place
