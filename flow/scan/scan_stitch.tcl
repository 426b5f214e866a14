# Scan chain stitch

# Chains are cut from the placed scan flops so that each covers its own area and lengths differ by
# one flop at most: by default from one serpentine walk in bands; with scan_walk set to loops, as
# strips along the long side, each run out and back so that both ends lie near the pins, for a
# block whose scan pins sit on one short edge. SDFH has only QN, so every flop inverts: a
# pattern shifted through a chain of n flops comes out inverted when n is odd.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set design [$block getName]
  set expected [dict create wou_slice 8 wou_top 4]
  if {![dict exists $expected $design]} {
    error "scan_stitch: unknown level $design"
  }

  # Find the die centre, used for pins not placed yet
  set die [$block getDieArea]
  set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]

  # Collect the placed scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
      }
      lappend flops $inst
    }
  }
  set tie [$block findInst scan_tie]
  set tie_net [$block findNet scan_tie]
  if {$tie eq "NULL" || $tie_net eq "NULL"} {
    error "scan_stitch: no scan_tie; run the scan swap first"
  }
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $tie} continue
    if {[[$iterm getMTerm] getName] ne "SI"} {
      error "scan_stitch: scan_tie drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr tied
  }
  if {$tied != [llength $flops]} {
    error "scan_stitch: [llength $flops] scan flops but $tied SI pins on scan_tie"
  }

  # Find the open chains
  # An open chain has an unloaded scan_in bit and a scan_out bit that a tie cell drives, maybe
  # through buffers.
  set chains {}
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
    set in_net [$term getNet]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]]} continue
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
      error "scan_stitch: scan_in\[$index\] is open but scan_out\[$index\] has no net"
    }
    set net [$out_term getNet]
    while 1 {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      if {[llength $drivers] != 1} {
        error "scan_stitch: [$net getName] on the way to scan_out\[$index\] has [llength $drivers] drivers"
      }
      set driver [[lindex $drivers 0] getInst]
      set master [[$driver getMaster] getName]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads != 1} {
        error "scan_stitch: [$net getName] on the way to scan_out\[$index\] has $loads loads"
      }
      if {[string match TIELO* $master]} break
      if {![string match BUF* $master]} {
        error "scan_stitch: scan_out\[$index\] is driven through $master [$driver getName]"
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $term connect $in_net
    }
    lappend chains [dict create index $index in_net $in_net tie $driver root $net \
      in_at [pin_centre $term $centre] out_at [pin_centre $out_term $centre]]
  }
  if {[llength $chains] != [dict get $expected $design]} {
    error "scan_stitch: $design has [llength $chains] open chains, expected [dict get $expected $design]"
  }
  set count [llength $chains]
  if {[llength $flops] < $count} {
    error "scan_stitch: [llength $flops] scan flops for $count chains"
  }

  # Cut the flops into one piece for each chain
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set long_axis [expr {$width >= $height ? 0 : 1}]
  set short_axis [expr {1 - $long_axis}]
  set style [expr {[info exists ::scan_walk] ? $::scan_walk : "bands"}]
  if {$style eq "bands"} {
    set pieces [walk_bands $flops $count $long_axis $width $height]
    set chains [lsort -command [list compare_pins $long_axis] $chains]
  } elseif {$style eq "loops"} {
    # pins on one edge: the mean pin position along the long axis is the chains' near end
    set near 0.0
    foreach chain $chains {
      set near [expr {$near + [lindex [dict get $chain in_at] $long_axis] + [lindex [dict get $chain out_at] $long_axis]}]
    }
    set near [expr {$near / (2.0 * $count)}]
    set pieces [walk_loops $flops $count $long_axis $near]
    set chains [lsort -command [list compare_pins $short_axis] $chains]
  } else {
    error "scan_stitch: unknown walk $style, expected bands or loops"
  }

  # Give the pieces to the chains in pin order
  set units [$block getDbUnitsPerMicron]
  set total_length 0.0
  for {set piece 0} {$piece < $count} {incr piece} {
    set members [lindex $pieces $piece]
    set chain [lindex $chains $piece]
    set in_at [dict get $chain in_at]
    set out_at [dict get $chain out_at]

    # Run each piece in the direction that keeps the pin wires short
    set first [[lindex $members 0] getLocation]
    set last [[lindex $members end] getLocation]
    if {[distance $in_at $last] + [distance $first $out_at] < [distance $in_at $first] + [distance $last $out_at]} {
      set members [lreverse $members]
    }

    # Connect SI to the previous QN
    set previous [dict get $chain in_net]
    set here $in_at
    set length 0
    foreach inst $members {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set length [expr {$length + [distance $here [$inst getLocation]]}]
      set here [$inst getLocation]
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__qn"]
        $output connect $previous
      }
    }
    set length [expr {$length + [distance $here $out_at]}]

    # Drive scan_out from the last QN in place of the tie
    set root [dict get $chain root]
    foreach iterm [$root getITerms] {
      if {[$iterm getInst] ne [dict get $chain tie]} {
        $iterm connect $previous
      }
    }
    if {[llength [$root getBTerms]]} {
      set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[dict get $chain index]"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $root
      $buffer setLocation {*}[[dict get $chain tie] getLocation]
      $buffer setPlacementStatus [[dict get $chain tie] getPlacementStatus]
      odb::dbInst_destroy [dict get $chain tie]
    } else {
      odb::dbInst_destroy [dict get $chain tie]
      odb::dbNet_destroy $root
    }

    set total_length [expr {$total_length + double($length) / $units}]
    puts [format "scan_stitch: chain %2d  %5d flops  %s .. %s  %.0f um" [dict get $chain index] \
      [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] [expr {double($length) / $units}]]
  }

  # Remove the tie
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan_stitch: scan_tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts [format "scan_stitch: %d flops in %d chains, %.0f um of chain wire" [llength $flops] $count $total_length]
}

# One serpentine walk in bands across the long side, cut into balanced pieces
proc walk_bands {flops count long_axis width height} {
  set long [expr {max($width, $height)}]
  set short [expr {min($width, $height)}]
  # bands near sqrt(3 * area / flops) wide give the shortest walk
  set band [expr {max(1.0, sqrt(3.0 * $long * $short / [llength $flops]))}]
  set alongs {}
  foreach inst $flops { lappend alongs [lindex [$inst getLocation] $long_axis] }
  set origin [tcl::mathfunc::min {*}$alongs]
  set keyed {}
  foreach inst $flops {
    set location [$inst getLocation]
    set along [lindex $location $long_axis]
    set across [lindex $location [expr {1 - $long_axis}]]
    set stripe [expr {int(($along - $origin) / $band)}]
    set order [expr {$stripe % 2 ? -$across : $across}]
    lappend keyed [list $stripe $order $inst]
  }
  # lsort is stable, so sort by the minor key first
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [lindex $item 2]
  }
  return [cut_walk $walk $count]
}

# Strips along the long side, one for each chain; each chain runs out along
# the lower half of its strip and back along the upper half, so that both of
# its ends lie at the strip's end nearest the pins.
proc walk_loops {flops count long_axis near} {
  set short_axis [expr {1 - $long_axis}]
  set keyed {}
  foreach inst $flops {
    set location [$inst getLocation]
    lappend keyed [list [lindex $location $short_axis] [lindex $location $long_axis] $inst]
  }
  set strips [cut_walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] $count]
  set pieces {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    set out [lrange $strip 0 [expr {$half - 1}]]
    set back [lrange $strip $half end]
    # out: from the near end away; back: towards the near end
    set out [lsort -command [list compare_distance $near] $out]
    set back [lreverse [lsort -command [list compare_distance $near] $back]]
    set members {}
    foreach item [concat $out $back] { lappend members [lindex $item 2] }
    lappend pieces $members
  }
  return $pieces
}

proc compare_distance {near one other} {
  set a [expr {abs([lindex $one 1] - $near)}]
  set b [expr {abs([lindex $other 1] - $near)}]
  if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  return [expr {[lindex $one 0] < [lindex $other 0] ? -1 : [lindex $one 0] > [lindex $other 0]}]
}

# Cut a list into count balanced pieces, in order
proc cut_walk {walk count} {
  set per_piece [expr {[llength $walk] / $count}]
  set extra [expr {[llength $walk] % $count}]
  set start 0
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set size [expr {$per_piece + ($piece < $extra ? 1 : 0)}]
    lappend pieces [lrange $walk $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

proc pin_centre {term fallback} {
  set pins [$term getBPins]
  if {![llength $pins]} {
    puts "scan_stitch: [$term getName] is not placed yet, taken at the die centre"
    return $fallback
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc compare_pins {first_axis one other} {
  set second_axis [expr {1 - $first_axis}]
  foreach axis [list $first_axis $second_axis] {
    set a [lindex [dict get $one in_at] $axis]
    set b [lindex [dict get $other in_at] $axis]
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return [expr {[dict get $one index] - [dict get $other index]}]
}

scan_stitch
