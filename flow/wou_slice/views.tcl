# Ordering slice abstract and timing views

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/wou_slice/setup.tcl

# Load one corner alone: with several loaded, the fast view gets the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
read_platform_libs [list $corner]
read_db [file join $build_dir $source_stage.odb]

# Drop the port driving cells, which write_timing_model would count into every arc.
set sdc [open $::env(SDC_FUNC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
set views_sdc [file join $build_dir views_$corner.sdc]
set sdc [open $views_sdc w]
puts $sdc [join $kept \n]
close $sdc

# time the built tree on the stage's parasitics
set ::clock_tree_built 1
read_constraints $views_sdc
set_platform_rc
set spef [file join $build_dir $source_stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write the abstract once, from the slow corner's session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
# write the timing model once for each input slew, and merge the checks into
# tables over the input pin's transition
# A scalar check is timed at one input slew, and the slice's inputs cost
# about 20 ps of setup at SS for 60 ps of slew at the pin (route 11 of the
# top delivered a median of 73 ps on the request pins and 112 ps on the
# acknowledgment pins). The clock pin keeps the ideal edge.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set part_dir [file join $build_dir views_$corner]
file mkdir $part_dir
set parts {}
foreach slew {0 20 40 60 80 100 150 200 300 500} {
  set_input_transition $slew $data_inputs
  set part [file join $part_dir slew_$slew.lib]
  write_timing_model -library_name ${design}_$corner -cell_name $design $part
  lappend parts $slew=$part
}
set lib [file join $build_dir ${design}_$corner.lib]
puts [exec $::env(PYTHON_EXE) flow/wou_slice/slew_tables.py $lib {*}$parts]
puts "views: $lib written from $source_stage"
