# Scan enable timing of one level

set level $::env(SCAN_LEVEL)
set corner $::env(SCAN_CORNER)
set sdc $::env(SCAN_SDC)
set figures $::env(SCAN_FIGURES)
# Stages before the final one have no SPEF and are timed on zero wire load.
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "final"}]
set db build/$level/$stage.odb
set spef [expr {$stage eq "final" ? "build/$level/final.spef" : ""}]
set inputs [concat $db $spef $sdc]
if {$level eq "wou_top"} { lappend inputs build/wou_slice/wou_slice_$corner.lib }
foreach path $inputs {
  if {![file readable $path]} { error "missing input $path" }
}
puts "scan_enable: $level $stage at [string toupper $corner] with $sdc"

# read the routed level, with the slice views at the top
source flow/lib/platform.tcl
set extra_libs [expr {$level eq "wou_top" ? [dict create $corner [list build/wou_slice/wou_slice_$corner.lib]] : {}}]
read_platform_libs [list $corner] $extra_libs
read_db $db
set_thread_count $::env(NUM_THREADS)
if {$spef ne ""} { read_spef $spef }

# read the shift constraints, failing on an object they name and the level lacks
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$failed} { error "$sdc: $message" }
if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $text missing]} { error "$sdc: $missing" }

# time scan_en and write the figures
source scripts/scan_enable.tcl
set file [open $figures w]
puts $file "level $level"
puts $file "corner $corner"
set findings [check_scan_enable $file $level]
puts $file "verdict [expr {$findings ? "FAIL" : "PASS"}]"
close $file
if {$findings} {
  puts "scan_enable: FAIL"
  exit 1
}
puts "scan_enable: PASS"
