# Request and tag bus lanes

# Each request, ready and tag wire turns from its unit pin to its own M7 lane
# in the south strip, then runs straight north on that lane to its slice.
# The lane of slice k's wire lies k tracks east of the wire's field pin, so
# the eight slices' lanes interleave beside each pin and the drop into a
# slice's field is a jog of a few tracks. Each wire's repeaters are built
# again as one chain along that path: a buffer at the unit pin and a
# repeater at most every second channel. Those on the turn stay in the
# strip, and those on the lane stand in the channels below the slice.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_height_dbu [[[$block findInst u_slice_0] getMaster] getHeight]
set channel_half [expr {($slice_pitch * $dbu - $slice_height_dbu) / 2.0}]
set port_row_y [expr {round(2.0 * $dbu)}]
# Turn rows spread the horizontal runs over the strip's height. With every
# turn at mid-strip, the repeaters there crowded M4 at that height.
set turn_rows 19
set turn_low [expr {round(6.0 * $dbu)}]
set turn_step [expr {round(($south_strip - 12.0) * $dbu / ($turn_rows - 1))}]
set lane_pitch_dbu [expr {round(0.064 * $dbu)}]
set lane_offset_dbu [expr {round(0.016 * $dbu)}]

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
# The lane is the first M7 track at least k tracks east of the pin.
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
  lassign [pin_center $bterm] port_x -
  lassign [pin_center $slice_pin] field_x field_y
  set lane_x [expr {$field_x + $slice * $lane_pitch_dbu}]
  set lane_x [expr {$lane_offset_dbu + int(ceil(double($lane_x - $lane_offset_dbu) / $lane_pitch_dbu)) * $lane_pitch_dbu}]
  lappend lanes [list $bterm $chain $slice_pin $slice $port_x $lane_x $field_y]
}

# Replace a port's buffer chain by count repeaters of master, the first at the port
proc rebuild_chain {bterm chain slice_iterm count master name} {
  set block [ord::get_db_block]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set port_net [$bterm getNet]
  set nets [dict create]
  foreach iterm [concat [list $slice_iterm] [concat {*}[lmap inst $chain {$inst getITerms}]]] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $port_net} continue
    dict set nets [$net getName] $net
  }
  $slice_iterm disconnect
  foreach inst $chain { odb::dbInst_destroy $inst }
  dict for {net_name net} $nets { odb::dbNet_destroy $net }

  set buffer_master [[ord::get_db] findMaster $master]
  set created {}
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "${name}_$index"]
    set next [odb::dbNet_create $block "${name}_net_$index"]
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
    } else {
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $next
    }
    set net $next
    lappend created $buffer
  }
  $slice_iterm connect $net
  return $created
}

# Centre of channel c (below slice c + 1)
proc station_y {channel} {
  global south_strip slice_pitch dbu slice_height_dbu channel_half
  return [expr {round(($south_strip + $channel * $slice_pitch) * $dbu + $slice_height_dbu + $channel_half)}]
}

# Stops on a lane above the strip, nearest the slice first
proc lane_stations {slice} {
  set stations {}
  for {set channel [expr {$slice - 1}]} {$channel >= 0} {incr channel -1} {
    lappend stations [station_y $channel]
  }
  return $stations
}

# rebuild each port's chain along its turn and lane
# Repeaters are placed from the port outward, each as far along the path as
# the segment limit allows. Above the strip a repeater can stand only in a
# channel, so the chain takes the farthest channel within reach. Placing
# them at equal fractions of the path and then moving each to the nearest
# channel lengthened the segment behind a point just above the strip by up
# to 57 um, and such segments, L-shaped through the strip, missed setup
# once routed. A micron of the turn counts as turn_weight microns of lane,
# because the turn runs mostly on M4, whose resistance is 1.6 times and
# capacitance 1.3 times that of M7 in the kit's layer values.
set turn_weight 1.5
set segment_limit [expr {$max_wire_length * $dbu}]
set strip_top [expr {$south_strip * $dbu}]
set rebuilt 0
set longest 0
set longest_segment 0
set lane_index 0
foreach lane $lanes {
  lassign $lane bterm chain slice_iterm slice port_x lane_x field_y
  set turn_y [expr {$turn_low + ($lane_index % $turn_rows) * $turn_step}]
  incr lane_index
  set turn_length [expr {abs($turn_y - $port_row_y) + abs($lane_x - $port_x)}]
  set lane_length [expr {$field_y - $turn_y}]
  set path [list $port_x $port_row_y $port_x $turn_y $lane_x $turn_y $lane_x $field_y]
  set longest [expr {max($longest, $turn_length + $lane_length)}]

  # weighted distance of the strip's top and of each channel on the lane
  set turn_cost [expr {$turn_weight * $turn_length}]
  set total [expr {$turn_cost + $lane_length}]
  set strip_cost [expr {$slice > 0 ? $turn_cost + ($strip_top - $turn_y) : $total}]
  set station_costs [lmap y [lane_stations $slice] {expr {$turn_cost + ($y - $turn_y)}}]

  # choose the stops, the first at the port
  set stops [list 0.0]
  set current 0.0
  while {$current + $segment_limit < $total} {
    set reach [expr {$current + $segment_limit}]
    set next {}
    if {$reach <= $strip_cost} {
      set next $reach
    } else {
      foreach cost $station_costs {
        if {$cost > $current && $cost <= $reach} {
          set next $cost
          break
        }
      }
      if {$next eq "" && $strip_cost > $current} { set next $strip_cost }
    }
    if {$next eq ""} {
      error "lanes: no stop within reach on [$bterm getName] at [expr {$current / $dbu}] um"
    }
    set longest_segment [expr {max($longest_segment, $next - $current)}]
    lappend stops $next
    set current $next
  }
  set longest_segment [expr {max($longest_segment, $total - $current)}]

  set count [llength $stops]
  set name "lane_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set chain [rebuild_chain $bterm $chain $slice_iterm $count $lane_repeater $name]
  foreach cost $stops inst $chain {
    if {$cost <= $turn_cost} {
      lassign [path_point $path [expr {$cost / $turn_weight}]] x y
    } else {
      set x $lane_x
      set y [expr {$turn_y + $cost - $turn_cost}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr rebuilt
  }
}
puts "lanes: placed $rebuilt repeaters on [llength $lanes] request and tag lanes, [llength $skipped] ports without a plain chain"
puts [format "lanes: longest path %.1f um, longest segment %.1f um weighted" [expr {$longest / double($dbu)}] [expr {$longest_segment / double($dbu)}]]
if {[llength $skipped]} { puts "lanes: not rebuilt [lrange $skipped 0 19]" }
