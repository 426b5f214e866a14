# Timing reports after placement

# Write the worst paths and the stage's figures with the parasitics at hand:
# placement, global_routing or a SPEF already read (none)
proc report_stage_timing {stage parasitics} {
  global report_dir
  if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > [file join $report_dir $stage.setup.rpt]
  report_checks -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
    > [file join $report_dir $stage.endpoints.rpt]
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $report_dir $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
    > [file join $report_dir $stage.drv.rpt]

  set file [open [file join $report_dir $stage.timing.rpt] w]
  foreach corner {ss ff} {
    puts $file [format "setup_wns_${corner}_ps %.1f" [worst_slack -corner $corner -max]]
    puts $file [format "setup_tns_${corner}_ps %.1f" [total_negative_slack -corner $corner -max]]
    puts $file [format "hold_wns_${corner}_ps %.1f" [worst_slack -corner $corner -min]]
    puts $file [format "hold_tns_${corner}_ps %.1f" [total_negative_slack -corner $corner -min]]
  }
  close $file
  puts "$stage timing:\n[join [split [string trim [read_file [file join $report_dir $stage.timing.rpt]]] \n] {, }]"
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
