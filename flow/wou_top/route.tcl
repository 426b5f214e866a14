# Unit top routing

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/finish/report.tcl
source flow/wou_top/setup.tcl

open_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_dont_use $repair_vts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Reserve a quarter of each layer's tracks for the detailed router, as the
# kit's platform does. Reserving 45% of M2 and 30% of M3 left the global
# router in overflow after 20 extra iterations.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# route globally
# The global router did not clear its overflow in the first pass, and the
# detailed router is left to clear it.
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file [file join $report_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair none

# repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40
global_route -start_incremental
detailed_placement -max_displacement {2000 190}
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir congestion_repair.rpt]
estimate_parasitics -global_routing
check_placement -verbose
save_stage global_route
write_guides [file join $build_dir route.guide]
report_cells global_route
report_stage_timing global_route none

# fill the rows with decoupling cells and fillers, then connect them
# Fill goes in ahead of detailed routing, so that the router sees its M1
# shapes.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage route
# Write the count that is left for the pending list; sign-off's DRC judges the layout.
set file [open [file join $report_dir route.violations.rpt] w]
puts $file "routing_violations $violations"
close $file
