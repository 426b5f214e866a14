# Request and tag bus lanes

# Each request, ready and tag wire runs straight north from its unit pin on
# M7, and turns to its slice's pin field only in the channel just below that
# slice (u_slice_0's buses turn in the south strip). The repeaters that
# repair_design put on the Steiner route are moved onto that path at even
# spacing, so that no channel carries the turns of buses that pass through it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_height_dbu [[[$block findInst u_slice_0] getMaster] getHeight]
set channel_half [expr {($slice_pitch * $dbu - $slice_height_dbu) / 2.0}]
set port_row_y [expr {round(2.0 * $dbu)}]
set turn_span {}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers from a port to the slice pin it reaches, nearest the port first
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend next $iterm }
    }
    if {[llength $next] != 1} { return [list $chain {}] }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [list $chain $iterm] }
    lappend chain $inst
    set net {}
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || $other eq $iterm} continue
      set net [$other getNet]
    }
    if {$net eq "" || [llength [$inst getITerms]] > 4} { return [list {} {}] }
  }
}

# Point at distance along the path {x0 y0 x1 y1 ...}
proc path_point {path distance} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set fraction [expr {$length == 0 ? 0.0 : double($distance) / $length}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

# find each port's chain, lane and field pin
set lanes {}
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(req|tag)_} $name]} continue
  lassign [port_chain $bterm] chain slice_pin
  if {$slice_pin eq ""} {
    lappend skipped $name
    continue
  }
  regexp {u_slice_(\d+)} [[$slice_pin getInst] getName] -> slice
  lassign [pin_center $bterm] lane_x -
  lassign [pin_center $slice_pin] field_x field_y
  lappend lanes [list $chain $slice $lane_x $field_x $field_y]
  foreach x [list $lane_x $field_x] {
    if {![dict exists $turn_span $slice]} { dict set turn_span $slice [list $x $x] }
    lassign [dict get $turn_span $slice] low high
    dict set turn_span $slice [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}

# Centre of channel c (below slice c + 1), or of the south strip for c = -1
proc station_y {channel} {
  global south_strip slice_pitch dbu slice_height_dbu channel_half
  if {$channel < 0} { return [expr {round($south_strip * $dbu / 2.0)}] }
  return [expr {round(($south_strip + $channel * $slice_pitch) * $dbu + $slice_height_dbu + $channel_half)}]
}

# move each port's repeaters onto its lane
# A repeater of a bus that passes through a channel stays out of the span in
# which the bus of the slice above turns, because its via stack would cut
# through the turning wires on M4 and M6 there. It goes to the nearest other
# channel or to the strip instead.
set moved 0
foreach lane $lanes {
  lassign $lane chain slice lane_x field_x field_y
  set stations -1
  for {set channel 0} {$channel < $slice} {incr channel} {
    lassign [dict get $turn_span [expr {$channel + 1}]] low high
    if {$channel == $slice - 1 || $lane_x < $low || $lane_x > $high} { lappend stations $channel }
  }

  # The turn lies in the channel below the slice, or mid-strip for u_slice_0.
  set turn_y [station_y [expr {$slice - 1}]]
  set path [list $lane_x $port_row_y $lane_x $turn_y $field_x $turn_y $field_x $field_y]
  set length [expr {abs($turn_y - $port_row_y) + abs($field_x - $lane_x) + abs($field_y - $turn_y)}]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    lassign [path_point $path [expr {$length * $index / double($count)}]] x y

    # Points on the straight run go to the nearest station.
    if {$y > $port_row_y && $y < $turn_y} {
      set best {}
      foreach channel $stations {
        set distance [expr {abs([station_y $channel] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set station $channel
        }
      }
      set y [station_y $station]
    }
    set inst [lindex $chain $index]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "lanes: moved $moved repeaters onto the request and tag lanes, [llength $skipped] ports without a plain chain"
dict for {slice span} $turn_span {
  puts [format "lanes: u_slice_%d turns from %.1f to %.1f um" $slice {*}[lmap value $span {expr {$value / double($dbu)}}]]
}
if {[llength $skipped]} { puts "lanes: not moved [lrange $skipped 0 19]" }
