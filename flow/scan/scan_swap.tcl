# Scan flop swap

# The flow's scan_replace crashes on this kit, so each DFFHQN is replaced here by the SDFH of the
# same drive and Vt. Only this level's own flops are swapped: a hardened slice is a block master.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Find the enable
  set enable_term [$block findBTerm scan_en]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan_swap: no net on port scan_en"
  }
  set enable_net [$enable_term getNet]

  # Collect the flops
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
    } elseif {[string match SDF* $master]} {
      error "scan_swap: [$inst getName] is a $master already; swap the floorplan database once"
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
    }
  }
  if {![llength $flops]} {
    error "scan_swap: no DFFHQN flop found"
  }

  # Tie SI low until the chains are stitched
  # One tie serves every flop. The stitch removes it after global placement, so the placer sees
  # a single high-fanout net instead of thousands of tie cells.
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  if {$tie_master eq "NULL"} {
    error "scan_swap: TIELOx1_ASAP7_75t_L is not in the libraries"
  }
  if {[$block findInst scan_tie] ne "NULL" || [$block findNet scan_tie] ne "NULL"} {
    error "scan_swap: scan_tie exists already; run the swap on the floorplan database once"
  }
  set tie [odb::dbInst_create $block $tie_master scan_tie]
  set tie_net [odb::dbNet_create $block scan_tie]
  [$tie findITerm L] connect $tie_net

  # Swap each flop
  set swapped [dict create]
  foreach {inst twin} $flops {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan_swap: $twin is not in the libraries"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin_master ${name}__scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $tie_net
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict incr swapped $twin
  }

  # Report
  set total 0
  dict for {twin count} $swapped {
    puts [format "scan_swap: %6d %s" $count $twin]
    incr total $count
  }
  puts "scan_swap: $total flops swapped, SE on [$enable_net getName], SI on scan_tie"
}

scan_swap
