# Stage database, constraints and reports

set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

# Read an SDC and fail on any object that it names and the design lacks
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "$sdc: $message" }
  set missing [regexp -all -line -inline {^\[WARNING STA-\d+\] .* not found\.$} $text]
  if {[llength $missing]} {
    error "$sdc: [llength $missing] constraint objects match nothing:\n[join $missing \n]"
  }
}

# Open the database of an earlier stage with its libraries and constraints
proc open_stage {stage} {
  global build_dir corners extra_libs
  read_platform_libs $corners $extra_libs
  read_db [file join $build_dir $stage.odb]
  read_constraints $::env(SDC_FUNC)
  set_platform_rc
}

proc save_stage {stage} {
  global build_dir report_dir stage_start
  write_db [file join $build_dir $stage.odb]
  set block [ord::get_db_block]
  set seconds [expr {[clock seconds] - $stage_start}]
  set file [open [file join $report_dir $stage.run.rpt] w]
  puts $file "stage $stage"
  puts $file "instances [llength [$block getInsts]]"
  puts $file "runtime_s $seconds"
  close $file
  report_design_area
  puts "stage $stage saved after $seconds s"
}

# Fail on a macro outside the die, off the manufacturing grid, unplaced, overlapping another or in a forbidden orientation
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set die [$block getDieArea]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend errors "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend errors "$name is off the manufacturing grid" }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {$orient ni $allowed} { lappend errors "$name has orientation $orient, outside its symmetry" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $errors]} { error "illegal macros:\n[join $errors \n]" }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Fail on an instance supply pin left off its net, or a grid piece cut off its pins
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach net $nets {
    if {![check_power_grid -net $net -error_file [file join $::report_dir $net.grid.rpt]]} {
      error "$net grid is not connected"
    }
  }
  puts "supplies: every supply pin on its net, grids $nets connected"
}

# Fail on unconstrained endpoints, unclocked registers, loops and the like
proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set text [utl::teeStringEnd]
  if {!$clean} { error "check_setup is not clean:\n$text" }
  puts "constraints: check_setup clean"
}

# Report setup timing at SS and hold at FF (SS where FF is not loaded) on the estimated placement parasitics
proc report_placed_timing {stage} {
  global report_dir
  estimate_parasitics -placement
  set setup [file join $report_dir $stage.setup.rpt]
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $setup
  report_checks -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
    > [file join $report_dir $stage.endpoints.rpt]
  set hold_corner [expr {"ff" in $::corners ? "ff" : "ss"}]
  report_checks -path_delay min -corner $hold_corner -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $report_dir $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
    > [file join $report_dir $stage.drv.rpt]

  set wns [worst_slack -corner ss -max]
  set tns [total_negative_slack -corner ss -max]
  set hold [worst_slack -corner $hold_corner -min]
  set file [open [file join $report_dir $stage.timing.rpt] w]
  puts $file [format "setup_wns_ss_ps %.1f" $wns]
  puts $file [format "setup_tns_ss_ps %.1f" $tns]
  puts $file [format "hold_wns_${hold_corner}_ps %.1f" $hold]
  close $file
  puts [format "timing at SS: WNS %.1f ps, TNS %.1f ps; hold at %s %.1f ps" $wns $tns [string toupper $hold_corner] $hold]
}

# Write cell counts, threshold mix and utilization
proc report_cells {stage} {
  global report_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  array set flavour {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr flavour($vt) }
  }
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {double($dbu) * $dbu}]
  set file [open [file join $report_dir $stage.cells.rpt] w]
  puts $file "cells $cells"
  puts $file "taps $taps"
  puts $file [format "cell_area_um2 %.1f" [expr {$cell_area / $scale}]]
  puts $file [format "macro_area_um2 %.1f" [expr {$macro_area / $scale}]]
  puts $file [format "core_area_um2 %.1f" [expr {$core_area / $scale}]]
  puts $file [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach vt {R L SL} {
    puts $file [format "cells_${vt}VT_pct %.1f" [expr {$cells ? 100.0 * $flavour($vt) / $cells : 0}]]
  }
  close $file
  puts [format "cells %d, taps %d, utilization %.1f%%" $cells $taps [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Swap the cells of each path with less than margin of setup at SS to a
# faster flavour, RVT to LVT to SLVT, up to four rounds. Registers keep their
# flavour, so that no hold path gets faster at its source. A flavour has the
# same footprint, so the wires and their parasitics stay as they are.
proc swap_faster_flavours {stage margin} {
  set faster {R L L SL}
  for {set round 1} {$round <= 4} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      set present [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $present]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $present -> base flavour]} continue
      $inst swapMaster [[ord::get_db] findMaster $base[dict get $faster $flavour]]
      incr swapped
    }
    puts [format "%s: setup round %d, %d cells on paths under %.0f ps, %d swapped, WNS %.1f ps" \
      $stage $round [dict size $cells] $margin $swapped [worst_slack -corner ss -max]]
    if {$swapped == 0} break
  }
}
