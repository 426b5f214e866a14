# Routed database extraction

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(DESIGN)/setup.tcl

# Extraction runs in a session of its own and writes no database, because it
# drops the router's patches from the database in memory.
set stage [expr {[info exists ::env(SPEF_STAGE)] && $::env(SPEF_STAGE) ne "" ? $::env(SPEF_STAGE) : "route"}]
read_platform_libs $corners $extra_libs
read_db [file join $build_dir $stage.odb]
set_platform_rc
extract_routed [file join $build_dir $stage.spef]
puts "route_spef: [file join $build_dir $stage.spef] written"
