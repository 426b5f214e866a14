# Cell mix, utilization and slice channels

set check_db $::env(CHECK_DB)
if {![file readable $check_db]} { error "missing database $check_db" }
read_db $check_db
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set area_scale [expr {double($dbu) * $dbu}]
set failures 0
puts "check_cells: $design from $check_db"

set hold_limit 10.0
set slvt_limit 28.0
# The specification's 54%, within a point either way, on the routed slice
set utilization_band {53.0 55.0}
set channel_limit 12.0
set slice_master wou_slice
set slice_count 8

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Fill and decap (spacers) and taps are left out of the logic cells.
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Hold repair names its buffers hold<N>, and the routed repairs insert
# theirs as eco_hold<N> (route_eco.tcl) and eco_hold_routed<N> (route_swap.tcl).
proc hold_buffer {inst} {
  return [regexp {(^|/)(hold|eco_hold|eco_hold_routed)\d+$} [$inst getName]]
}

proc cell_totals {} {
  set totals [dict create logic 0 logic_area 0.0 hold 0 hold_area 0.0 slvt 0 taps_area 0.0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set totals macro_area [expr {[dict get $totals macro_area] + [area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set totals taps_area [expr {[dict get $totals taps_area] + [area $master]}]
    } elseif {[logic_cell $master]} {
      dict incr totals logic
      dict set totals logic_area [expr {[dict get $totals logic_area] + [area $master]}]
      if {[hold_buffer $inst]} {
        dict incr totals hold
        dict set totals hold_area [expr {[dict get $totals hold_area] + [area $master]}]
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr totals slvt }
    }
  }
  return $totals
}

# add cells of a master under numbered names
proc add_cells {prefix master count} {
  set block [ord::get_db_block]
  set start 900000
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "$prefix[expr {$start + $index}]"
  }
}

# break a copy of the database in memory on request, to show that the check fails
set break [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
set totals [cell_totals]
switch $break {
  "" {}
  hold_buffers - eco_hold_buffers - routed_hold_buffers {
    set prefix [dict get {hold_buffers hold eco_hold_buffers eco_hold routed_hold_buffers eco_hold_routed} $break]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set needed [expr {int(ceil((0.12 * [dict get $totals logic_area] - [dict get $totals hold_area]) / (0.88 * [area $buffer])))}]
    add_cells $prefix $buffer $needed
    puts "broken: $needed BUFx2_ASAP7_75t_R hold buffers added as $prefix<N>"
  }
  slvt {
    set target [expr {int(0.35 * [dict get $totals logic]) - [dict get $totals slvt]}]
    set swapped 0
    foreach inst [$block getInsts] {
      if {$swapped >= $target} break
      set master [$inst getMaster]
      if {![logic_cell $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
      set fast [[ord::get_db] findMaster ${stem}SL]
      if {$fast eq "NULL" || ![$inst swapMaster $fast]} continue
      incr swapped
    }
    puts "broken: $swapped cells swapped to SLVT"
  }
  utilization {
    if {$design ne "wou_slice"} { error "CHECK_BREAK utilization is for the slice" }
    set core [$block getCoreArea]
    set used [expr {[dict get $totals logic_area] + [dict get $totals taps_area] + [dict get $totals macro_area]}]
    set cell [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
    set needed [expr {int(ceil((0.60 * [$core dx] * [$core dy] - $used) / [area $cell]))}]
    add_cells utilization_break $cell $needed
    puts "broken: $needed DFFHQNx3_ASAP7_75t_R cells added"
  }
  channel {
    if {$design ne "wou_top"} { error "CHECK_BREAK channel is for the top" }
    set inst [$block findInst u_slice_5]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 6 * $dbu}]
    $inst setPlacementStatus FIRM
    puts "broken: u_slice_5 moved 6 um north"
  }
  default { error "unknown CHECK_BREAK $break" }
}
set totals [cell_totals]
if {![dict get $totals logic]} { error "no standard cell in $design" }

# weigh the hold buffers against the logic cell area
set logic_area [dict get $totals logic_area]
set hold_share [expr {100.0 * [dict get $totals hold_area] / $logic_area}]
set message [format "hold buffers %.2f%% of cell area (%d buffers, %.1f of %.1f um2), limit under %.0f%%" \
  $hold_share [dict get $totals hold] [expr {[dict get $totals hold_area] / $area_scale}] \
  [expr {$logic_area / $area_scale}] $hold_limit]
if {$hold_share >= $hold_limit} { fail $message } else { pass $message }

# count the SLVT share of the cells
set slvt_share [expr {100.0 * [dict get $totals slvt] / [dict get $totals logic]}]
set message [format "SLVT %.1f%% of cells (%d of %d), limit %.0f%%" \
  $slvt_share [dict get $totals slvt] [dict get $totals logic] $slvt_limit]
if {$slvt_share > $slvt_limit} { fail $message } else { pass $message }

# measure utilization as cells and taps plus macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {$logic_area + [dict get $totals taps_area] + [dict get $totals macro_area]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
set message [format "utilization %.2f%% (%.1f um2 of cells and taps, %.1f um2 of macros, %.1f um2 of core)" \
  $utilization [expr {($logic_area + [dict get $totals taps_area]) / $area_scale}] \
  [expr {[dict get $totals macro_area] / $area_scale}] [expr {$core_area / $area_scale}]]
if {$design eq "wou_slice"} {
  if {$utilization < $low || $utilization > $high} {
    fail "$message, outside $low to $high%"
  } else {
    pass "$message, within $low to $high%"
  }
} else {
  puts "$message, not limited at this level"
}

# measure the channels between vertically adjacent slices
if {$design eq "wou_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    lappend slices [list [$box yMin] [$box yMax] [$box xMin] [$inst getName]]
  }
  set slices [lsort -integer -index 0 $slices]
  if {[llength $slices] != $slice_count} {
    fail "[llength $slices] instances of $slice_master, expected $slice_count"
  }
  set widest 0.0
  set channel_failures $failures
  foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
    set gap [expr {double([lindex $upper 0] - [lindex $lower 1]) / $dbu}]
    set widest [expr {max($widest, $gap)}]
    set message [format "channel %.3f um between %s and %s" $gap [lindex $lower 3] [lindex $upper 3]]
    if {[lindex $upper 2] != [lindex $lower 2]} {
      fail "$message, which are not in one column"
    } elseif {$gap < 0} {
      fail "$message: they overlap"
    } elseif {$gap > $channel_limit} {
      fail "$message, limit $channel_limit um"
    } else {
      puts "  $message"
    }
  }
  if {$failures == $channel_failures} {
    pass [format "widest channel between slices %.3f um, limit %.0f um" $widest $channel_limit]
  }
}

if {$failures} {
  puts "check_cells: FAIL, [expr {$failures == 1 ? "1 finding" : "$failures findings"}]"
  exit 1
}
puts "check_cells: PASS"
