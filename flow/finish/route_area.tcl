# Surplus hold pads out of the extracted slice, to keep its utilization
#
# The hold repairs pad with the wires at hand, and a pad's room only shows
# once the slice is extracted. On clean rebuild 3 (7f5f7c7) the routed
# slice held 55.08% of its core, over the band of 53 to 55% around the
# specification's 54%, and 779 of its 4,414 hold pads lay on paths that
# keep 25 ps of hold at FF without them. This stage takes such pads out,
# the roomiest first, until the slice is under its target, and routes only
# the changed nets. A pad that the unit's ports reach, or that reaches
# them, stays, so that the slice's port paths keep their cells.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/finish/eco.tcl
source flow/$::env(DESIGN)/setup.tcl

read_platform_libs $corners $extra_libs
read_db [file join $build_dir route_swap.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_rc
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route_swap.spef]
}
read_constraints $::env(SDC_FUNC)
report_stage_timing route_area_before none

# utilization target and the hold a path keeps once its pad is gone
# The cell check measures cells and taps plus macros over the core. The
# target leaves a tenth of a point under the band's top.
set utilization_target 54.9
# A pad goes only where its worst hold path keeps this much at SS and FF
# once the pad's delay is taken off: the room that the repair stage gives
# the registers behind clock skew pads.
set hold_keep 25.0
set hold_pad {^(hold|eco_hold|eco_hold_routed)\d+$}

set block [ord::get_db_block]
proc master_area {master} { return [expr {double([$master getWidth]) * [$master getHeight]}] }
proc used_area {} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [master_area $master]}]
  }
  return $used
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [used_area]
set need [expr {$used - $utilization_target / 100.0 * $core_area}]
set dbu [$block getDbUnitsPerMicron]
puts [format "route_area: utilization %.2f%%, target %.2f%%, %.1f um2 to remove" \
  [expr {100.0 * $used / $core_area}] $utilization_target [expr {max(0.0, $need) / $dbu / $dbu}]]

# time scan_en too, so that the scan and enable paths count
unset_case_analysis [get_ports scan_en]

# pins that the unit's ports reach or that reach them
set port_pins [dict create]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} { lappend inputs $port }
}
foreach pin [get_fanout -from $inputs -flat] { dict set port_pins [get_full_name $pin] 1 }
foreach pin [get_fanin -to [all_outputs] -flat] { dict set port_pins [get_full_name $pin] 1 }

# the delay that a pad's removal takes from its worst hold path, and that path's slack
# The removal takes the pad, the wire to its input and its output wire:
# from the driver ahead of the pad to the pin after it. In the first trial
# of this stage only the pad's own delay was counted, and a payload RAM's
# write data pin lost a pad with 84 ps of wire behind it at FF and missed
# hold by 16.3 ps once routed. The new wire from the driver to the pad's
# loads is left out, so the figure is high.
proc pad_hold {name corner} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set arrivals {}
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set a [lsearch -exact $pins $name/A]
  set y [lsearch -exact $pins $name/Y]
  if {$a < 1 || $y != $a + 1 || $y + 1 >= [llength $pins]} {
    error "route_area: the hold path of $name does not run through its pins"
  }
  return [list [get_property $path slack] [expr {[lindex $arrivals [expr {$y + 1}]] - [lindex $arrivals [expr {$a - 1}]]}]]
}

# candidates, the roomiest at FF first
set candidates {}
set kept_port 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pad $name]} continue
  if {[dict exists $port_pins $name/A] || [dict exists $port_pins $name/Y]} {
    incr kept_port
    continue
  }
  set hold [pad_hold $name ff]
  if {![llength $hold]} { error "route_area: $name has no hold path at FF" }
  lassign $hold slack delay
  if {$slack - $delay >= $hold_keep} { lappend candidates [list $name $slack] }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "route_area: [llength $candidates] pads with room at FF, $kept_port pads on port paths kept"

# take pads out one at a time, timing again after each
# A removed pad's input net takes its loads and is timed without wires to
# them until it is routed, which reads its delay short and its hold low.
# Setup through the pad must stay positive.
set before [note_cells]
remove_fillers
global_route -start_incremental
set removed {}
set kept_nets [dict create]
set removed_area 0.0
foreach candidate $candidates {
  if {$removed_area >= $need} break
  lassign $candidate name
  set room 1
  foreach corner $corners {
    set hold [pad_hold $name $corner]
    if {![llength $hold]} { error "route_area: $name has no hold path at [string toupper $corner]" }
    lassign $hold slack delay
    if {$slack - $delay < $hold_keep} { set room 0 }
    set setup [find_timing_paths -through [get_pins $name/Y] -path_delay max -corner $corner]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 0} { set room 0 }
  }
  if {!$room} continue
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} { error "route_area: $name drives a port" }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  set area [master_area [$inst getMaster]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  dict set kept_nets [$in_net getName] 1
  set removed_area [expr {$removed_area + $area}]
  lappend removed $name
}
set_case_analysis 0 [get_ports scan_en]
puts [format "route_area: %d pads removed, %.1f um2, utilization %.2f%%" [llength $removed] \
  [expr {$removed_area / $dbu / $dbu}] [expr {100.0 * [used_area] / $core_area}]]
if {$removed_area < $need} { error "route_area: only [llength $removed] pads had room, the target is not met" }

# route the nets that took the pads' loads
legalize_and_fill $before
set touched [touched_nets $before]
foreach net_name [dict keys $kept_nets] {
  # a net that a later removal merged into its driver's net is gone, and that net is listed too
  set net [$block findNet $net_name]
  if {$net ne "NULL"} { dict set touched $net_name $net }
}
lassign [route_repairs route_area $touched [file join $report_dir route_area_drc.rpt] 1000] violations full_route
set file [open [file join $report_dir route_area.violations.rpt] w]
puts $file "pads_removed [llength $removed]"
puts $file "routing_violations $violations"
puts $file "nets_rerouted [dict size $touched]"
puts $file "full_route $full_route"
close $file
set file [open [file join $report_dir route_area.removed.txt] w]
puts $file [join $removed \n]
close $file

save_stage route_area
report_cells route_area
report_stage_timing route_area none
