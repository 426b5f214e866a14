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

# repair slew and pad hold on the routed wires, and route only the changed nets
# The repair stage works on the wires from before its own routing. Once the
# clean rebuild of 32430e2 was routed again from its guides, 37 pins were
# over the slew limit at SS (a hold pad's input at 446 ps) and the scan
# enable pins of the request entries at FF, and a register behind a clock
# pad missed hold by 10.5 ps at FF (cfg_enable into g_port[0]'s ready_q),
# where the repair had read more than 25 ps.
set hold_margin 5
# A pad takes up to 38 ps of setup at SS once routed. In the rebuild of
# 9d76aa0, 45 ps of room left six request entry pins (second_data) with 41
# to 43 ps of setup unpadded, and the sign-off read them 0.1 to 0.9 ps
# short of hold at FF.
set hold_setup_room 40
set hold_cell BUFx2_ASAP7_75t_R
set before [note_cells]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

# take the buffers that drive slew misses a size up, or split their loads
# repair_design reads a net that it has changed without its wires, and in
# the same rebuild a hold buffer that drove 47 um of wire (hold4490, 352 ps
# at its load) stayed over the limit after it, as did 14 scan enable pins
# of the request entries at FF (331 ps), on a 70-pin net behind a BUFx24.
# The buffers of the misses at SS and FF go up a size first. Where the
# driver is no smaller buffer, the missing loads within 20 um of each other
# get a buffer of their own at their centre. repair_design takes the rest.
# A repair_design margin of 30% instead put 181 buffers on the routed slice
# and left -15.8 ps of setup.
set ladder {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set upsized [dict create]
set split_loads [dict create]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach corner {ss ff} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner $corner
  set text [utl::teeStringEnd]
  foreach {- name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [expr {[$iterm isOutputSignal] ? [$iterm getInst] : [[$iterm getNet] getFirstDriverInst]}]
    if {$driver eq "NULL" || [dict exists $upsized [$driver getName]]} continue
    set step -1
    if {[regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> base flavour]} {
      set step [lsearch $ladder $base]
    }
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavour]
      dict set upsized [$driver getName] $name
    } elseif {![$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set key [list [[$iterm getNet] getName] [expr {[$box xMin] / (20 * $dbu)}] [expr {[$box yMin] / (20 * $dbu)}]]
      if {[dict exists $split_loads $key] && $name in [dict get $split_loads $key]} continue
      dict lappend split_loads $key $name
    }
  }
}
set split 0
dict for {key names} $split_loads {
  set x 0.0
  set y 0.0
  set pins {}
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend pins $pin
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]] \
    -buffer_name slew_split -net_name slew_split_net
  incr split
}
puts "route_swap: [dict size $upsized] buffers a size up and $split load groups split for slew misses"

repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# pad each hold miss on its worst path's first pin with setup room
# The margin covers the new nets' wires and the budgets' reference
# register, which the final stage can resolve to another register (2.2 ps
# of hold at FF in the same rebuild, from an estimate of +0.7 ps here).
set misses [llength [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
for {set round 1} {$round <= 6 && $misses} {incr round} {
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

# pad scan_en's hold at the SE pins
# The rounds above time the functional mode, which holds scan_en at 0, so
# shift mode's paths from scan_en to the SE pins get a pass of their own.
# scan_en has the same minimum budget in both modes. In the rebuild of
# 9d76aa0 two counter-bank SE pins kept -0.3 and +1.0 ps at FF.
unset_case_analysis [get_ports scan_en]
set enable_misses {}
foreach path [find_timing_paths -from [get_ports scan_en] -to [get_pins -hierarchical */SE] -path_delay min -corner ff \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend enable_misses [get_full_name [get_property $path endpoint]]
}
foreach name $enable_misses {
  insert_buffer -buffer_cell $hold_cell -load_pins $name -buffer_name eco_hold_routed -net_name eco_hold_routed_net
}
puts [format "route_swap: %d scan enable pins padded, scan_en hold %.1f ps" [llength $enable_misses] \
  [get_property [find_timing_paths -from [get_ports scan_en] -path_delay min -corner ff] slack]]
set_case_analysis 0 [get_ports scan_en]

legalize_and_fill $before
set touched [touched_nets $before]
set violations 0
set full_route 0
if {[dict size $touched]} {
  lassign [route_repairs route_swap $touched [file join $report_dir route_swap_drc.rpt] 1000] violations full_route
} else {
  global_route -end_incremental -allow_congestion
}
set file [open [file join $report_dir route_swap.violations.rpt] w]
puts $file "hold_misses $misses"
puts $file "scan_enable_hold_misses [llength $enable_misses]"
puts $file "routing_violations $violations"
puts $file "nets_rerouted [dict size $touched]"
puts $file "full_route $full_route"
close $file

save_stage route_swap
report_cells route_swap
report_stage_timing route_swap none
