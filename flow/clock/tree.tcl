# Clock tree helpers

# Disconnect the clock pins of the named macro masters from the clock nets.
# The tree builder gives macros a tree of their own, which clocked the RAMs
# well ahead of the registers; they are hung on the register tree afterwards.
proc detach_macro_clocks {masters pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock_tree: detached [llength $detached] macro clock pins"
  return $detached
}

# Drive each macro's detached clock pins from a buffer of its own beside
# them, fed from the tree that the old net became, the master's number of
# buffers (from levels) above the nearest leaf. A RAM clock pin loads 25 fF, which on a shared leaf gave
# it 640 ps of slew. A RAM clocked from higher up also leads the registers
# that write it, which its 50 ps of input hold needs.
proc attach_macro_clocks {detached buffer_master levels {max_span 40}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} { error "clock_tree: no cell $buffer_master" }
  set by_inst [dict create]
  foreach item $detached {
    lassign $item iterm net_name
    dict lappend by_inst [[$iterm getInst] getName] $item
  }
  set count 0
  dict for {inst_name items} $by_inst {
    lassign [lindex $items 0] first_iterm net_name
    set root [$block findNet $net_name]
    if {$root eq "NULL"} { error "clock_tree: net $net_name is gone" }
    set leaves [clock_leaf_nets $root]
    if {![llength $leaves]} { error "clock_tree: no leaf net under $net_name" }
    lassign [$first_iterm getAvgXY] found x y
    if {!$found} { lassign [[$first_iterm getInst] getLocation] x y }

    # find the nearest leaf and the net ahead of its buffer
    set best {}
    set best_distance {}
    foreach net $leaves {
      set distance [leaf_distance $net $x $y]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer [$best getFirstDriverInst]
    if {$leaf_buffer eq "NULL"} { error "clock_tree: [$best getName] has no driver" }
    set feed [[$leaf_buffer findITerm A] getNet]
    set levels_up [dict get $levels [[[$first_iterm getInst] getMaster] getName]]
    # climb no higher than the root buffer, to keep the RAM wires off the
    # clock port's net
    for {set level 1} {$level < $levels_up} {incr level} {
      set driver [$feed getFirstDriverInst]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set above [[$driver findITerm A] getNet]
      set above_driver [$above getFirstDriverInst]
      if {$above_driver eq "NULL" || ![string match BUF* [[$above_driver getMaster] getName]]} break
      set feed $above
    }

    # repeat the wire from the feed's driver to the pins every max_span um
    # The feed lies several levels up the trunk, so its driver can be far
    # from the macro.
    set units [$block getDbUnitsPerMicron]
    lassign [[$feed getFirstDriverInst] getLocation] feed_x feed_y
    set length [expr {double(abs($x - $feed_x) + abs($y - $feed_y)) / $units}]
    set repeaters [expr {max(0, int(ceil($length / $max_span)) - 1)}]
    for {set stage 1} {$stage <= $repeaters} {incr stage} {
      set fraction [expr {double($stage) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $master "clkbuf_macro_${count}_$stage"]
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block "clknet_macro_${count}_$stage"]
      $feed setSigType CLOCK
      [$repeater findITerm Y] connect $feed
      $repeater setLocation [expr {int($feed_x + ($x - $feed_x) * $fraction)}] [expr {int($feed_y + ($y - $feed_y) * $fraction)}]
      $repeater setPlacementStatus PLACED
    }

    # place the macro's buffer at its pins and move the pins onto it
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach item $items { [lindex $item 0] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: %s clocked by %s from %s over %.0f um and %d repeaters, ahead of %s" \
      $inst_name [$buffer getName] [$feed getName] $length $repeaters [$best getName]]
    incr count
  }
}

# Nets below a clock net through buffers and inverters that drive a flip-flop directly
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        set has_register 1
      }
    }
    if {$has_register} { lappend leaves $net }
  }
  return $leaves
}

# Mean Manhattan distance from a point to the register clock pins of a net
proc leaf_distance {net x y} {
  set total 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr total [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    incr count
  }
  return [expr {$count ? $total / $count : 1 << 30}]
}

# Write the clock latency and skew at each corner
proc report_clock_tree {stage} {
  global report_dir
  set file [file join $report_dir $stage.clock.rpt]
  report_clock_latency -include_internal_latency -digits 1 > $file
  report_clock_skew -setup -include_internal_latency -digits 1 >> $file
  report_clock_skew -hold -include_internal_latency -digits 1 >> $file
}

# Split each clock gate that drives more than max_sinks pins into copies
# that share its enable, each driving a group of nearby sinks. A gate's clock
# arrives ahead of its registers by the depth of its own subtree, which cut
# the enable paths of the release's wide registers by 200 ps.
proc split_clock_gates {max_sinks {gate_master {}}} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    set count [llength $sinks]
    if {$count <= $max_sinks || [llength [$gated getBTerms]]} continue

    # cut the sinks into groups along the wider side of their box
    set groups [expr {($count + $max_sinks - 1) / $max_sinks}]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set per_group [expr {($count + $groups - 1) / $groups}]

    # keep the first group on the gate, give each other group a copy
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      if {![llength $members]} break
      set name "[$inst getName]_split$group"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$group"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }

    # move the gate to its own group
    set members [lrange $sinks 0 [expr {$per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    puts "clock_tree: [$inst getName] split into $groups gates for $count sinks"
  }
  puts "clock_tree: $copies clock gate copies added"

  # size the gates that drive more than a few sinks
  if {$gate_master eq {}} return
  set master [[ord::get_db] findMaster $gate_master]
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] < 3} continue
    $inst swapMaster $master
    incr sized
  }
  puts "clock_tree: $sized clock gates sized to $gate_master"
}

# Delay the branches of the root net that hold no clock gate by the median
# lead of their registers over the gated registers, with a chain of buffers
# at each branch's root. The tree builder balances the gates' clock pins, so
# the registers behind the gates came out later by the gates' own delay.
proc balance_gated_branches {buffer_master stage_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [[$block findBTerm clk] getNet]
  set free {}
  set gated {}
  set branches {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set has_gate 0
    set arrivals {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set name [[[$load getInst] getMaster] getName]
        if {[string match BUF* $name]} {
          lappend queue [[[$load getInst] findITerm Y] getNet]
        } elseif {[string match ICG* $name]} {
          set has_gate 1
          set gated_net [[[$load getInst] findITerm GCLK] getNet]
          if {$gated_net eq "NULL"} continue
          foreach gated_load [$gated_net getITerms] {
            if {[$gated_load isInputSignal]} {
              lappend gated [sta::pin_property [get_pins "[[$gated_load getInst] getName]/CLK"] arrival_max_rise]
            }
          }
        } elseif {[string match SDF* $name]} {
          lappend arrivals [sta::pin_property [get_pins "[[$load getInst] getName]/CLK"] arrival_max_rise]
        }
      }
    }
    if {!$has_gate && [llength $arrivals]} {
      lappend branches $inst
      lappend free {*}$arrivals
    }
  }
  if {![llength $free] || ![llength $gated]} {
    puts "clock_tree: no free or no gated registers, nothing to balance"
    return
  }
  set free_median [lindex [lsort -real $free] [expr {[llength $free] / 2}]]
  set gated_median [lindex [lsort -real $gated] [expr {[llength $gated] / 2}]]
  set stages [expr {int(round(($gated_median - $free_median) / $stage_delay))}]
  puts [format "clock_tree: median arrival %.0f ps free, %.0f ps gated, %d delay stages on %d branches" \
    $free_median $gated_median $stages [llength $branches]]
  foreach branch $branches {
    set input [$branch findITerm A]
    lassign [$branch getLocation] x y
    set net $root
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master "clkbuf_balance_[$branch getName]_$stage"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clknet_balance_[$branch getName]_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $input disconnect
    $input connect $net
  }
}

# Build a chain of buffers from one point to another, a repeater every
# max_span um and a buffer at the far end, and return the far end's net
proc clock_chain {net from to buffer_master max_span name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set units [$block getDbUnitsPerMicron]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $units}]
  set stages [expr {max(1, int(ceil($length / $max_span)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $master "clkbuf_${name}_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_${name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($from_x + ($to_x - $from_x) * $fraction)}] [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
  }
  return $net
}

# Give each block clock pin one branch of a binary tree along a vertical
# trunk at trunk_x, with equal wire from the port to every pin, and a last
# buffer beside each pin. The pins are split in halves by height, and every
# node sits at the mean height of its pins, so with evenly spaced blocks the
# two branches of a node have the same length.
proc build_block_spine {detached buffer_master trunk_x max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pins {}
  foreach item $detached {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  set pins [lsort -integer -index 1 $pins]
  set trunk [expr {round($trunk_x * $units)}]
  set offset [expr {round(2.0 * $units)}]

  # buffer the port, then run to the trunk at the pins' mean height
  set net [clock_chain [$port getNet] $port_point $port_point $buffer_master $max_span spine_port]
  set queue [list [list $net $port_point $pins root]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net from group name
    set queue [lrange $queue 1 end]
    if {[llength $group] == 1} {
      lassign [lindex $group 0] x y iterm
      set out [clock_chain $net $from [list [expr {$x + $offset}] $y] $buffer_master $max_span spine_${name}_pin]
      $iterm connect $out
      puts "clock_tree: [[$iterm getInst] getName] on spine branch $name"
      continue
    }
    set sum 0
    foreach pin $group { incr sum [lindex $pin 1] }
    set node [list $trunk [expr {$sum / [llength $group]}]]
    set out [clock_chain $net $from $node $buffer_master $max_span spine_$name]
    set half [expr {[llength $group] / 2}]
    lappend queue [list $out $node [lrange $group 0 [expr {$half - 1}]] ${name}0]
    lappend queue [list $out $node [lrange $group $half end] ${name}1]
  }
}

# Delay the root branches that hold registers by the difference between
# the blocks' register arrival (pin arrival plus the block's own latency)
# and the top's register arrival, with buffer chains at each branch's root
proc balance_block_branches {block_master block_latency buffer_master stage_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [[$block findBTerm clk] getNet]
  set pins {}
  set registers {}
  set branches {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $block_master} {
      lappend pins [sta::pin_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      lappend registers [sta::pin_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_spine_* [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend branches $inst }
  }
  set pin_median [lindex [lsort -real $pins] [expr {[llength $pins] / 2}]]
  set register_median [lindex [lsort -real $registers] [expr {[llength $registers] / 2}]]
  set lag [expr {$pin_median + $block_latency - $register_median}]
  set stages [expr {max(0, int(round($lag / $stage_delay)))}]
  puts [format "clock_tree: block pins %.0f ps plus %.0f ps inside, registers %.0f ps, %d delay stages on %d branches" \
    $pin_median $block_latency $register_median $stages [llength $branches]]
  foreach branch $branches {
    set input [$branch findITerm A]
    lassign [$branch getLocation] x y
    set net $root
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master "clkbuf_balance_[$branch getName]_$stage"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clknet_balance_[$branch getName]_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $input disconnect
    $input connect $net
  }
  return $stages
}

# Read a block's published clock latency from its timing view
proc block_clock_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "clock_tree: no max_clock_tree_path in $lib_file"
  }
  return $latency
}
