# Unit timing model from the flat netlist

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_model: set $name" }
  return $::env($name)
}

proc elapsed {} {
  return [expr {[clock seconds] - $::session_start}]
}

# Run a command, print its messages and stop on any warning
proc run_clean {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$failed} { error "flat_model: $label: $message" }
  set warnings [regexp -all -line -inline {^(Warning|Error).*$} $text]
  if {[llength $warnings]} { error "flat_model: $label: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

set session_start [clock seconds]
set corner [setting VIEW_CORNER]
set top_netlist [setting HANDOFF_TOP_NETLIST]
set slice_netlist [setting HANDOFF_SLICE_NETLIST]
set top_spef [setting HANDOFF_TOP_SPEF]
set slice_spef [setting HANDOFF_SLICE_SPEF]
set out_dir [setting HANDOFF_OUT]
set work_dir [setting HANDOFF_WORK]
set slice_count 8
foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef [setting SDC_FUNC]] {
  if {![file readable $path]} { error "flat_model: missing input $path" }
}
if {![dict exists {ss SS ff FF tt TT} $corner]} { error "flat_model: unknown corner $corner" }
file mkdir $out_dir $work_dir

# read one corner's Liberty
# Load one corner alone. With several loaded, the fast view gets the slow
# corner's clock to output, which hides hold misses above the unit.
source flow/lib/platform.tcl
suppress_msg 1212 1111
set kit_corner [dict get {ss SS ff FF tt TT} $corner]
foreach lib [platform_libs $kit_corner] {
  run_clean "read_liberty [file tail $lib]" [list read_liberty $lib]
}
puts "flat_model: [llength [platform_libs $kit_corner]] Liberty files of $kit_corner read ([elapsed] s)"

# link the slices as modules
# A wou_slice Liberty cell would stand in for the module, so every copy
# must come out hierarchical.
run_clean read_verilog [list read_verilog $slice_netlist]
run_clean read_verilog [list read_verilog $top_netlist]
run_clean link_design {link_design wou_top}
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {![llength $slice] || ![get_property $slice is_hierarchical]} {
    error "flat_model: u_slice_$index is not a linked wou_slice module"
  }
}
puts "flat_model: wou_top linked with $slice_count wou_slice modules ([elapsed] s)"

# read the top's parasitics and one copy of the slice's for each instance
run_clean "read_spef [file tail $top_spef]" [list read_spef $top_spef]
for {set index 0} {$index < $slice_count} {incr index} {
  run_clean "read_spef -path u_slice_$index" [list read_spef -path u_slice_$index $slice_spef]
}
puts "flat_model: parasitics read ([elapsed] s)"

# drop the port driving cells and loads
# write_timing_model would count a driving cell into every arc. The
# outputs' delay tables start from the pin's own wire, so a port load in
# the session would be counted twice, once in the measured delay and again
# when the parent adds its own load.
set sdc [open [setting SDC_FUNC]]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { lappend kept $line }
}
puts "flat_model: [expr {[llength [split $text \n]] - [llength $kept]}] driving cell and load lines dropped"
set model_sdc [file join $work_dir flat_model_$corner.sdc]
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc

# read the constraints with the tree built
set ::clock_tree_built 1
run_clean "read_sdc [file tail $model_sdc]" [list read_sdc $model_sdc]
puts [format "flat_model: wou_top at %s, setup %.1f ps, hold %.1f ps (%d s)" $kit_corner \
  [worst_slack -max] [worst_slack -min] [elapsed]]

# write the model once for each input slew, and merge the checks into
# tables over the input pin's transition
# A scalar check is timed at one input slew. The unit's inputs enter port
# buffers, and a slower edge there costs setup and gives hold back, so the
# checks become tables over constrained_pin_transition, as in the slice's
# views (flow/wou_slice/slew_tables.py). The clock port keeps the ideal edge.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set part_dir [file join $work_dir flat_model_$corner]
file mkdir $part_dir
set parts {}
foreach slew {0 50 100 200 400} {
  set_input_transition $slew $data_inputs
  set part [file join $part_dir slew_$slew.lib]
  run_clean "write_timing_model at $slew ps" \
    [list write_timing_model -library_name wou_top_$corner -cell_name wou_top $part]
  lappend parts $slew=$part
  puts "flat_model: model at $slew ps of input slew written ([elapsed] s)"
}
set lib_file [file join $out_dir wou_top_$corner.lib]
puts [exec [setting PYTHON_EXE] flow/wou_slice/slew_tables.py $lib_file {*}$parts]
puts "flat_model: $lib_file written ([elapsed] s)"
