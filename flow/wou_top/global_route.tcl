# Unit top global routing

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/wou_top/setup.tcl

open_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_dont_use $timing_repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Reserve a quarter of M2 and M3 for the detailed router, as the kit's
# platform does, and none of M4 to M7. The top uses M4 and M6 mostly for the
# bus turns in the south strip, and M7 for straight lanes, so these need
# every track in global routing.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_layer 0.0

# route globally with CUGR
# The stock router kept a wire that crosses a slice on the slice's blocked
# M3 even when routed alone, while CUGR lifted it to M7, the one layer that
# crosses the slices. Congestion is allowed so that a run that overflows
# still saves its report.
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair none

# repair on placement estimates
# The resizer cannot rebuild every net from CUGR's routes (RSZ-0074), so
# repair works on the placed wires.
set_wire_rc -clock -layer M5

# repair slew on M2 estimates, with scan_en free and the lanes kept
# The hub's short wires route on M2 and M3. Once extracted, a register
# driving 17 hub gates gave 425 ps of slew against 308 ps on the M7
# estimate and 419 ps on the M2 one. The scan enable nets of about 100
# registers routed at twice their estimated length (419 ps against 234 ps
# on M2), so fanout is held to 32. The lanes keep their own repeaters.
set lane_nets [get_nets -of_objects [get_pins -of_objects [get_cells lane_*]]]
set_dont_touch $lane_nets
set_wire_rc -signal -layer M2
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $lane_nets

# repair setup and hold on M7 estimates
# M7 is right for the lanes but not for the hub's short wires on M2 to M4:
# its paths met with 10 ps here and missed by 58 ps once extracted, so setup
# is repaired with a 40 ps margin. Hold came out 10 ps under its estimate
# in the clean rebuild of b6ce365 (+5.2 ps here, -4.9 ps at FF once
# extracted, acknowledgment inputs and scan links in the hub), so hold is
# repaired with a 15 ps margin.
set_wire_rc -signal -layer M7
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70 -max_buffer_percent 40

# move the lanes' hold buffers to their receivers
# The resizer puts a hold buffer at its driver, so on a lane it stands
# beside a lane repeater and drives the long segment that the repeater was
# sized for. In top route 11, 397 hold buffers (BUFx2) drove lane segments
# of 20 to 85 um, and at SS the request pins of the slices saw up to 533 ps
# of slew behind them (req_data[350] into u_slice_1, 176 ps of wire delay
# and 79 ps in the slice's input buffer, the flat unit's worst path). A
# hold buffer, or a chain of them, that a lane repeater or a port buffer
# drives and that has one receiver over 10 um away moves to that receiver,
# so that the repeater drives the segment and the hold buffer a short wire. The buffers' own
# delay falls with their load, so hold is repaired again after the move.
proc move_lane_hold_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(lane|input)} [$driver getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set net [[$current findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} { set loads {} ; break }
      set next [[lindex $loads 0] getInst]
      if {![string match hold* [$next getName]]} break
      lappend chain $next
      set current $next
    }
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} continue
    lassign [$inst getLocation] ix iy
    if {abs($x - $ix) + abs($y - $iy) < 10000} continue
    foreach cell $chain {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr moved [llength $chain]
    incr chains
  }
  puts "global_route: $moved lane hold buffers in $chains chains moved to their receivers"
  return $moved
}
for {set round 1} {$round <= 2} {incr round} {
  if {[move_lane_hold_buffers] == 0} break
  detailed_placement -max_displacement {2000 190}
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 15 -max_utilization 70 -max_buffer_percent 40
}
detailed_placement -max_displacement {2000 190}
check_placement -verbose

# The repaired design is routed again in the detailed routing stage, in a
# session of its own, because a second CUGR run in one session counts the
# first run's wires against the capacity.
save_stage global_route
report_cells global_route
report_stage_timing global_route none
