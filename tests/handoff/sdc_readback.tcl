# Resolved constraints read back in a fresh session

source flow/lib/platform.tcl

set design $::env(HANDOFF_DESIGN)
set sdc $::env(READBACK_SDC)
set slice_libs [expr {[info exists ::env(HANDOFF_SLICE_LIB_DICT)] ? $::env(HANDOFF_SLICE_LIB_DICT) : {}}]
set findings {}

# the file must stand alone
set file [open $sdc]
set text [read $file]
close $file
foreach pattern {at_mean_arrival mean_clock_arrival {^\s*source\M}} {
  if {[regexp -line $pattern $text]} { lappend findings "$sdc still holds '$pattern'" }
}

# load the block as the constraints were written for it
read_platform_libs {ss ff} $slice_libs
read_db $::env(HANDOFF_DB)
set_platform_rc
read_spef $::env(HANDOFF_SPEF)

# read the file, keeping every message that names a missing object or warns
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} { puts [string trimright $messages] }
if {$failed} { lappend findings "read_sdc: $message" }
foreach line [regexp -all -line -inline {^.*(Warning|Error|not found).*$} $messages] {
  lappend findings "read_sdc: $line"
}

# the worst slacks must be those of the project constraints
set file [open $::env(READBACK_FIGURES)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line corner - setup - hold
  set read_setup [worst_slack -corner $corner -max]
  set read_hold [worst_slack -corner $corner -min]
  puts [format "sdc_readback: %s %s at %s, setup %.2f ps (project %.2f), hold %.2f ps (project %.2f)" \
    $design [file tail $sdc] [string toupper $corner] $read_setup $setup $read_hold $hold]
  if {abs($read_setup - $setup) > 0.05 || abs($read_hold - $hold) > 0.05} {
    lappend findings [format "%s at %s: setup %.2f and hold %.2f ps, the project constraints gave %.2f and %.2f ps" \
      [file tail $sdc] [string toupper $corner] $read_setup $read_hold $setup $hold]
  }
}
close $file

foreach finding $findings { puts "FAIL $finding" }
puts "sdc_readback: [file tail $sdc] [expr {[llength $findings] ? "FAIL" : "PASS"}], [llength $findings] findings"
exit [expr {[llength $findings] ? 1 : 0}]
