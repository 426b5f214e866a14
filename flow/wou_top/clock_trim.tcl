# Unit top clock trim

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/clock/tree.tcl
source flow/clock/spine.tcl
source flow/wou_top/setup.tcl

# Results go to TRIM_DIR, so that a trial on a kept database writes nothing
# beside it.
set trim_dir [expr {[info exists ::env(TRIM_DIR)] ? $::env(TRIM_DIR) : $build_dir}]
set trim_report [file join $trim_dir clock_trim.slice_clock.rpt]
file mkdir $trim_dir
file delete $trim_report

# open the routed unit at SS, FF and TT
set corners {ss ff tt}
dict set extra_libs tt [list [file join $slice_dir wou_slice_tt.lib]]
read_platform_libs $corners $extra_libs
read_db [file join $build_dir route_eco.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_platform_rc

# read the extracted parasitics, or extract them
# Each corner reads the file on its own, since one read for all corners is
# known to leave hold at the fast corner a few ps off.
if {[info exists ::env(TRIM_SPEF)]} {
  set spef $::env(TRIM_SPEF)
} else {
  set spef [file join $trim_dir clock_trim.spef]
  extract_routed $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts "clock_trim: parasitics from $spef"

set slice_libs [dict create]
foreach corner $corners {
  dict set slice_libs $corner [file join $slice_dir wou_slice_$corner.lib]
}
set latencies [block_latencies $slice_libs]
report_slice_arrivals wou_slice $latencies $trim_report "before the trim"

# check that a flavour swap keeps the parasitics
# OpenROAD drops the estimated parasitics of a swapped cell's nets, which
# makes every later arrival wrong, so the trim refuses to run unless a swap
# and its undo leave all pin arrivals as they were.
check_flavour_swap wou_slice ss

# trim at SS, ties going to the least spread at FF and TT
set swapped [trim_slice_branches wou_slice {SL L R} ss {ff tt}]
report_slice_arrivals wou_slice $latencies $trim_report "after the trim ($swapped buffers swapped)"

# write the branch's cell flavours for the final stage
# Extraction drops the router's patches from this session's database, so
# the final stage applies the flavours to the routed database instead.
set masters_file [file join $trim_dir clock_trim.masters]
set file [open $masters_file.new w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_slice_* [$inst getName]]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
file rename -force $masters_file.new $masters_file
puts "clock_trim: wrote $masters_file and $trim_report"
