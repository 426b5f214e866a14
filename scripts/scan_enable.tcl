# Scan enable timing in shift mode

# Time scan_en to the SE pin of every scan flop and clock gate, and write
# the figures to the open channel $out. Returns the number of findings.
proc check_scan_enable {out scope} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} { error "$scope has no scan_en port" }
  set pins [get_pins -hierarchical -quiet */SE]
  set count [llength $pins]
  if {!$count} { error "$scope has no SE pin" }
  puts $out "scan_enable_pins $count"

  # find one path from scan_en to each SE pin, each way
  set findings 0
  foreach {check delay key} {setup max scan_enable_setup_ps hold min scan_enable_hold_ps} {
    set ends [find_timing_paths -from $port -to $pins -path_delay $delay \
      -group_path_count [expr {2 * $count}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached [dict create]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      set endpoint [get_full_name [get_property $end endpoint]]
      dict set reached $endpoint 1
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
    }
    set untimed {}
    foreach pin $pins {
      if {![dict exists $reached [get_full_name $pin]]} { lappend untimed [get_full_name $pin] }
    }
    puts $out "${key}_untimed [llength $untimed]"
    if {[llength $untimed]} {
      puts "FAIL scan_en times $check on [expr {$count - [llength $untimed]}] of $count SE pins in $scope,\
        first untimed: [lrange $untimed 0 2]"
      incr findings
    }
    if {$worst eq ""} {
      puts "FAIL no $check path from scan_en in $scope"
      incr findings
      continue
    }
    lassign $worst slack endpoint
    puts $out [format "%s %.1f" $key $slack]
    puts $out "${key}_endpoint $endpoint"
    set message [format "scan_en %s slack %.1f ps at %s, %d of %d SE pins timed in %s" \
      $check $slack $endpoint [dict size $reached] $count $scope]
    if {$slack < 0} {
      puts "FAIL $message"
      incr findings
    } else {
      puts "PASS $message"
    }
  }
  return $findings
}
