# Placement and routing steps of the repairs on a routed database

# Note every cell's master, location and status
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# Legalize only the new and resized cells, then fill the rows again
# Cells that kept their master and location are locked, so that the detailed
# placer moves nothing that is already routed. The fill goes in ahead of
# routing, so that the router sees it.
proc legalize_and_fill {before} {
  global platform_vts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$status ne "PLACED" || $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set fill_masters {}
  foreach vt $platform_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

# The signal nets of every new, resized or moved cell
proc touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Route every net without wires and return the violations left
# The detailed router can stop on an untouched pin that a moved neighbour
# left without an access point (DRT-1231). Those pins' nets lose their wires
# too, and the router runs again.
proc route_open_nets {drc_file passes} {
  set attempt 1
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $passes -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$message"]
    if {$attempt == 5 || [llength $pins] == 0} { error "detailed routing failed: $message" }
    foreach {- pin_name} $pins {
      set pin [get_pins [string map {\\ {}} $pin_name]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "routing [$net getName] again for [string map {\\ {}} $pin_name]"
    }
    incr attempt
  }
  return [detailed_route_num_drvs]
}

# Route the touched nets, or the whole block again from its guides
# After about 900 hold pads, the incremental route of 2,100 nets left 283
# violations in the clean rebuild of c799672, and 525 in a trial on it that
# routed the violations' nets again (M2 and M3 shorts between the payload
# RAMs, where later passes changed nothing). The slice's route from its
# global route had ended with none after six passes. A repair that touches
# more than full_route_nets nets, or whose incremental route leaves
# violations, drops every signal wire, keeps the guides and routes the
# block again. Returns the violations left and whether the block was routed
# again.
proc route_repairs {stage touched drc_file full_route_nets} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  set violations -1
  if {[dict size $touched] <= $full_route_nets} {
    set violations [route_open_nets $drc_file 20]
    puts "$stage: $violations violations after routing the [dict size $touched] touched nets"
  }
  if {$violations == 0} { return {0 0} }
  set incremental_drc [file rootname $drc_file]_incremental.rpt
  file delete $incremental_drc
  if {[file exists $drc_file]} { file rename $drc_file $incremental_drc }
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr dropped
  }
  puts "$stage: routing the block again from its guides, $dropped more nets without wires"
  set violations [route_open_nets $drc_file 64]
  puts "$stage: $violations violations after routing the block again"
  return [list $violations 1]
}
