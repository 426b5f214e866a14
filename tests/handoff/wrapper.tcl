# Unit abstract and timing model in a placed test wrapper

source flow/lib/platform.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(READBACK_WORK)
set wrapper $::env(READBACK_WRAPPER)
set unit_lef [file join $handoff_dir wou_top wou_top.lef]
lassign $::env(READBACK_NOTCH) notch_x0 notch_y0
set corners {ss ff tt}
set findings {}
file mkdir $work_dir

# Run a command and keep any warning or error it prints as a finding
proc run_clean {label script} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    lappend ::findings "$label: $message"
    puts "readback: $label failed: $message"
  }
  foreach line [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $text] {
    lappend ::findings "$label: $line"
  }
}

proc finish {} {
  foreach finding $::findings { puts "FAIL $finding" }
  puts "readback: wrapper [expr {[llength $::findings] ? "FAIL" : "PASS"}], [llength $::findings] findings"
  exit [expr {[llength $::findings] ? 1 : 0}]
}

# read the kit's views, then the unit's with every message checked
read_platform_lefs
run_clean "read_lef wou_top.lef" [list read_lef $unit_lef]
read_platform_libs $corners
foreach corner $corners {
  set lib [file join $handoff_dir wou_top wou_top_$corner.lib]
  set min_lib [file join $handoff_dir wou_top wou_top_${corner}_min.lib]
  run_clean "read_liberty [file tail $lib]" [list read_liberty -corner $corner -max $lib]
  run_clean "read_liberty [file tail $min_lib]" [list read_liberty -corner $corner -min $min_lib]
}
run_clean "read_verilog" [list read_verilog $wrapper]
run_clean "link_design" {link_design handoff_wrapper}
if {[llength $findings]} { finish }
set unit_master [[ord::get_db] findMaster wou_top]
puts [format "readback: wou_top abstract %.3f x %.3f um, %d pins" \
  [expr {[$unit_master getWidth] / 1000.0}] [expr {[$unit_master getHeight] / 1000.0}] [llength [$unit_master getMTerms]]]

# place the unit on the 8.64 um grid with a margin of two grid steps
# The margin holds the wrapper's flops and ports.
set margin 17.28
set die_width [expr {[$unit_master getWidth] / 1000.0 + 2 * $margin}]
set die_height [expr {[$unit_master getHeight] / 1000.0 + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.216 0.27 [expr {$die_width - 0.216}] [expr {$die_height - 0.27}]]
source [file join $platform_dir openRoad make_tracks.tcl]
place_inst -name u_unit -location [list $margin $margin] -orientation R0 -status FIRM

# put the notch block in the notch, 8.64 um from its inner corner
set notch_x [expr {$margin + $notch_x0 + 8.64}]
set notch_y [expr {$margin + $notch_y0 + 8.64}]
place_inst -name u_notch_block -location [list $notch_x $notch_y] -orientation R0 -status FIRM
set block [ord::get_db_block]
set notch_box [[$block findInst u_notch_block] getBBox]
puts [format "readback: notch block at (%.3f, %.3f) to (%.3f, %.3f) um" \
  [expr {[$notch_box xMin] / 1000.0}] [expr {[$notch_box yMin] / 1000.0}] \
  [expr {[$notch_box xMax] / 1000.0}] [expr {[$notch_box yMax] / 1000.0}]]

# check that the notch block meets no obstruction of the unit
set unit [$block findInst u_unit]
lassign [$unit getLocation] unit_x unit_y
foreach obstruction [$unit_master getObstructions] {
  set x0 [expr {[$obstruction xMin] + $unit_x}]
  set y0 [expr {[$obstruction yMin] + $unit_y}]
  set x1 [expr {[$obstruction xMax] + $unit_x}]
  set y1 [expr {[$obstruction yMax] + $unit_y}]
  if {$x0 < [$notch_box xMax] && [$notch_box xMin] < $x1 && $y0 < [$notch_box yMax] && [$notch_box yMin] < $y1} {
    lappend findings "the notch block overlaps the unit's [[$obstruction getTechLayer] getName] obstruction"
  }
}

# place the ports, then each flop 2.16 um outside the unit pin that it drives or samples
# The flops stand beside their pins, so that the wrapper's own wires stay short.
place_pins -hor_layers M4 -ver_layers M5
set gap 2160
foreach inst [$block getInsts] {
  if {![regexp {^(launch|capture)_\d+$} [$inst getName]]} continue
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $unit} { set pin_box [$other getBBox] }
    }
  }
  if {$pin_box eq ""} { error "[$inst getName] meets no unit pin" }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set unit_box [$unit getBBox]
  if {[$pin_box yMin] <= [$unit_box yMin]} {
    set y [expr {[$unit_box yMin] - $gap}]
  } elseif {[$pin_box xMin] <= [$unit_box xMin]} {
    set x [expr {[$unit_box xMin] - $gap}]
  } elseif {$x > $unit_x + round($notch_x0 * 1000)} {
    set y [expr {$y + $gap}]
  } else {
    set x [expr {$x + $gap}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
run_clean "detailed_placement" {detailed_placement}
run_clean "check_placement" {check_placement -verbose}

# read the constraints, then route globally to show that every wired pin of the unit can be reached
set_platform_rc
run_clean "read_sdc wrapper.sdc" [list read_sdc [file join [file dirname [info script]] wrapper.sdc]]
set_routing_layers -signal M2-M7 -clock M2-M7
run_clean "global_route" {global_route -verbose}
write_db [file join $work_dir wrapper.odb]

# time the wrapper at each corner on the global routes
# Every check but unconstrained endpoints must be clean: the unit's open
# inputs are endpoints of its setup checks with nothing driving them.
estimate_parasitics -global_routing
utl::teeStringBegin
set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay]
set text [utl::teeStringEnd]
if {!$clean} { lappend findings "check_setup is not clean: [string trim $text]" }

# every wired unit pin must carry a timed path in both directions at every corner
set figures [open [file join $work_dir wrapper_timing.txt] w]
puts $figures [format "%-18s %-6s %-6s %10s %10s" pin dir corner "setup ps" "hold ps"]
foreach pin [get_pins u_unit/*] {
  set name [string range [get_full_name $pin] [string length u_unit/] end]
  if {$name in {clk scan_en VDD VSS}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL" || [string match open_* [get_full_name $net]]} continue
  foreach corner $corners {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
      if {![llength $paths]} {
        lappend findings "no $side path through u_unit/$name at [string toupper $corner]"
        lappend slacks -
      } else {
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $figures [format "%-18s %-6s %-6s %10s %10s" $name [get_property $pin direction] $corner {*}$slacks]
  }
}
close $figures
puts [exec cat [file join $work_dir wrapper_timing.txt]]
foreach corner $corners {
  set setup {}
  set hold {}
  foreach line [split [exec cat [file join $work_dir wrapper_timing.txt]] \n] {
    if {[lindex $line 2] eq $corner && [string is double -strict [lindex $line 3]]} {
      lappend setup [lindex $line 3]
      lappend hold [lindex $line 4]
    }
  }
  if {[llength $setup]} {
    puts [format "readback: wrapper at %s, %d unit pins timed, worst setup %.1f ps, worst hold %.1f ps" \
      [string toupper $corner] [llength $setup] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
finish
