# Repair on the routed database

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/clock/tree.tcl
source flow/$::env(DESIGN)/setup.tcl

read_platform_libs $corners $extra_libs
read_db [file join $build_dir route.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_rc
set_platform_dont_use $timing_repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# time the routed wires at each corner
# Placement estimates cannot be mixed with a SPEF (EST-0104), so the nets
# that the repair changes are timed without wires until the final stage
# extracts them (EST-0027).
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route.spef]
}
report_stage_timing route_eco_before none

# swap flavours only where the routes must stay
# A level whose detailed routing takes hours even for a few nets keeps every
# cell's footprint, so that its wires stay as they are.
if {!$eco_reroute} {

  # speed up the cells of each setup miss by flavour
  # repair_timing with its flavour move alone stopped on a crash (signal 11)
  # on the routed top, so the swaps are made here.
  swap_faster_flavours route_eco 0

  # slow the buffers in front of each hold miss to RVT
  # Each miss's driving chain of buffers (port buffers, lane repeaters, hold
  # buffers) goes to RVT while the endpoint keeps 20 ps of setup.
  for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max 0] {
      lappend misses [get_full_name [get_property $path endpoint]]
    }
    set swapped 0
    foreach name $misses {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < 20} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set present [[$driver getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $present -> base]} {
          $driver swapMaster [[ord::get_db] findMaster ${base}R]
          incr swapped
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    puts [format "route_eco: hold round %d, %d misses, %d buffers to RVT, hold %.1f ps" \
      $round [llength $misses] $swapped [worst_slack -corner ff -min]]
    if {$swapped == 0} break
  }
  save_stage route_eco
  report_cells route_eco
  set file [open [file join $report_dir route_eco.violations.rpt] w]
  puts $file "routing_violations not rerouted"
  puts $file "nets_rerouted 0"
  close $file
} else {

  # note every cell's master and location
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental

  # A hold buffer took 26 to 38 ps of setup at SS once routed, while the
  # resizer times its new net without wires, so it goes only where setup
  # keeps this room.
  set hold_setup_room 45

  # The sign-off command's extraction read the request entries up to 5 ps
  # worse than the final stage did (slice sign-off run 8), so a branch or a
  # register is skewed until its inputs keep 6 ps. With 12 ps, 121 registers
  # took pads instead of 64 and the final stage read -1.8 ps instead of
  # -0.4 ps (repair stages 10 and 9).
  set skew_margin 6

  # skew each clock branch toward its slack
  # Budgets count from the mean clock arrival, while a register's own clock
  # comes with the early derate, so a balanced register sees its input
  # budgets about 25 ps late at SS. A branch whose registers miss setup at
  # their inputs is delayed one pad at a time while the paths out of them
  # keep more than that after the pad's 18 ps and 5 ps for its wires, and
  # their inputs' hold keeps the pad's 10 ps at FF and 3 ps more.
  if {$clock_skew_rounds} {
    set branches [clock_branches]
    for {set round 1} {$round <= $clock_skew_rounds} {incr round} {
      set padded 0
      foreach branch $branches {
        lassign [branch_slacks $branch] capture_setup capture_hold launch_setup
        if {$capture_setup >= $skew_margin || $launch_setup - 23 <= $capture_setup || $capture_hold < 13} continue
        pad_clock_input $branch BUFx4f_ASAP7_75t_SL 1 clkbuf_skew_${round}_[incr padded]
        puts [format "route_eco: skew round %d, %s setup %.1f ps, hold %.1f ps, paths out %.1f ps" \
          $round [$branch getName] $capture_setup $capture_hold $launch_setup]
      }
      puts "route_eco: skew round $round, $padded of [llength $branches] branches delayed"
      if {$padded == 0} break
    }

    # skew single registers that their branch could not follow
    # A branch also clocks registers whose inputs have no setup to give, so
    # a register that still misses gets a pad at its own clock pin. Its hold
    # misses from other registers are then padded ahead of it, on a pin that
    # keeps setup room, so each such path must have one.
    for {set round 1} {$round <= $clock_skew_rounds} {incr round} {
      if {[skew_registers $round $skew_margin $hold_setup_room 13] == 0} break
    }
  }

  # repair slew with scan_en free, then setup and hold
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75

  # pad each hold miss at its own register pin, or else ahead of it
  # The resizer puts its hold buffers where a request bit forks to both input
  # buffer entries, and there the head entry loses its setup. A buffer in
  # front of the missing pin alone delays nothing else. A pin gets one more
  # buffer each round while its setup keeps room for it. The 8 ps margin
  # covers what extraction of the new nets took from hold at FF (up to 5 ps
  # in repair stage 6, on scan inputs).
  set hold_margin 8
  set hold_cell BUFx2_ASAP7_75t_R
  set padded 0
  for {set round 1} {$round <= 4} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      lappend misses [get_full_name [get_property $path endpoint]]
    }
    set targets {}
    set skipped 0
    foreach name $misses {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        incr skipped
        continue
      }
      if {[get_property $pin slack_max] < $hold_setup_room} {

        # pad ahead of the register, on the worst path's first pin with room
        set name [hold_pad_pin $pin $hold_setup_room]
        if {$name eq ""} {
          incr skipped
          continue
        }
      }
      if {$name ni $targets} { lappend targets $name }
    }
    set inserted 0
    foreach name $targets {
      insert_buffer -buffer_cell $hold_cell -load_pins $name -buffer_name eco_hold -net_name eco_hold_net
      incr inserted
    }
    incr padded $inserted
    puts "route_eco: hold round $round, [llength $misses] pins under $hold_margin ps, $inserted padded, $skipped without setup room"
    if {$inserted == 0} break
  }

  # legalize only the new and resized cells
  # Cells that kept their master and location are locked, so that the detailed
  # placer moves nothing that is already routed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$status ne "PLACED" || $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # fill the rows again ahead of routing, so that the router sees the fill
  set fill_masters {}
  foreach vt $platform_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  # drop the wires of every net that has a new, resized or moved cell on it
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  dict for {name before_values} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route_eco: [dict size $touched] nets to route again, $removed cells removed"

  # route the touched nets
  # The detailed router can stop on an untouched pin that a moved neighbour
  # left without an access point (DRT-1231). Those pins' nets lose their wires
  # too, and the router runs again.
  global_route -end_incremental -allow_congestion
  set attempt 1
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $report_dir route_eco_drc.rpt] -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$message"]
    if {$attempt == 3 || [llength $pins] == 0} { error "route_eco: detailed routing failed: $message" }
    foreach {- pin_name} $pins {
      set pin [get_pins [string map {\\ {}} $pin_name]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "route_eco: routing [$net getName] again for [string map {\\ {}} $pin_name]"
    }
    incr attempt
  }
  set violations [detailed_route_num_drvs]
  puts "route_eco: $violations violations after detailed routing"

  save_stage route_eco
  report_cells route_eco
  set file [open [file join $report_dir route_eco.violations.rpt] w]
  puts $file "routing_violations $violations"
  puts $file "nets_rerouted [dict size $touched]"
  close $file
}
