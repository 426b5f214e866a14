# Unit top detailed routing

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/wou_top/setup.tcl

open_stage global_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# fill the rows with decoupling cells and fillers, then connect them
# Fill goes in ahead of detailed routing, so that the router sees its M1
# shapes. Each flavour has its own implant, so each gets its own fill.
set fill_masters {}
foreach vt $platform_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# route globally again with CUGR, with the settings of the global routing stage
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_layer 0.0
pin_access
global_route -use_cugr -allow_congestion -verbose
write_guides [file join $build_dir route_cugr.guide]

# put lane segments that went round the column back on their lanes
# CUGR sent some lane segments round the slice column on M3, M4 and M6 and
# back along a channel, up to 307 um more wire than the lane (227 ps at SS
# on req_data[711]), while the routed M7 tracks over the column had room
# beside them. A segment whose guide leaves its pins' box by more than
# 20 um gets the planned guide instead: a jog on M6 in the lower pin's row,
# the upper pin's column on M7, and via stacks at both pins.
set block [ord::get_db_block]
set guide_layers {M1 M2 M3 M4 M5 M6 M7}
set file [open [file join $build_dir route_cugr.guide]]
set text [read $file]
close $file
set guides [dict create]
foreach {- name body} [regexp -all -inline {(\S+)\n\(\n([^)]*)\)} $text] {
  dict set guides $name [string trim $body]
}
lassign [lindex [dict values $guides] 0] x0 y0 x1 y1
set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
set straightened 0
dict for {name body} $guides {
  if {![string match lane_*_net_* $name]} continue
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set master [[$iterm getInst] getMaster]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$master isBlock] ? "M5" : "M1"}] [$box yMax]]
  }
  if {[llength $pins] != 2} continue
  set pin_x [lmap pin $pins {lindex $pin 0}]
  set pin_y [lmap pin $pins {lindex $pin 1}]
  set guide_x {}
  set guide_y {}
  foreach {x0 y0 x1 y1 layer} $body {
    lappend guide_x $x0 $x1
    lappend guide_y $y0 $y1
  }
  set spill [expr {max([tcl::mathfunc::min {*}$pin_x] - [tcl::mathfunc::min {*}$guide_x], \
    [tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::max {*}$pin_x], \
    [tcl::mathfunc::min {*}$pin_y] - [tcl::mathfunc::min {*}$guide_y], \
    [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::max {*}$pin_y])}]
  if {$spill <= 20000} continue

  # build the planned guide on the upper pin's column
  lassign [lsort -integer -index 1 $pins] lower upper
  lassign $lower lower_x lower_y lower_layer
  lassign $upper upper_x upper_y upper_layer upper_top
  set column [expr {$upper_x / $gcell * $gcell}]
  set lower_column [expr {$lower_x / $gcell * $gcell}]
  set lower_row [expr {$lower_y / $gcell * $gcell}]
  set upper_row [expr {$upper_y / $gcell * $gcell}]
  set rects {}
  foreach layer [lrange $guide_layers [lsearch $guide_layers $lower_layer] 5] {
    lappend rects [list $lower_column $lower_row [expr {$lower_column + $gcell}] [expr {$lower_row + $gcell}] $layer]
  }
  lappend rects [list [expr {min($column, $lower_column)}] $lower_row \
    [expr {max($column, $lower_column) + $gcell}] [expr {$lower_row + $gcell}] M6]
  lappend rects [list $column $lower_row [expr {$column + $gcell}] [expr {$upper_row + $gcell}] M7]
  foreach layer [lrange $guide_layers [lsearch $guide_layers $upper_layer] 5] {
    set top [expr {$layer eq "M5" ? max($upper_row + $gcell, ($upper_top + $gcell - 1) / $gcell * $gcell) : $upper_row + $gcell}]
    lappend rects [list $column $upper_row [expr {$column + $gcell}] $top $layer]
  }
  dict set guides $name [join [lmap rect $rects {join $rect " "}] \n]
  incr straightened
}
set file [open [file join $build_dir route.guide] w]
dict for {name body} $guides {
  puts $file "$name\n(\n$body\n)"
}
close $file
read_guides [file join $build_dir route.guide]
puts "route: $straightened lane segments put back on their lanes"

# route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage route
# Write the count that is left for the pending list; sign-off's DRC judges the layout.
set file [open [file join $report_dir route.violations.rpt] w]
puts $file "routing_violations $violations"
close $file
