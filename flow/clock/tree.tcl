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

# Split points {x y ...} into parts of equal count along the wider side of their box
proc split_points {points parts} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    if {$last >= $first} { lappend result [lrange $points $first $last] }
  }
  return $result
}

# Halve points until each cluster holds at most size points within span dbu
proc cluster_points {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $size && $width <= $span && $height <= $span)} {
    return [list $points]
  }
  set clusters {}
  foreach half [split_points $points 2] {
    lappend clusters {*}[cluster_points $half $size $span]
  }
  return $clusters
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Create a clock cell at a point, driving a new net, and return the cell
proc clock_cell {master name x y output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "clknet_[string map {clkbuf_ {}} $name]"]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive an input pin from a net through repeaters spaced at most span dbu,
# laid on the straight line between the two points
proc repeat_clock_wire {net from to pin master span name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $span)) - 1)}]
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set fraction [expr {double($stage) / ($repeaters + 1)}]
    set repeater [clock_cell $master ${name}_$stage [expr {int($from_x + ($to_x - $from_x) * $fraction)}] \
      [expr {int($from_y + ($to_y - $from_y) * $fraction)}] Y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $pin connect $net
  return $repeaters
}

# Build the branch above a list of nodes {x y pin}, depth buffers deep, and
# return its own node. Every node of a level gets exactly one buffer, even
# where the level has a single child, so that all paths have the same depth.
proc build_clock_branch {nodes depth fanout master span name} {
  if {$depth > 1} {
    set parts [expr {int(ceil(double([llength $nodes]) / pow($fanout, $depth - 1)))}]
    set children {}
    set index 0
    foreach part [split_points $nodes $parts] {
      lappend children [build_clock_branch $part [expr {$depth - 1}] $fanout $master $span ${name}_$index]
      incr index
    }
  } else {
    set children $nodes
  }
  lassign [centroid $children] x y
  set buffer [clock_cell $master clkbuf_$name $x $y Y]
  set net [[$buffer findITerm Y] getNet]
  set index 0
  foreach child $children {
    lassign $child child_x child_y pin
    repeat_clock_wire $net [list $x $y] [list $child_x $child_y] $pin $master $span clkbuf_${name}_wire$index
    incr index
  }
  return [list $x $y [$buffer findITerm A]]
}

# Replace the tree below the clock port with a balanced one of fixed depth:
# a buffer at the port and repeaters to the tree's root, a tree of buffers of
# the given fanout, then at every branch a clock gate or a buffer in its
# place, then a leaf buffer at each cluster of sinks. A gate whose sinks
# spread further than one branch gets copies that share its enable. Each
# RAM clock pin gets a leaf of its own. Returns the branch cells.
proc build_balanced_tree {options} {
  dict with options {}
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  set leaf_span_dbu [expr {int($leaf_span * $units)}]
  set branch_span_dbu [expr {int($branch_span * $units)}]
  set wire_span_dbu [expr {int($wire_span * $units)}]

  # collect the sinks behind each gate and the free sinks
  set groups [dict create free {}]
  set macros {}
  set small_gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      set sinks {}
      foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          error "clock_tree: [[$load getInst] getName] behind [$inst getName] is no register"
        }
        lassign [[$load getInst] getLocation] sink_x sink_y
        lappend sinks [list $sink_x $sink_y $load]
      }
      set cluster [cluster_points $sinks $leaf_size $leaf_span_dbu]
      if {[llength $cluster] == 1} {
        lassign [centroid $sinks] x y
        $inst setLocation $x $y
        $inst swapMaster [[ord::get_db] findMaster $gate_master]
        lappend small_gates [list $x $y [$inst findITerm CLK]]
      } else {
        dict set groups $inst $sinks
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict lappend groups free [list $x $y $iterm]
    } elseif {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend macros [list $x $y $iterm]
    } else {
      error "clock_tree: $master [$inst getName] on the clock net is neither gate, register nor macro"
    }
    $iterm disconnect
  }

  # place a leaf buffer at each cluster of registers and at each macro clock pin
  set leaves [dict create]
  set count 0
  dict for {group sinks} $groups {
    if {![llength $sinks]} continue
    foreach cluster [cluster_points $sinks $leaf_size $leaf_span_dbu] {
      lassign [centroid $cluster] x y
      set leaf [clock_cell $leaf_master clkbuf_leaf_$count $x $y Y]
      foreach sink $cluster { [lindex $sink 2] connect [[$leaf findITerm Y] getNet] }
      dict lappend leaves $group [list $x $y [$leaf findITerm A]]
      incr count
    }
  }
  foreach pin $macros {
    lassign $pin x y iterm
    set leaf [clock_cell $macro_leaf_master clkbuf_leaf_$count $x $y Y]
    $iterm connect [[$leaf findITerm Y] getNet]
    dict lappend leaves free [list $x $y [$leaf findITerm A]]
    incr count
  }
  dict lappend leaves free {*}$small_gates
  puts "clock_tree: $count leaf buffers, [llength $small_gates] gates as leaves"

  # place the gates, and buffers for the free leaves, at their branches
  set branches {}
  set nodes {}
  set copies 0
  dict for {group group_leaves} $leaves {
    set index 0
    foreach cluster [cluster_points $group_leaves $branch_size $branch_span_dbu] {
      lassign [centroid $cluster] x y
      if {$group eq "free"} {
        set cell [clock_cell $branch_master clkbuf_branch_$index $x $y Y]
        set output Y
        set input A
      } else {
        if {$index == 0} {
          set cell $group
          $cell setLocation $x $y
        } else {
          set cell [odb::dbInst_create $block [$group getMaster] "[$group getName]_branch$index"]
          foreach pin {ENA SE} { [$cell findITerm $pin] connect [[$group findITerm $pin] getNet] }
          set net [odb::dbNet_create $block "[[[$group findITerm GCLK] getNet] getName]_branch$index"]
          $net setSigType CLOCK
          [$cell findITerm GCLK] connect $net
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          incr copies
        }
        $cell swapMaster [[ord::get_db] findMaster $gate_master]
        set output GCLK
        set input CLK
      }
      foreach leaf $cluster { [lindex $leaf 2] connect [[$cell findITerm $output] getNet] }
      lappend branches $cell
      lappend nodes [list $x $y [$cell findITerm $input]]
      incr index
    }
  }
  puts "clock_tree: [llength $nodes] branches, $copies gate copies"

  # build the tree above the branches and drive it from the port
  set depth 1
  while {pow($fanout, $depth) < [llength $nodes]} { incr depth }
  lassign [build_clock_branch $nodes $depth $fanout $tree_master $wire_span_dbu tree] root_x root_y root_pin
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set port_buffer [clock_cell $tree_master clkbuf_port $port_x $port_y Y]
  [$port_buffer findITerm A] connect $root
  set repeaters [repeat_clock_wire [[$port_buffer findITerm Y] getNet] [list $port_x $port_y] \
    [list $root_x $root_y] $root_pin $tree_master $wire_span_dbu clkbuf_trunk]
  puts "clock_tree: tree of depth $depth above the branches, $repeaters repeaters from the port"
  return $branches
}

# Arrival of the latest rising edge at the register and macro clock pins below a cell
proc sink_arrivals {inst} {
  set arrivals {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
          lappend arrivals [sta::pin_property [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"] arrival_max_rise]
        } else {
          lappend queue $load_inst
        }
      }
    }
  }
  return $arrivals
}

# Delay the branches whose sinks arrive early on average with buffers at
# their input, to the mean of the latest branch
proc pad_clock_branches {branches master stage_delay} {
  set block [ord::get_db_block]
  set means {}
  foreach branch $branches {
    set arrivals [sink_arrivals $branch]
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set target [tcl::mathfunc::max {*}$means]
  set pads 0
  set index 0
  foreach branch $branches mean $means {
    incr index
    set stages [expr {int(floor(($target - $mean) / $stage_delay + 0.5))}]
    if {$stages <= 0} continue
    pad_clock_input $branch $master $stages clkbuf_pad_$index
    incr pads $stages
  }
  puts [format "clock_tree: branches from %.0f to %.0f ps, %d pad buffers" [tcl::mathfunc::min {*}$means] $target $pads]
}

# Put a chain of pad buffers in front of a branch's clock input
proc pad_clock_input {branch master stages prefix} {
  set block [ord::get_db_block]
  set input [expr {[regexp {^(ICG|SDF|DFF)} [[$branch getMaster] getName]] ? [$branch findITerm CLK] : [$branch findITerm A]}]
  set net [$input getNet]
  $input disconnect
  lassign [$branch getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name ${prefix}_$stage
    while {[$block findInst $name] ne "NULL"} { append name _1 }
    set pad [clock_cell $master $name $x $y Y]
    [$pad findITerm A] connect $net
    set net [[$pad findITerm Y] getNet]
  }
  $input connect $net
}

# Branches of the balanced tree: the branch buffers, and the gates that a
# tree buffer drives (a gate below a branch buffer is a leaf)
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_branch_* [$inst getName]]} {
      lappend branches $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
      if {$driver ne "NULL" && ![string match clkbuf_branch_* [$driver getName]]} { lappend branches $inst }
    }
  }
  return $branches
}

# Worst slacks around the registers and macros below a branch, as
# {capture_setup capture_hold launch_setup}: setup and hold at their data
# inputs and at a gate's own enable, and setup at their outputs. Scan inputs
# are left out, because a pad at the pin mends their hold at no cost. Hold
# under hold_floor counts only on paths that start outside the branch, since
# a pad above the branch moves both ends of the others.
proc branch_slacks {branch {hold_floor 13}} {
  set capture_setup 1e9
  set capture_hold 1e9
  set launch_setup 1e9
  set sinks {}
  set queue [list $branch]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
          lappend sinks $inst
        } else {
          lappend queue $inst
        }
      }
    }
  }
  if {[string match ICG* [[$branch getMaster] getName]]} { lappend sinks $branch }
  foreach sink $sinks {
    foreach iterm [$sink getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {CLK GCLK SE SI clk rclk wclk}} continue
      set pin [get_pins -quiet "[$sink getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        set launch_setup [expr {min($launch_setup, [get_property $pin slack_max])}]
        continue
      }
      set capture_setup [expr {min($capture_setup, [get_property $pin slack_max])}]
      set hold [get_property $pin slack_min]
      if {$hold < $hold_floor} {
        set hold 1e9
        foreach path [find_timing_paths -to $pin -path_delay min -corner ff -group_path_count 20 \
            -endpoint_path_count 20 -slack_max $hold_floor] {
          set start [sta::sta_to_db_pin [get_property $path startpoint]]
          if {$start ne "NULL" && [$start getInst] in $sinks} continue
          set hold [expr {min($hold, [get_property $path slack])}]
        }
      }
      set capture_hold [expr {min($capture_hold, $hold)}]
    }
  }
  return [list $capture_setup $capture_hold $launch_setup]
}

# Worst slacks around one register, as {capture_setup hold_fixable
# launch_setup}. A hold miss under hold_floor from another register counts
# as fixable when a pin ahead of the register on its worst path keeps setup
# room for a hold buffer.
proc register_slacks {register hold_floor room} {
  set capture_setup 1e9
  set launch_setup 1e9
  set fixable 1
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set pin [get_pins -quiet "[$register getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      set launch_setup [expr {min($launch_setup, [get_property $pin slack_max])}]
      continue
    }
    set capture_setup [expr {min($capture_setup, [get_property $pin slack_max])}]
    if {[get_property $pin slack_min] >= $hold_floor} continue
    set path [find_timing_paths -to $pin -path_delay min -corner ff -group_path_count 1 -endpoint_path_count 1]
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start ne "NULL" && [$start getInst] eq $register} continue
    if {[hold_pad_pin $pin $room] eq ""} { set fixable 0 }
  }
  return [list $capture_setup $fixable $launch_setup]
}

# The pin nearest a register input, on its worst hold path and ahead of the
# register, whose setup slack keeps room for a hold buffer, or "" when none
# has. The path is followed gate by gate through the input with the worst
# hold slack, because expanding a path's points after the clock pads went
# in stopped the tool (signal 11).
proc hold_pad_pin {pin room} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [[$iterm getNet] getFirstDriverInst]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set worst ""
    set worst_hold 1e9
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set candidate [get_pins -quiet "[$driver getName]/[[$input getMTerm] getName]"]
      if {$candidate eq ""} continue
      set hold [get_property $candidate slack_min]
      if {$hold < $worst_hold} {
        set worst $candidate
        set worst_hold $hold
        set iterm $input
      }
    }
    if {$worst eq ""} { return "" }
    if {[get_property $worst slack_max] >= $room} { return [get_full_name $worst] }
  }
  return ""
}

# Pad the clock pin of each register that keeps less than margin of setup
# at its inputs, where the paths out of it keep the pad's 23 ps, its hold
# under floor is fixable with the given room, and its clock comes at most 35 ps after
# the mean arrival. A register on a port path must stay within 50 ps of
# the mean (the sign-off command's port skew), and a pad takes about 12 ps.
# Paths are all read before the first pad goes in. Returns the count.
proc skew_registers {round margin room floor} {
  set arrivals {}
  foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end eq "NULL" || [[$end getMTerm] getName] in {SE SI}} continue
    set inst [$end getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set registers [$inst getName] $inst }
  }
  set chosen {}
  dict for {name register} $registers {
    lassign [register_slacks $register $floor $room] capture_setup fixable launch_setup
    if {$capture_setup >= $margin || $launch_setup - 23 <= $capture_setup || !$fixable} continue
    if {[get_property [get_pins "$name/CLK"] arrival_max_rise] - $mean_arrival > 35} continue
    lappend chosen $register
    puts [format "route_eco: register round %s, %s setup %.1f ps, paths out %.1f ps" \
      $round $name $capture_setup $launch_setup]
  }
  set padded 0
  foreach register $chosen {
    pad_clock_input $register BUFx4f_ASAP7_75t_SL 1 clkbuf_skew_register_${round}_[incr padded]
  }
  puts "route_eco: register round $round, $padded of [dict size $registers] registers delayed"
  return $padded
}
