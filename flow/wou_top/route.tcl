# Unit top detailed routing

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/wou_top/setup.tcl

open_stage global_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# fill the rows with decoupling cells and fillers, then connect them
# Fill goes in ahead of detailed routing, so that the router sees its M1
# shapes. Each flavour has its own implant, so each gets its own fill.
set fill_masters {}
foreach vt $platform_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# route globally again with CUGR, with the settings of the global routing stage
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_layer 0.0
pin_access
global_route -use_cugr -allow_congestion -verbose
write_guides [file join $build_dir route_cugr.guide]

# read CUGR's guides
set block [ord::get_db_block]
set guide_layers {M1 M2 M3 M4 M5 M6 M7}
set file [open [file join $build_dir route_cugr.guide]]
set text [read $file]
close $file
set guides [dict create]
foreach {- name body} [regexp -all -inline {(\S+)\n\(\n([^)]*)\)} $text] {
  dict set guides $name [string trim $body]
}
lassign [lindex [dict values $guides] 0] x0 y0 x1 y1
set gcell [expr {min($x1 - $x0, $y1 - $y0)}]

# Lift a net's long runs to the layers that a chooser names
# The chooser gets each run longer than span (x0 y0 x1 y1 layer vertical)
# and returns the run's new layer, or nothing to keep it. Via stacks go in
# wherever another guide of the net meets a lifted run. Returns the body
# and the number of runs lifted.
proc lift_runs {body span chooser} {
  global gcell layer_order
  set rects [lmap {x0 y0 x1 y1 layer} $body {list $x0 $y0 $x1 $y1 $layer}]
  set kept {}
  set added {}
  set lifted 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1 layer
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set target {}
    if {max($x1 - $x0, $y1 - $y0) > $span && [lsearch $layer_order $layer] >= 0} {
      set target [{*}$chooser $x0 $y0 $x1 $y1 $layer $vertical]
    }
    if {$target eq ""} {
      lappend kept $rect
      continue
    }
    set level [lsearch $layer_order $layer]
    lappend added [list $x0 $y0 $x1 $y1 $target]
    foreach other $rects {
      if {$other eq $rect} continue
      lassign $other ox0 oy0 ox1 oy1 other_layer
      if {abs([lsearch $layer_order $other_layer] - $level) > 1} continue
      set meet [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
      if {[lindex $meet 0] > [lindex $meet 2] || [lindex $meet 1] > [lindex $meet 3]} continue
      lassign $meet mx0 my0 mx1 my1
      set mx0 [expr {min($mx0, $x1 - $gcell)}]
      set my0 [expr {min($my0, $y1 - $gcell)}]
      foreach stack_layer [lrange $layer_order $level [lsearch $layer_order $target]] {
        lappend added [list $mx0 $my0 [expr {max($mx1, $mx0 + $gcell)}] [expr {max($my1, $my0 + $gcell)}] $stack_layer]
      }
    }
    incr lifted
  }
  return [list [join [lmap rect [concat $kept $added] {join $rect " "}] \n] $lifted]
}

# Choose M7 for a north-south clock run, M6 for an east-west one
proc clock_run_layer {x0 y0 x1 y1 layer vertical} {
  global layer_order
  set target [expr {$vertical ? "M7" : "M6"}]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {[lsearch $layer_order $layer] >= [lsearch $layer_order $target]} { return }
  if {$direction ne [expr {$vertical ? "VERTICAL" : "HORIZONTAL"}]} { return }
  return $target
}

# lift the long runs of the clock branch onto M7 and M6
# CUGR put some runs of the branch between the spine buffers on M5, and
# which ones changes from build to build. In the clean rebuild of b6ce365
# the 121 um run from clkbuf_slice_root to clkbuf_slice_root1 went to M5
# (48 ps at SS, 28.5 ps on M7 in top route 6), so the upper four slice clk
# pins came 42 ps after the lower four and the trim could take back only
# half of it. Each run of a spine net longer than 20 um on a lower layer
# goes to M7 if it runs north and south, or M6 if it runs east and west.
set layer_order {M1 M2 M3 M4 M5 M6 M7}
set lifted 0
dict for {name body} $guides {
  if {![string match clknet_slice_* $name] && ![string match clknet_regs_* $name]} continue
  lassign [lift_runs $body 20000 clock_run_layer] body count
  if {$count} { dict set guides $name $body }
  incr lifted $count
}
puts "route: $lifted runs of the clock branch lifted onto M7 or M6"

# count the guides of each gcell on M5 and M7
set tech [ord::get_db_tech]
set spine_tracks [dict create M5 [expr {$gcell / [[$tech findLayer M5] getPitch]}] M7 [expr {$gcell / [[$tech findLayer M7] getPitch]}]]
array set run_use {}
dict for {name body} $guides {
  foreach {x0 y0 x1 y1 layer} $body {
    if {$layer ni {M5 M7}} continue
    for {set row [expr {$y0 / $gcell}]} {$row < ($y1 + $gcell - 1) / $gcell} {incr row} {
      for {set column [expr {$x0 / $gcell}]} {$column < ($x1 + $gcell - 1) / $gcell} {incr column} {
        incr run_use($layer,$row,$column)
      }
    }
  }
}

# Choose M5, else M7, for a north-south M3 run whose column has a free track
proc spine_run_layer {x0 y0 x1 y1 layer vertical} {
  global gcell spine_tracks run_use
  if {$layer ne "M3" || !$vertical || $x1 - $x0 > $gcell} { return }
  set column [expr {$x0 / $gcell}]
  set rows [list [expr {$y0 / $gcell}] [expr {($y1 + $gcell - 1) / $gcell}]]
  foreach target {M5 M7} {
    set fullest 0
    for {set row [lindex $rows 0]} {$row < [lindex $rows 1]} {incr row} {
      if {[info exists run_use($target,$row,$column)]} { set fullest [expr {max($fullest, $run_use($target,$row,$column))}] }
    }
    if {$fullest >= [dict get $spine_tracks $target] - 1} continue
    for {set row [lindex $rows 0]} {$row < [lindex $rows 1]} {incr row} { incr run_use($target,$row,$column) }
    return $target
  }
  return
}

# lift the long M3 runs of the wires into the slices' east pins
# CUGR ran 20.1 mm of the 53.9 mm of wire into the slices' east pins
# (acknowledgments, configuration, reset, scan) on M3, 225 nets with more
# than 40 um of it and runs of up to 121 um (top route 9). Flat timing of
# that build missed by 27.4 ps from cfg_ready_reg to u_slice_7 over such a
# wire, with 192 ps of slew at its last buffer. Each north-south M3 run
# longer than 40 um of a net with a slice east pin goes to M5, or to M7,
# where its column keeps a free track in every gcell.
set east_edge [[[$block findInst u_slice_0] getBBox] xMax]
set spine_lifted 0
set spine_nets 0
dict for {name body} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set east 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getBBox] xMin] >= $east_edge - 1000} { set east 1 }
  }
  if {!$east} continue
  lassign [lift_runs $body 40000 spine_run_layer] body count
  if {$count} {
    dict set guides $name $body
    incr spine_nets
  }
  incr spine_lifted $count
}
puts "route: $spine_lifted M3 runs of $spine_nets nets into the slices' east pins lifted onto M5 or M7"

# put lane segments that went round the column back on their lanes
# CUGR sent some lane segments round the slice column on M3, M4 and M6 and
# back along a channel, up to 307 um more wire than the lane (227 ps at SS
# on req_data[711]), while the routed M7 tracks over the column had room
# beside them. A segment whose guide leaves its pins' box by more than
# 20 um gets the planned guide instead: a jog on M6 in the lower pin's row,
# the upper pin's column on M7, and via stacks at both pins. A hold buffer
# splits a lane into nets of other names, and in top route 9 the segments
# from 895 hold buffers to their lane repeaters kept CUGR's guides, up to
# 270 um of M3, M4 and M6 for 80 um of distance (486 ps of slew at
# lane_req_data_617__1). A segment is therefore known by a lane repeater at
# either end.
set straightened 0
dict for {name body} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set lane 0
  foreach iterm [$net getITerms] {
    if {[string match lane_* [[$iterm getInst] getName]]} { set lane 1 }
  }
  if {!$lane} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set master [[$iterm getInst] getMaster]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$master isBlock] ? "M5" : "M1"}] [$box yMax]]
  }
  if {[llength $pins] != 2} continue
  set pin_x [lmap pin $pins {lindex $pin 0}]
  set pin_y [lmap pin $pins {lindex $pin 1}]
  set guide_x {}
  set guide_y {}
  foreach {x0 y0 x1 y1 layer} $body {
    lappend guide_x $x0 $x1
    lappend guide_y $y0 $y1
  }
  set spill [expr {max([tcl::mathfunc::min {*}$pin_x] - [tcl::mathfunc::min {*}$guide_x], \
    [tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::max {*}$pin_x], \
    [tcl::mathfunc::min {*}$pin_y] - [tcl::mathfunc::min {*}$guide_y], \
    [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::max {*}$pin_y])}]
  if {$spill <= 20000} continue

  # build the planned guide on the upper pin's column
  lassign [lsort -integer -index 1 $pins] lower upper
  lassign $lower lower_x lower_y lower_layer
  lassign $upper upper_x upper_y upper_layer upper_top
  set column [expr {$upper_x / $gcell * $gcell}]
  set lower_column [expr {$lower_x / $gcell * $gcell}]
  set lower_row [expr {$lower_y / $gcell * $gcell}]
  set upper_row [expr {$upper_y / $gcell * $gcell}]
  set rects {}
  foreach layer [lrange $guide_layers [lsearch $guide_layers $lower_layer] 5] {
    lappend rects [list $lower_column $lower_row [expr {$lower_column + $gcell}] [expr {$lower_row + $gcell}] $layer]
  }
  lappend rects [list [expr {min($column, $lower_column)}] $lower_row \
    [expr {max($column, $lower_column) + $gcell}] [expr {$lower_row + $gcell}] M6]
  lappend rects [list $column $lower_row [expr {$column + $gcell}] [expr {$upper_row + $gcell}] M7]
  foreach layer [lrange $guide_layers [lsearch $guide_layers $upper_layer] 5] {
    set top [expr {$layer eq "M5" ? max($upper_row + $gcell, ($upper_top + $gcell - 1) / $gcell * $gcell) : $upper_row + $gcell}]
    lappend rects [list $column $upper_row [expr {$column + $gcell}] $top $layer]
  }
  dict set guides $name [join [lmap rect $rects {join $rect " "}] \n]
  incr straightened
}

# move the turns of the longest request lanes onto M6
# The turns run on M4 and M3 in the strip, at up to three times M7's
# resistance per um. Lanes whose path from port to slice pin exceeds
# promote_length held 85 of the 87 request lanes within 30 ps of their setup
# limit in top route 6, the worst -24.8 ps with 52 ps of wire in one turn
# segment. Each of their turn segments longer than promote_span gets a guide
# with its run on M6, in the row between its pins that has the fewest M6
# guides so far, and M5 at the pins' columns.
set promote_length 500.0
set promote_span 40.0
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set strip_rows [expr {int($south_strip * $dbu) / $gcell}]
set m6_tracks [expr {$gcell / [[$tech findLayer M6] getPitch]}]

# count the M6 guides and straps in each gcell of the strip
array set m6_use {}
dict for {name body} $guides {
  foreach {x0 y0 x1 y1 layer} $body {
    if {$layer ne "M6" || $y0 >= $strip_rows * $gcell} continue
    for {set row [expr {$y0 / $gcell}]} {$row < $y1 / $gcell && $row < $strip_rows} {incr row} {
      for {set column [expr {$x0 / $gcell}]} {$column < $x1 / $gcell} {incr column} {
        incr m6_use($row,$column)
      }
    }
  }
}
set strap_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box yMin] >= $strip_rows * $gcell} continue
      for {set row [expr {[$box yMin] / $gcell}]} {$row <= ([$box yMax] - 1) / $gcell} {incr row} {
        if {$row ni $strap_rows} { lappend strap_rows $row }
      }
    }
  }
}

# find the turn segments of the longest request lanes
set turns {}
foreach bterm [$block getBTerms] {
  if {![string match req_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getBBox]
  set net [$bterm getNet]
  set segments {}
  set slice_pin {}
  for {set step 0} {$step < 30 && $slice_pin eq ""} {incr step} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
      set slice_pin $load
      break
    }
    set output [[$load getInst] findITerm Y]
    if {$output eq "NULL"} break
    set net [$output getNet]
    lappend segments $net
  }
  if {$slice_pin eq ""} continue
  set pin [$slice_pin getBBox]
  set length [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$port xMin] + [$port xMax]) / 2) + ([$pin yMin] + [$pin yMax]) / 2) / double($dbu)}]
  if {$length <= $promote_length} continue
  foreach net $segments {
    set pins [lmap iterm [$net getITerms] {list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] \
      [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]}]
    if {[llength $pins] != 2} continue
    lassign $pins first second
    if {max([lindex $first 1], [lindex $second 1]) >= $strip_rows * $gcell} continue
    set span [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / double($dbu)}]
    if {$span > $promote_span} { lappend turns [list $length [$net getName] $first $second] }
  }
}

# guide each turn on its least used M6 row, longest lanes first
# A row up to six gcells beyond the pins' rows may be taken, at the cost of
# 7 um of M5 at most. The row's fullest M6 gcell along the turn decides, and
# a turn whose best row would fill a gcell to its capacity keeps CUGR's
# guide. With rows taken by their mean use, the guides
# of top route 7 filled 598 strip gcells past their 8 M6 tracks, where CUGR's
# had filled 66, and detailed routing kept 7 M6 shorts after 39 passes.
set promoted 0
foreach turn [lsort -real -decreasing -index 0 $turns] {
  lassign $turn length name first second
  lassign [lsort -integer -index 0 [list $first $second]] west east
  set west_column [expr {[lindex $west 0] / $gcell}]
  set east_column [expr {[lindex $east 0] / $gcell}]
  set west_row [expr {[lindex $west 1] / $gcell}]
  set east_row [expr {[lindex $east 1] / $gcell}]
  set low_row [expr {max(0, min($west_row, $east_row) - 6)}]
  set high_row [expr {min($strip_rows - 1, max($west_row, $east_row) + 6)}]
  set best_row {}
  set best_cost {}
  for {set row $low_row} {$row <= $high_row} {incr row} {
    if {$row in $strap_rows} continue
    set fullest 0
    set total 0
    for {set column $west_column} {$column <= $east_column} {incr column} {
      set use [expr {[info exists m6_use($row,$column)] ? $m6_use($row,$column) : 0}]
      set fullest [expr {max($fullest, $use)}]
      incr total $use
    }
    set cost [list $fullest $total]
    if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0] || \
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best_cost $cost
      set best_row $row
    }
  }
  if {$best_row eq "" || [lindex $best_cost 0] >= $m6_tracks - 1} continue
  for {set column $west_column} {$column <= $east_column} {incr column} { incr m6_use($best_row,$column) }
  foreach pin [list [list $west_column $west_row] [list $east_column $east_row]] {
    lassign $pin column row
    if {$row != $best_row} { incr m6_use($row,$column) }
  }
  set rects {}
  foreach pin [list [list $west_column $west_row] [list $east_column $east_row]] {
    lassign $pin column row
    foreach layer {M1 M2 M3 M4 M5 M6} {
      lappend rects [list [expr {$column * $gcell}] [expr {$row * $gcell}] [expr {($column + 1) * $gcell}] [expr {($row + 1) * $gcell}] $layer]
    }
    lappend rects [list [expr {$column * $gcell}] [expr {min($row, $best_row) * $gcell}] [expr {($column + 1) * $gcell}] \
      [expr {(max($row, $best_row) + 1) * $gcell}] M5]
  }
  lappend rects [list [expr {$west_column * $gcell}] [expr {$best_row * $gcell}] [expr {($east_column + 1) * $gcell}] \
    [expr {($best_row + 1) * $gcell}] M6]
  dict set guides $name [join [lmap rect $rects {join $rect " "}] \n]
  incr promoted
}
puts "route: [llength $turns] turn segments on request lanes over $promote_length um, $promoted guided on M6"

# put the long scan input wires to the upper slices on M7
# Repair spaces the scan inputs' buffers about 100 um apart for shift mode,
# and CUGR ran those wires on M3 up the spine. In functional mode, flat
# timing of top route 6 missed by 34.3 ps from scan_in[56] to u_slice_7's
# first scan flop against the 300 ps input budget. Each scan input wire
# longer than promote_span on the way to u_slice_5, u_slice_6 or u_slice_7
# gets a jog on M6 in its lower pin's row and its upper pin's column on M7,
# where that column keeps a free M7 track in every gcell. Without that
# check the guides of top route 8 filled 530 gcells over the slice column
# past their 7 M7 tracks, which the lanes fill, and its detailed routing
# stayed at 93 violations from its ninth pass.
set guide_layers {M1 M2 M3 M4 M5 M6 M7}
set m7_tracks [expr {$gcell / [[$tech findLayer M7] getPitch]}]
array set m7_use {}
dict for {name body} $guides {
  foreach {x0 y0 x1 y1 layer} $body {
    if {$layer ne "M7"} continue
    for {set row [expr {$y0 / $gcell}]} {$row < ($y1 + $gcell - 1) / $gcell} {incr row} {
      for {set column [expr {$x0 / $gcell}]} {$column < ($x1 + $gcell - 1) / $gcell} {incr column} {
        incr m7_use($row,$column)
      }
    }
  }
}
set scan_guided 0
set scan_left 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set segments {}
  set slice_pin {}
  for {set step 0} {$step < 30} {incr step} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
      set slice_pin $load
      break
    }
    set output [[$load getInst] findITerm Y]
    if {$output eq "NULL"} break
    set net [$output getNet]
    lappend segments $net
  }
  if {$slice_pin eq "" || [[$slice_pin getInst] getName] ni {u_slice_5 u_slice_6 u_slice_7}} continue
  foreach net $segments {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set layer M1
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set layer M9
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL"} continue
            set name [[$shape getTechLayer] getName]
            if {[lsearch $guide_layers $name] >= 0 && [lsearch $guide_layers $name] < [lsearch {M1 M2 M3 M4 M5 M6 M7 M8 M9} $layer]} {
              set layer $name
            }
          }
        }
      }
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}] [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}] $layer]
    }
    if {[llength $pins] != 2} continue
    lassign [lsort -integer -index 1 $pins] lower upper
    lassign $lower lower_column lower_row lower_layer
    lassign $upper upper_column upper_row upper_layer
    if {($upper_row - $lower_row + abs($upper_column - $lower_column)) * $gcell / double($dbu) <= $promote_span} continue
    set fullest 0
    for {set row $lower_row} {$row <= $upper_row} {incr row} {
      if {[info exists m7_use($row,$upper_column)]} { set fullest [expr {max($fullest, $m7_use($row,$upper_column))}] }
    }
    if {$fullest >= $m7_tracks - 1} {
      incr scan_left
      continue
    }
    for {set row $lower_row} {$row <= $upper_row} {incr row} { incr m7_use($row,$upper_column) }
    set rects {}
    foreach pin [list $lower $upper] {
      lassign $pin column row layer
      foreach stack_layer [lrange $guide_layers [lsearch $guide_layers $layer] 5] {
        lappend rects [list [expr {$column * $gcell}] [expr {$row * $gcell}] [expr {($column + 1) * $gcell}] [expr {($row + 1) * $gcell}] $stack_layer]
      }
    }
    lappend rects [list [expr {min($lower_column, $upper_column) * $gcell}] [expr {$lower_row * $gcell}] \
      [expr {(max($lower_column, $upper_column) + 1) * $gcell}] [expr {($lower_row + 1) * $gcell}] M6]
    lappend rects [list [expr {$upper_column * $gcell}] [expr {$lower_row * $gcell}] [expr {($upper_column + 1) * $gcell}] \
      [expr {($upper_row + 1) * $gcell}] M7]
    dict set guides [$net getName] [join [lmap rect $rects {join $rect " "}] \n]
    incr scan_guided
  }
}
puts "route: $scan_guided scan input wires to u_slice_5 to u_slice_7 guided on M7, $scan_left left on CUGR's guides"

set file [open [file join $build_dir route.guide] w]
dict for {name body} $guides {
  puts $file "$name\n(\n$body\n)"
}
close $file
read_guides [file join $build_dir route.guide]
puts "route: $straightened lane segments put back on their lanes"

# route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage route
# Write the count that is left for the pending list; sign-off's DRC judges the layout.
set file [open [file join $report_dir route.violations.rpt] w]
puts $file "routing_violations $violations"
close $file
