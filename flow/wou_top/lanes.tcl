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
    if {$length > 0 && $distance <= $length} {
      set fraction [expr {double($distance) / $length}]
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

# Stops along a path of length total, the first at the port, each segment within limit
# Past the strip's top (strip_at) a stop can stand only at a channel. Each
# segment costs a stage of stage_delay plus its wire, taken as growing with
# the square of its length, and the cheapest placement is found over stops
# on a 2 um grid in the strip. An empty list means that no placement exists.
proc lane_stops {limit total strip_at channels} {
  global stage_delay wire_factor dbu
  set points {}
  for {set at 0} {$at < min($strip_at, $total)} {incr at [expr {2 * $dbu}]} { lappend points $at }
  lappend points [expr {min($strip_at, $total)}]
  foreach at [lsort -real $channels] {
    if {$at > $strip_at && $at < $total} { lappend points $at }
  }
  lappend points $total
  set cost(0) 0.0
  set last [expr {[llength $points] - 1}]
  for {set j 1} {$j <= $last} {incr j} {
    set to [lindex $points $j]
    for {set i [expr {$j - 1}]} {$i >= 0} {incr i -1} {
      set length [expr {($to - [lindex $points $i]) / double($dbu)}]
      if {$length > $limit / double($dbu)} break
      if {![info exists cost($i)]} continue
      set trial [expr {$cost($i) + $stage_delay + $wire_factor * $length * $length}]
      if {![info exists cost($j)] || $trial < $cost($j)} {
        set cost($j) $trial
        set from($j) $i
      }
    }
  }
  if {![info exists cost($last)]} { return {} }
  set stops {}
  for {set j $from($last)} {1} {set j $from($j)} {
    set stops [linsert $stops 0 [lindex $points $j]]
    if {$j == 0} break
  }
  return $stops
}

# rebuild each port's chain along its turn and lane
# Above the strip a repeater can stand only in a channel. Placing the
# repeaters at equal fractions of the path and then moving each to the
# nearest channel lengthened the segment behind a point just above the
# strip by up to 57 um, and such segments, L-shaped through the strip,
# missed setup once routed. The stage figures come from the extracted
# lanes of a routed top: a BUFx12f stage takes about 20 ps and 0.0012 ps/um2
# times the square of its segment's length on top of its linear share, so
# that 121 um cost 62 ps and 80 um 44 ps.
set stage_delay 20.0
set wire_factor 0.0012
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
  set total [expr {$turn_length + $field_y - $turn_y}]
  set path [list $port_x $port_row_y $port_x $turn_y $lane_x $turn_y $lane_x $field_y]
  set longest [expr {max($longest, $total)}]

  # distance along the path to the strip's top and to each channel
  set strip_at [expr {$slice > 0 ? $turn_length + ($strip_top - $turn_y) : $total}]
  set channels [lmap y [lane_stations $slice] {expr {$turn_length + ($y - $turn_y)}}]

  set stops [lane_stops $segment_limit $total $strip_at $channels]
  if {![llength $stops]} {
    error "lanes: no stop within reach on [$bterm getName]"
  }
  set count [llength $stops]
  foreach from $stops to [concat [lrange $stops 1 end] [list $total]] {
    set longest_segment [expr {max($longest_segment, $to - $from)}]
  }

  set name "lane_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set chain [rebuild_chain $bterm $chain $slice_iterm $count $lane_repeater $name]
  foreach at $stops inst $chain {
    lassign [path_point $path $at] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr rebuilt
  }
}
puts "lanes: placed $rebuilt repeaters on [llength $lanes] request and tag lanes, [llength $skipped] ports without a plain chain"
puts [format "lanes: longest path %.1f um, longest segment %.1f um" [expr {$longest / double($dbu)}] [expr {$longest_segment / double($dbu)}]]
if {[llength $skipped]} { puts "lanes: not rebuilt [lrange $skipped 0 19]" }
