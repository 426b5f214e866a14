# Unit abstract and timing views

source flow/lib/platform.tcl

set corner $::env(VIEW_CORNER)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set slice_lib $::env(HANDOFF_SLICE_LIB)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
foreach path [list $database $spef $slice_lib $::env(SDC_FUNC)] {
  if {![file readable $path]} { error "top_views: missing input $path" }
}
file mkdir $out_dir $work_dir

# Load one corner alone. With several loaded, the fast view gets the slow
# corner's clock to output, which hides hold misses above the unit.
read_platform_libs [list $corner] [dict create $corner [list $slice_lib]]
read_db $database
set design [[ord::get_db_block] getName]

# Drop the port driving cells, which write_timing_model would count into every arc.
set sdc [open $::env(SDC_FUNC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
set views_sdc [file join $work_dir views_$corner.sdc]
set sdc [open $views_sdc w]
puts $sdc [join $kept \n]
close $sdc

# read the constraints with the tree built, stopping on unmatched objects
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $views_sdc} message]
set text [sta::redirect_string_end]
puts [string trimright $text]
if {$failed} { error "top_views: $views_sdc: $message" }
if {[regexp -line {^.*not found.*$} $text missing]} { error "top_views: $views_sdc: $missing" }

# time the routed unit on its extracted wires
set_platform_rc
read_spef $spef
puts [format "top_views: %s at %s, setup %.1f ps, hold %.1f ps" $design [string toupper $corner] \
  [worst_slack -max] [worst_slack -min]]

# write the abstract once, from the slow corner's session
# The notch is the floorplan's placement blockage. Its routing blockage
# reaches the Pad layer, which the unit does not use, so that layer is
# dropped from the obstructions.
if {$corner eq "ss"} {
  set raw_lef [file join $work_dir $design.raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1} {
    error "top_views: expected the notch as the one placement blockage, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  puts [exec $::env(PYTHON_EXE) flow/handoff/abstract.py $raw_lef [file join $out_dir $design.lef] \
    --notch {*}$notch --drop-layers Pad 2>@1]
}
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $out_dir ${design}_$corner.lib]
puts "top_views: [file join $out_dir ${design}_$corner.lib] written"
