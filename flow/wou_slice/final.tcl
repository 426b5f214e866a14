# Ordering slice final views

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/wou_slice/setup.tcl

open_stage route_area
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# write the database, netlist and DEF
# They are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $build_dir final.v]
write_def [file join $build_dir final.def]

# extract and time the routed slice
extract_routed [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]

# read the budgets again with the wires in place
# Their reference pin is the register nearest the mean clock arrival when
# the constraints are read, and without wires it can fall on a register
# whose extracted clock is 30 ps from the mean (clean rebuild of c799672).
read_constraints $::env(SDC_FUNC)
puts [format "final: budgets from %s at %.1f ps" [get_full_name [lindex $outside end]] \
  [get_property [lindex $outside end] arrival_max_rise]]
report_stage_timing final none
report_cells final

# stream the GDS; the kit's RAM views have no layout
set lef_args [list --lef [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set gds_args {}
foreach vt $platform_vts {
  lappend lef_args --lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  lappend gds_args --cells [file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds]
}
foreach macro $platform_macros { lappend lef_args --lef [file join $platform_dir lef $macro.lef] }
puts [exec $::env(PYTHON_EXE) flow/finish/stream_gds.py [file join $build_dir final.def] \
  [file join $build_dir final.gds] --design $design --tech [file join $platform_dir KLayout asap7.lyt] \
  {*}$lef_args {*}$gds_args --allow-empty {fake(ram|regfile).*} 2>@1]
