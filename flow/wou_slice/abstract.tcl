# Ordering slice abstract and timing model

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/wou_slice/setup.tcl

# Load SS alone: with several corners loaded every view gets the slow clock-to-output.
read_platform_libs {ss}
read_db [file join $build_dir place.odb]

# Drop the port driving cells, which write_timing_model would count into every arc.
set sdc [open $::env(SDC_FUNC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
set abstract_sdc [file join $build_dir abstract.sdc]
set sdc [open $abstract_sdc w]
puts $sdc [join $kept \n]
close $sdc
read_constraints $abstract_sdc
set_platform_rc

# Keep the clock ideal without latency, so that the top's clock model reaches the slice's registers at the slice pin.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
write_timing_model -library_name ${design}_ss -cell_name $design [file join $build_dir ${design}_ss.lib]
puts "abstract [file join $build_dir $design.lef] and timing model [file join $build_dir ${design}_ss.lib] written"
