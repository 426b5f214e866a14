# Flavour swaps on the extracted repair stage

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/$::env(DESIGN)/setup.tcl

read_platform_libs $corners $extra_libs
read_db [file join $build_dir route_eco.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_rc
set_platform_dont_use $timing_repair_vts
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route_eco.spef]
}
report_stage_timing route_swap_before none

# speed up the paths that keep less than 5 ps
# The repair stage times its new nets without wires, and the sign-off
# command read the request entries 2 to 5 ps worse than the final stage
# (slice sign-off runs 8 and 9), so the swaps work on the extracted stage
# with that margin.
swap_faster_flavours route_swap 5

save_stage route_swap
report_cells route_swap
report_stage_timing route_swap none
