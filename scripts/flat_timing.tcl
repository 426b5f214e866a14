# Flat timing of the unit

source scripts/flat_timing_design.tcl
if {$flat_break ni {"" uncertainty}} { error "FLAT_BREAK $flat_break is not for this check" }

# time every path once
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $wns $tns $hold $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no timed path: slack figures $wns $tns $hold $hold_tns"
  }
}
puts "flat: timed ([elapsed] s)"

# write the worst paths
set stem [file join $flat_out [expr {$flat_break eq "" ? "" : "break."}]$flat_mode.$flat_corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $stem.hold.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $stem.endpoints.rpt

# write the figures and judge them
set verdict PASS
set file [open $stem.timing.rpt w]
puts $file "mode $flat_mode"
puts $file "corner $flat_corner"
puts $file "parasitics [expr {$with_spef ? "spef" : "none"}]"
foreach {name value} [list setup_wns_ps $wns setup_tns_ps $tns hold_wns_ps $hold hold_tns_ps $hold_tns] {
  puts $file [format "%s %.1f" $name $value]
}
foreach {label value} [list "setup WNS" $wns "setup TNS" $tns "worst hold" $hold] {
  if {$value < 0} {
    puts [format "FAIL %s %.1f ps in %s at %s" $label $value $flat_mode [string toupper $flat_corner]]
    set verdict FAIL
  } else {
    puts [format "PASS %s %.1f ps in %s at %s" $label $value $flat_mode [string toupper $flat_corner]]
  }
}

# time scan_en to every SE pin in shift mode
if {$flat_mode eq "shift"} {
  source scripts/scan_enable.tcl
  if {[check_scan_enable $file "the flat unit"]} { set verdict FAIL }
}
puts $file "verdict $verdict"
puts $file "runtime_s [elapsed]"
close $file
puts [format "flat_timing: %s %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %s parasitics, %d s" \
  $flat_mode [string toupper $flat_corner] $wns $tns $hold [expr {$with_spef ? "SPEF" : "zero wire"}] [elapsed]]
puts "flat_timing: $verdict"
if {$verdict ne "PASS"} { exit 1 }
