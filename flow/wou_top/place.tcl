# Unit top placement

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/wou_top/setup.tcl

open_stage floorplan
source flow/wou_top/clock.tcl

# Estimate signal wires as M7, the layer on which the top's buses cross the
# slices. The kit's average layer puts 2.6 times M7's resistance on them.
set_wire_rc -signal -layer M7
set_platform_dont_use $repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# place globally, timing driven
# One timing-driven reweight instead of the default two halves the placer's
# runtime, since each runs a full repair_design.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow {45}
save_stage global_place

# block the notch for placement, found as the M1 routing blockage
# The blockage goes in only now, because the global placer counts a placement
# blockage against the hub fence even where they do not overlap (GPL-0305).
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1"} continue
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# drop the hub fence now that the hub logic sits in the hub
# The detailed placer takes every cell of a region through rip-up and replace,
# which ran for over half an hour here, against 4 s without the region.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# stitch the top's scan chains by location
source $::env(SCAN_STITCH_TCL)

# buffer ports, repair slew, capacitance, fanout and long wires
# The slice models set no slew limit on their pins, so only the wire length
# limit puts repeaters on the buses that cross the column; the legalizer then
# moves them into the channels and strips.
estimate_parasitics -placement
# Free scan_en while buffering and repairing: under its case analysis both
# skip the net, which reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]

# move the bus repeaters onto their lanes
source flow/wou_top/lanes.tcl

# legalize
detailed_placement
source flow/wou_top/eco.tcl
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
