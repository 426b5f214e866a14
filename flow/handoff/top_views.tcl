# Unit abstract

set database $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
if {![file readable $database]} { error "top_views: missing input $database" }
file mkdir $out_dir $work_dir

read_db $database
set design [[ord::get_db_block] getName]

# write the abstract
# The notch is the floorplan's placement blockage. Its routing blockage
# reaches the Pad layer, which the unit does not use, so that layer is
# dropped from the obstructions.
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
