# Clock tree check of the flat unit

source scripts/flat_timing_design.tcl

set insertion_limit 595.0
set skew_limit 100.0
set slew_limit 60.0
set slew_corner tt

# collect the sinks: flip-flop and RAM clock pins
# The register file's write clock has checks only, no clock-to-output arc,
# so it is not among the registers' clock pins and is added by name.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach master $platform_macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      dict set sinks [get_full_name $pin] $pin
      incr macro_pins
    }
  }
}
puts "clock: [dict size $sinks] sinks, $macro_pins of them RAM clock pins"
if {!$macro_pins || [dict size $sinks] <= $macro_pins} { error "no register or no RAM clock pin found" }

# Measure every sink's late rising arrival and its slew, by group (the
# top's own sinks and each slice copy).
proc measure {sinks} {
  set figures {}
  set unclocked {}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked $name
      continue
    }
    set group [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
    foreach scope [list all $group] {
      if {![dict exists $figures $scope]} {
        dict set figures $scope [dict create sinks 0 min $arrival min_pin $name max $arrival max_pin $name \
          slew $slew slew_pin $name over 0]
      }
      set record [dict get $figures $scope]
      dict incr record sinks
      if {$arrival < [dict get $record min]} { dict set record min $arrival; dict set record min_pin $name }
      if {$arrival > [dict get $record max]} { dict set record max $arrival; dict set record max_pin $name }
      if {$slew > [dict get $record slew]} { dict set record slew $slew; dict set record slew_pin $name }
      if {$slew > $::slew_limit} { dict incr record over }
      dict set figures $scope $record
    }
  }
  dict set figures unclocked $unclocked
  return $figures
}

set figures [measure $sinks]
puts "clock: measured ([elapsed] s)"

# load the latest sink's leaf net on request, to show that the check fails
if {$flat_break eq "leaf_load"} {
  set clean $figures
  set name [dict get $clean all max_pin]
  set pin [dict get $sinks $name]
  set net [get_nets -of_objects $pin]
  set before_arrival [get_property $pin arrival_max_rise]
  set before_slew [get_property $pin slew_max]
  set_load 200 $net
  set figures [measure $sinks]
  set after_arrival [get_property $pin arrival_max_rise]
  set after_slew [get_property $pin slew_max]
  puts [format "broken: %s given 200 fF more wire" [get_full_name $net]]
  puts [format "broken: %s now arrives at %.1f ps (was %.1f) with %.1f ps slew (was %.1f)" \
    $name $after_arrival $before_arrival $after_slew $before_slew]
  if {$after_slew < $before_slew + 1.0 || $after_arrival < $before_arrival + 1.0} {
    error "the planted load did not show at $name"
  }
} elseif {$flat_break ne ""} {
  error "FLAT_BREAK $flat_break is not for this check"
}

# write every sink and the groups' figures
set stem [file join $flat_out [expr {$flat_break eq "" ? "" : "break."}]clock.$flat_corner]
set file [open $stem.sinks.rpt w]
puts $file "# pin arrival_ps slew_ps"
dict for {name pin} $sinks {
  puts $file [format "%s %.1f %.1f" $name [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $file

set groups [list top]
for {set index 0} {$index < $slice_count} {incr index} { lappend groups u_slice_$index }
puts [format "%-10s %7s %10s %10s %10s %10s" group sinks "min (ps)" "max (ps)" "skew (ps)" "slew (ps)"]
foreach group [concat $groups all] {
  if {![dict exists $figures $group]} { error "no clocked sink in $group" }
  set record [dict get $figures $group]
  puts [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $group [dict get $record sinks] [dict get $record min] \
    [dict get $record max] [expr {[dict get $record max] - [dict get $record min]}] [dict get $record slew]]
}

# judge the whole domain
set all [dict get $figures all]
set insertion [dict get $all max]
set skew [expr {$insertion - [dict get $all min]}]
set slew [dict get $all slew]
set unclocked [dict get $figures unclocked]
set corner_name [string toupper $flat_corner]
set verdict PASS
proc judge {ok message} {
  if {$ok} { puts "PASS $message" } else { puts "FAIL $message"; set ::verdict FAIL }
}
judge [expr {![llength $unclocked]}] "[llength $unclocked] sinks without a clock arrival[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
judge [expr {$insertion <= $insertion_limit}] [format "insertion %.1f ps at %s, limit %.0f ps, latest %s" \
  $insertion $corner_name $insertion_limit [dict get $all max_pin]]
judge [expr {$skew <= $skew_limit}] [format "skew %.1f ps at %s, limit %.0f ps, earliest %s" \
  $skew $corner_name $skew_limit [dict get $all min_pin]]
if {$flat_corner eq $slew_corner} {
  judge [expr {$slew <= $slew_limit}] [format "clock-pin slew %.1f ps at %s, limit %.0f ps, %d pins over it, worst %s" \
    $slew $corner_name $slew_limit [dict get $all over] [dict get $all slew_pin]]
} else {
  puts [format "clock-pin slew %.1f ps at %s, limited at %s only" $slew $corner_name [string toupper $slew_corner]]
}

set file [open $stem.rpt w]
puts $file "corner $flat_corner"
puts $file "parasitics [expr {$with_spef ? "spef" : "none"}]"
puts $file "sinks [dict get $all sinks]"
puts $file "ram_clock_pins $macro_pins"
puts $file "unclocked [llength $unclocked]"
puts $file [format "insertion_max_ps %.1f" $insertion]
puts $file [format "insertion_min_ps %.1f" [dict get $all min]]
puts $file [format "skew_ps %.1f" $skew]
puts $file [format "slew_max_ps %.1f" $slew]
puts $file "latest [dict get $all max_pin]"
puts $file "earliest [dict get $all min_pin]"
puts $file "worst_slew [dict get $all slew_pin]"
foreach group $groups {
  set record [dict get $figures $group]
  puts $file [format "group %s sinks %d min_ps %.1f max_ps %.1f slew_ps %.1f" $group [dict get $record sinks] \
    [dict get $record min] [dict get $record max] [dict get $record slew]]
}
puts $file "verdict $verdict"
puts $file "runtime_s [elapsed]"
close $file
puts [format "check_clock_tree: %s insertion %.1f ps, skew %.1f ps, clock-pin slew %.1f ps over %d sinks, %s parasitics, %d s" \
  $corner_name $insertion $skew $slew [dict get $all sinks] [expr {$with_spef ? "SPEF" : "zero wire"}] [elapsed]]
puts "check_clock_tree: $verdict"
if {$verdict ne "PASS"} { exit 1 }
