# Flavour swaps on the extracted repair stage

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/clock/tree.tcl
source flow/finish/eco.tcl
source flow/$::env(DESIGN)/setup.tcl

read_platform_libs $corners $extra_libs
read_db [file join $build_dir route_eco.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_rc
set_platform_dont_use $timing_repair_vts
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route_eco.spef]
}

# read the budgets again with the wires in place
# Their reference pin is resolved from the arrivals at hand, and without
# wires it can fall on a register that the repair stage padded.
read_constraints $::env(SDC_FUNC)
puts [format "route_swap: budgets from %s at %.1f ps" [get_full_name [lindex $outside end]] [get_property [lindex $outside end] arrival_max_rise]]
report_stage_timing route_swap_before none

# speed up the paths that keep less than 5 ps
# The repair stage times its new nets without wires, and the sign-off
# command read the request entries 2 to 5 ps worse than the final stage
# (slice sign-off runs 8 and 9), so the swaps work on the extracted stage
# with that margin.
swap_faster_flavours route_swap 5

# pad the hold misses that routing left, and route only their nets
# The repair stage times its clock pads without wires. Once the clean
# rebuild of 32430e2 was routed again from its guides, a register behind
# such a pad missed hold by 10.5 ps at FF (cfg_enable into g_port[0]'s
# ready_q), where the repair had read more than 25 ps. Each miss gets a
# buffer per round on its worst path's first pin with 45 ps of setup. The
# margin covers the new nets' wires and the budgets' reference register,
# which the final stage can resolve to another register (2.2 ps of hold
# at FF in the same rebuild, from an estimate of +0.7 ps here).
set hold_margin 5
set hold_setup_room 45
set hold_cell BUFx2_ASAP7_75t_R
set touched [dict create]
set violations 0
set full_route 0
set misses [llength [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
if {$misses} {
  set before [note_cells]
  remove_fillers
  global_route -start_incremental
  for {set round 1} {$round <= 6} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set targets {}
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "route_swap: $name is a port, left to the budgets"
        continue
      }
      if {[get_property $pin slack_max] < $hold_setup_room} { set name [hold_pad_pin $pin $hold_setup_room] }
      if {$name eq ""} {
        puts "route_swap: no setup room ahead of [get_full_name $pin]"
        continue
      }
      if {$name ni $targets} { lappend targets $name }
    }
    foreach name $targets {
      insert_buffer -buffer_cell $hold_cell -load_pins $name -buffer_name eco_hold_routed -net_name eco_hold_routed_net
    }
    puts [format "route_swap: hold round %d, %d pins padded, hold %.1f ps" $round [llength $targets] [worst_slack -corner ff -min]]
    if {![llength $targets]} break
  }
  legalize_and_fill $before
  set touched [touched_nets $before]
  lassign [route_repairs route_swap $touched [file join $report_dir route_swap_drc.rpt] 1000] violations full_route
}
set file [open [file join $report_dir route_swap.violations.rpt] w]
puts $file "hold_misses $misses"
puts $file "routing_violations $violations"
puts $file "nets_rerouted [dict size $touched]"
puts $file "full_route $full_route"
close $file

save_stage route_swap
report_cells route_swap
report_stage_timing route_swap none
