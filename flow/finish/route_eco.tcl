# Repair on the routed database

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/clock/tree.tcl
source flow/finish/eco.tcl
source flow/$::env(DESIGN)/setup.tcl

# Whether a hold endpoint is a macro pin or a register behind a skew pad
proc skewed_or_macro_endpoint {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set net [$clock getNet]
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { return 0 }
    if {[string match clkbuf_skew_* [$driver getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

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

# read the budgets again with the wires in place
# The budgets' reference pin is resolved from the arrivals at hand. Read
# without wires, it fell on a register that this stage had padded, whose
# extracted clock came 30 ps after the mean (clean rebuild of c799672).
read_constraints $::env(SDC_FUNC)
puts [format "route_eco: budgets from %s at %.1f ps" [get_full_name [lindex $outside end]] [get_property [lindex $outside end] arrival_max_rise]]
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
  set before [note_cells]

  remove_fillers
  global_route -start_incremental

  # take the balance pads out of macro branches that miss hold
  # The tree pads each branch to the latest branch's mean, and a payload
  # RAM's own branch came out of routing 27 ps short of hold at FF with
  # more than 200 ps of setup on both sides (clean rebuild of c799672).
  # Its wd_in bits then took 3 or 4 hold buffers each beside the RAM pins.
  set advanced_nets {}
  foreach branch [clock_branches] {
    if {![string match clkbuf_branch_* [$branch getName]]} continue
    set pad [[[$branch findITerm A] getNet] getFirstDriverInst]
    if {$pad eq "NULL" || ![string match clkbuf_pad_* [$pad getName]]} continue
    set sinks {}
    foreach sink [[[$branch findITerm Y] getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend sinks $sink }
    }
    if {[llength $sinks] != 1} continue
    set leaf [[lindex $sinks 0] getInst]
    set macros {}
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} { lappend macros $load }
    }
    if {[llength $macros] != 1} continue
    lassign [branch_slacks $branch] capture_setup capture_hold launch_setup
    if {$capture_hold >= 0 || $capture_setup < 100 || $launch_setup < 100} continue
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    [$branch findITerm A] disconnect
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    [$branch findITerm A] connect $input
    lappend advanced_nets $input
    puts [format "route_eco: %s pad removed, setup %.1f ps, hold %.1f ps, paths out %.1f ps" \
      [$branch getName] $capture_setup $capture_hold $launch_setup]
  }

  # Timing read -1197 ps right after a pad came out and its true figure once
  # the constraints were read again, so they are read again here.
  if {[llength $advanced_nets]} { read_constraints $::env(SDC_FUNC) }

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

  # speed up the short paths out of registers that miss setup
  # Such a register takes a clock pad only where its paths out keep the
  # pad's 23 ps. The ready registers' paths to req_ready ran through RVT and
  # LVT cells with 25 to 38 ps left, so those cells get a faster flavour
  # first. A flavour keeps the footprint.
  set faster {R L L SL}
  for {set round 1} {$round <= 2} {incr round} {
    set registers {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $skew_margin] {
      set end [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$end eq "NULL" || [[$end getMTerm] getName] in {SE SI}} continue
      set inst [$end getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst getName] ni $registers} {
        lappend registers [$inst getName]
      }
    }
    set cells [dict create]
    foreach name $registers {
      foreach path [find_timing_paths -from [get_pins "$name/CLK"] -path_delay max -corner ss -group_path_count 10 \
          -endpoint_path_count 10 -slack_max 60] {
        foreach point [get_property $path points] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {$iterm ne "NULL"} { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
        }
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      set present [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $present]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $present -> base flavour]} continue
      $inst swapMaster [[ord::get_db] findMaster $base[dict get $faster $flavour]]
      incr swapped
    }
    puts "route_eco: launch round $round, [llength $registers] registers under $skew_margin ps, $swapped cells on their paths out swapped"
    if {$swapped == 0} break
  }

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

    # move the budgets' reference with the pads
    read_constraints $::env(SDC_FUNC)
    puts [format "route_eco: budgets from %s at %.1f ps after the pads, setup %.1f ps, hold %.1f ps" \
      [get_full_name [lindex $outside end]] [get_property [lindex $outside end] arrival_max_rise] [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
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

  # Routing the slice again from its guides moves every wire, the clock's
  # too. In the clean rebuild of 32430e2 it took up to 20 ps of hold at FF
  # from two kinds of path that the repair had left with 8 ps: into a
  # register whose clock had taken a skew pad (cfg_enable into ready_q) and
  # into a payload RAM. Those endpoints are padded to wide_hold_margin where
  # the pad's pin keeps wide_setup_room of setup. Taken for every endpoint,
  # the wide margin padded 7,700 pins.
  set wide_hold_margin 25
  set wide_setup_room 100
  set padded 0
  for {set round 1} {$round <= 4} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $wide_hold_margin] {
      lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set targets {}
    set skipped 0
    set wide 0
    foreach {name hold} $misses {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        incr skipped
        continue
      }
      if {$hold >= $hold_margin && ![skewed_or_macro_endpoint $pin]} continue
      set room [expr {$hold < $hold_margin ? $hold_setup_room : $wide_setup_room}]
      if {[get_property $pin slack_max] < $room} {

        # pad ahead of the register, on the worst path's first pin with room
        set name [hold_pad_pin $pin $room]
        if {$name eq ""} {
          if {$round == 1 && $hold < $hold_margin} { puts "route_eco: no setup room ahead of [get_full_name $pin]" }
          if {$hold < $hold_margin} { incr skipped }
          continue
        }
      }
      if {$hold >= $hold_margin} { incr wide }
      if {$name ni $targets} { lappend targets $name }
    }
    set inserted 0
    foreach name $targets {
      insert_buffer -buffer_cell $hold_cell -load_pins $name -buffer_name eco_hold -net_name eco_hold_net
      incr inserted
    }
    incr padded $inserted
    puts "route_eco: hold round $round, [expr {[llength $misses] / 2}] pins under $wide_hold_margin ps, $inserted padded\
      ($wide with $wide_setup_room ps of setup room), $skipped under $hold_margin ps without setup room"
    if {$inserted == 0} break
  }

  legalize_and_fill $before

  # route every net that has a new, resized or moved cell on it
  set touched [touched_nets $before]
  foreach net $advanced_nets { dict set touched [$net getName] $net }
  set removed 0
  dict for {name before_values} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  puts "route_eco: [dict size $touched] nets to route again, $removed cells removed"
  lassign [route_repairs route_eco $touched [file join $report_dir route_eco_drc.rpt] 1000] violations full_route

  save_stage route_eco
  report_cells route_eco
  set file [open [file join $report_dir route_eco.violations.rpt] w]
  puts $file "routing_violations $violations"
  puts $file "nets_rerouted [dict size $touched]"
  puts $file "full_route $full_route"
  close $file
}
