# Layout picture of the placed database

source flow/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
set design [file tail $build_dir]
source flow/$design/setup.tcl

read_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]

# render the DEF with KLayout, technology LEF first
set lefs [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
foreach vt $platform_vts { lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef] }
foreach macro $platform_macros { lappend lefs [file join $platform_dir lef $macro.lef] }
lappend lefs {*}$extra_lefs
set lef_args {}
foreach lef $lefs { lappend lef_args --lef $lef }
puts [exec $::env(PYTHON_EXE) flow/lib/layout_image.py [file join $build_dir place.def] \
  [file join $build_dir reports place.png] {*}$lef_args 2>@1]
