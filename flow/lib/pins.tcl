# Pin rows on M4 and M5 tracks

# Port names matching the patterns, bits in index order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
    if {![llength $bits]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spans {low high} in um of the supply straps on a layer, along x for a vertical layer and y for a horizontal one, widened by a track
proc strap_spans {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
        set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
        dict set spans [expr {double($low) / $dbu - 0.048}] [expr {double($high) / $dbu + 0.048}]
      }
    }
  }
  return $spans
}

# Positions of count M4 or M5 tracks (0.048 um pitch) from start, every step tracks (negative to go down), off the spans
proc free_tracks {start step count spans} {
  set pitch 0.048
  set offset 0.012
  set track [expr {round(($start - $offset) / $pitch)}]
  set found {}
  while {[llength $found] < $count} {
    set position [expr {$offset + $track * $pitch}]
    set blocked 0
    dict for {low high} $spans {
      if {$position > $low && $position < $high} { set blocked 1; break }
    }
    if {$blocked} {
      incr track [expr {$step > 0 ? 1 : -1}]
      continue
    }
    lappend found [format %.3f $position]
    incr track $step
  }
  return $found
}

# Place pins in a row along one edge: south or north on M5, west or east on M4; the edge coordinate is the boundary the pins touch
proc place_pin_row {names side edge positions} {
  set length 0.168
  foreach name $names position $positions {
    switch $side {
      south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$edge + $length / 2}]] -pin_size [list 0.024 $length] }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$edge - $length / 2}]] -pin_size [list 0.024 $length] }
      west { place_pin -pin_name $name -layer M4 -location [list [expr {$edge + $length / 2}] $position] -pin_size [list $length 0.024] }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$edge - $length / 2}] $position] -pin_size [list $length 0.024] }
    }
  }
}
