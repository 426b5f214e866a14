# Slice clock branch

# Build the branch from the clock port to the detached block clock pins
# ({iterm net} items): a buffer at the port, then a binary tree of nodes on a
# vertical trunk at trunk_x (um), each node at the mean height of its pins,
# and a leaf buffer leaf_offset um east of every pin. Every node drives
# exactly two children at equal distance above and below it, so the router's
# tree of each net is a straight line and every pin gets the same wire.
# Wires longer than max_span um get repeaters. Returns the leaf buffers.
proc build_slice_branch {detached trunk_x trunk_master leaf_master max_span leaf_offset} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [expr {round($max_span * $units)}]
  set trunk [expr {round($trunk_x * $units)}]
  set offset [expr {round($leaf_offset * $units)}]

  # collect the pins, lowest first
  set pins {}
  foreach item $detached {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock_branch: [[$iterm getInst] getName] has no clock pin shape" }
    lappend pins [list $x $y $iterm]
  }
  set pins [lsort -integer -index 1 $pins]

  # place the port buffer on the nearest core point
  set port [$block findBTerm clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $units)}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) - $units}]
  set port_buffer [clock_cell $trunk_master clkbuf_slice_port $port_x $port_y Y]
  [$port_buffer findITerm A] connect [$port getNet]

  # build the nodes top down
  set queue [list [list [[$port_buffer findITerm Y] getNet] [list $port_x $port_y] $pins root]]
  set leaves {}
  set repeaters 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net from group name
    set queue [lrange $queue 1 end]
    if {[llength $group] == 1} {
      lassign [lindex $group 0] x y iterm
      set leaf [clock_cell $leaf_master clkbuf_slice_leaf_$name [expr {$x + $offset}] $y Y]
      incr repeaters [repeat_clock_wire $net $from [list [expr {$x + $offset}] $y] [$leaf findITerm A] \
        $trunk_master $span clkbuf_slice_wire_$name]
      $iterm connect [[$leaf findITerm Y] getNet]
      lappend leaves $leaf
      puts "clock_branch: [[$iterm getInst] getName] on leaf $name"
      continue
    }
    set sum 0
    foreach pin $group { incr sum [lindex $pin 1] }
    set node_y [expr {$sum / [llength $group]}]
    set node [clock_cell $trunk_master clkbuf_slice_$name $trunk $node_y Y]
    incr repeaters [repeat_clock_wire $net $from [list $trunk $node_y] [$node findITerm A] \
      $trunk_master $span clkbuf_slice_wire_$name]
    set out [[$node findITerm Y] getNet]
    set half [expr {[llength $group] / 2}]
    lappend queue [list $out [list $trunk $node_y] [lrange $group 0 [expr {$half - 1}]] ${name}0]
    lappend queue [list $out [list $trunk $node_y] [lrange $group $half end] ${name}1]
  }
  puts "clock_branch: [llength $leaves] leaves, $repeaters repeaters"
  return $leaves
}

# Latest rising arrival at a pin in one scene (ss, ff or tt), in ps
proc clock_arrival {pin scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "clock_branch: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}

# Clock pins of the block instances, in name order
proc block_clock_pins {block_master} {
  set pins {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [[ord::get_db_block] getInsts]] {
    if {[[$inst getMaster] getName] eq $block_master} { lappend pins [get_pins "[$inst getName]/clk"] }
  }
  if {![llength $pins]} { error "clock_branch: no instance of $block_master" }
  return $pins
}

# Median of the latest arrivals at the top's register clock pins in a scene
proc register_arrival {scene} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend arrivals [clock_arrival [get_pins "[$inst getName]/CLK"] $scene]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Feed the top's register tree from the slice branch and delay it so that
# its registers clock with the blocks' registers (median pin arrival plus the
# block's published latency). A tap buffer beside the branch node tap_node
# drives a repeated wire back to the clock port, where a drive buffer takes
# the register tree and delay_master stages ahead of it make up the rest.
# The registers then share the branch above the node, and most of their
# delay is wire and buffers like the blocks', not a long chain of cells that
# would scale differently between corners. The registers may lead the
# blocks' registers by lead ps. Returns the number of stages.
proc balance_slice_registers {block_master block_latency lead tap_node drive_master delay_master max_span scene} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set port_buffer [$block findInst clkbuf_slice_port]
  set node [$block findInst $tap_node]
  if {$port_buffer eq "NULL" || $node eq "NULL"} { error "clock_branch: no slice branch on the clock port" }
  lassign [$port_buffer getLocation] port_x port_y
  lassign [$node getLocation] node_x node_y

  # move the register tree behind a drive buffer at the port
  set drive [clock_cell $drive_master clkbuf_regs_drive $port_x $port_y Y]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $port_buffer} continue
    $iterm disconnect
    $iterm connect [[$drive findITerm Y] getNet]
  }

  # feed it from a tap beside the node
  set tap [clock_cell $drive_master clkbuf_regs_tap $node_x $node_y Y]
  [$tap findITerm A] connect [[$node findITerm Y] getNet]
  set repeaters [repeat_clock_wire [[$tap findITerm Y] getNet] [list $node_x $node_y] [list $port_x $port_y] \
    [$drive findITerm A] $drive_master [expr {round($max_span * $units)}] clkbuf_regs_wire]

  # measure the lag
  estimate_parasitics -placement
  set pins [lmap pin [block_clock_pins $block_master] { clock_arrival $pin $scene }]
  set pin_median [lindex [lsort -real $pins] [expr {[llength $pins] / 2}]]
  set target [expr {$pin_median + $block_latency - $lead}]
  set arrival [register_arrival $scene]
  puts [format "clock_branch: block pins %.1f ps plus %.1f ps inside, less %.1f ps of lead, registers %.1f ps from %s over %d repeaters" \
    $pin_median $block_latency $lead $arrival $tap_node $repeaters]

  # add stages in rounds, each timed with the stage delay of the last
  set stages 0
  set stage_delay 20.0
  for {set round 0} {$round < 4} {incr round} {
    set change [expr {int(round(($target - $arrival) / $stage_delay))}]
    if {$change == 0 || ($change < 0 && $stages == 0)} break
    set before $arrival
    set before_stages $stages
    if {$change > 0} {
      add_delay_stages $drive $delay_master $change stages
    } else {
      remove_delay_stages $drive [expr {-$change}] stages
    }
    estimate_parasitics -placement
    set arrival [register_arrival $scene]
    if {$stages != $before_stages && abs($arrival - $before) > 1.0} {
      set stage_delay [expr {($arrival - $before) / ($stages - $before_stages)}]
    }
  }
  puts [format "clock_branch: %d delay stages of %.1f ps, registers at %.1f ps against %.1f ps in the blocks" \
    $stages $stage_delay $arrival $target]
  return $stages
}

# Insert count delay stages at the input of the drive buffer
proc add_delay_stages {drive master count stages_name} {
  upvar $stages_name stages
  lassign [$drive getLocation] x y
  set input [$drive findITerm A]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$input getNet]
    set delay [clock_cell $master clkbuf_regs_delay_$stages $x $y Y]
    [$delay findITerm A] connect $net
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    incr stages
  }
}

# Remove the last count delay stages ahead of the drive buffer
proc remove_delay_stages {drive count stages_name} {
  upvar $stages_name stages
  set block [ord::get_db_block]
  set input [$drive findITerm A]
  for {set stage 0} {$stage < $count && $stages > 0} {incr stage} {
    incr stages -1
    set delay [$block findInst clkbuf_regs_delay_$stages]
    set net [[$delay findITerm A] getNet]
    set out [[$delay findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $out
    $input connect $net
  }
}

# Published clock latency of a block in each scene, from its Liberty views
proc block_latencies {lib_files} {
  set latencies [dict create]
  dict for {scene file} $lib_files {
    dict set latencies $scene [block_clock_latency $file]
  }
  return $latencies
}

# Write the arrival at every block clock pin and the median at the top's
# registers in each scene, and return the pin arrivals as a dict
proc report_slice_arrivals {block_master latencies file_name title} {
  set scenes [dict keys $latencies]
  set pins [block_clock_pins $block_master]
  set arrivals [dict create]
  set file [open $file_name a]
  puts $file $title
  puts $file [format "%-16s %s" pin [join [lmap scene $scenes { format %9s $scene }] ""]]
  foreach pin $pins {
    set line [format "%-16s" [get_full_name $pin]]
    foreach scene $scenes {
      set arrival [clock_arrival $pin $scene]
      dict lappend arrivals $scene $arrival
      append line [format " %8.1f" $arrival]
    }
    puts $file $line
  }
  foreach label {spread median registers} {
    set line [format "%-16s" $label]
    foreach scene $scenes {
      set values [lsort -real [dict get $arrivals $scene]]
      set median [lindex $values [expr {[llength $values] / 2}]]
      switch $label {
        spread { set value [expr {[lindex $values end] - [lindex $values 0]}] }
        median { set value $median }
        registers {
          set value [expr {[register_arrival $scene] - $median - [dict get $latencies $scene]}]
        }
      }
      append line [format " %8.1f" $value]
    }
    puts $file $line
  }
  puts $file ""
  close $file
  foreach scene $scenes {
    set values [dict get $arrivals $scene]
    puts [format "clock_branch: %s %s, pins %.1f to %.1f ps" $title $scene \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $arrivals
}

# Equalize the arrivals at the block clock pins in one scene by choosing the
# threshold flavour of the branch buffers, bottom up. At every net that feeds
# two or more buffers with block pins below, each of those buffers takes the
# flavour that brings the mean arrivals of their pins closest, ties going to
# the least spread in other_scenes and then to the present flavour. A flavour
# has the same footprint and pins, so the routed wires stay as they are.
# Returns the number of swapped buffers.
proc trim_slice_branches {block_master flavours scene {other_scenes {}}} {
  set block [ord::get_db_block]

  # find the buffers above each pin
  set below [dict create]
  set depth [dict create]
  foreach pin [block_clock_pins $block_master] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set level 0
    while {$net ne "NULL"} {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      dict lappend below [$driver getName] $pin
      dict set depth [$driver getName] [incr level]
      set net [[$driver findITerm A] getNet]
    }
  }

  # group the buffers by the net that feeds them, deepest nets first
  set feeds [dict create]
  dict for {name pins} $below {
    set net [[[$block findInst $name] findITerm A] getNet]
    dict lappend feeds [$net getName] $name
  }
  set order {}
  dict for {net names} $feeds {
    if {[llength $names] < 2} continue
    lappend order [list $net [dict get $depth [lindex $names 0]]]
  }
  set order [lsort -integer -index 1 $order]

  set swapped 0
  foreach item $order {
    set names [dict get $feeds [lindex $item 0]]

    # time every flavour of every buffer on the net
    set choices {}
    foreach name $names {
      set inst [$block findInst $name]
      set present [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $present -> base flavour]} {
        error "clock_branch: $name ($present) has no flavour to swap"
      }
      set options {}
      foreach option [lsort -unique [concat $flavour $flavours]] {
        set master [[ord::get_db] findMaster $base$option]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        set means {}
        foreach each [concat $scene $other_scenes] {
          set arrivals [lmap pin [dict get $below $name] { clock_arrival $pin $each }]
          lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        lappend options [list $option [lindex $means 0] [expr {$option ne $flavour}] [lrange $means 1 end]]
      }
      $inst swapMaster [[ord::get_db] findMaster $present]
      lappend choices [list $name $base $options]
      puts "clock_branch: $name [join [lmap option $options { format {%s %.1f} {*}[lrange $option 0 1] }] {, }]"
    }

    # take the combination with the least spread, then the least spread in
    # the other scenes, then the fewest swaps
    # Spreads are compared in whole ps, since a swap moves its sibling's
    # arrival by a few tenths through the input load.
    set best {}
    foreach combination [flavour_combinations [lmap choice $choices { lindex $choice 2 }]] {
      set means [lmap option $combination { lindex $option 1 }]
      set spread [expr {round([tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
      set other_spread 0
      for {set index 0} {$index < [llength $other_scenes]} {incr index} {
        set others [lmap option $combination { lindex $option 3 $index }]
        set other_spread [expr {max($other_spread, round([tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]))}]
      }
      set changes [tcl::mathop::+ {*}[lmap option $combination { lindex $option 2 }]]
      set cost [list $spread $other_spread $changes [tcl::mathfunc::max {*}$means]]
      if {$best eq {} || [compare_costs $cost [lindex $best 0]] < 0} { set best [list $cost $combination] }
    }
    foreach choice $choices option [lindex $best 1] {
      lassign $choice name base
      set master "$base[lindex $option 0]"
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] eq $master} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "clock_branch: %s to %s, mean below %.1f ps" $name $master [lindex $option 1]]
      incr swapped
    }
  }
  puts "clock_branch: $swapped branch buffers swapped"
  return $swapped
}

# Every combination of one entry from each list
proc flavour_combinations {lists} {
  set result {{}}
  foreach list $lists {
    set next {}
    foreach partial $result {
      foreach entry $list { lappend next [concat $partial [list $entry]] }
    }
    set result $next
  }
  return $result
}

# Order two cost lists by their first differing entry
proc compare_costs {a b} {
  foreach x $a y $b {
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}

# Fail unless swapping the flavour of the buffer that drives the first block
# pin, and swapping it back, leaves every block pin's arrival unchanged
proc check_flavour_swap {block_master scene} {
  set pins [block_clock_pins $block_master]
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstDriverInst]
  set present [[$driver getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $present -> base flavour]} {
    error "clock_branch: [$driver getName] ($present) has no flavour to swap"
  }
  set other [expr {$flavour eq "R" ? "L" : "R"}]
  set before [lmap pin $pins { clock_arrival $pin $scene }]
  $driver swapMaster [[ord::get_db] findMaster $base$other]
  set swapped [clock_arrival [lindex $pins 0] $scene]
  $driver swapMaster [[ord::get_db] findMaster $present]
  set after [lmap pin $pins { clock_arrival $pin $scene }]
  foreach pin $pins old $before new $after {
    if {abs($new - $old) > 0.05} {
      error [format "clock_branch: %s moved from %.2f to %.2f ps after a swap and its undo" \
        [get_full_name $pin] $old $new]
    }
  }
  puts [format "clock_branch: swap check passed, %s %.1f ps as %s and %.1f ps as %s" \
    [get_full_name [lindex $pins 0]] [lindex $before 0] $flavour $swapped $other]
}
