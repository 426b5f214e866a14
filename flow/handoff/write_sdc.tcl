# Resolved constraints of one mode

source flow/lib/platform.tcl

set design $::env(HANDOFF_DESIGN)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set project_sdc $::env(HANDOFF_SDC)
set resolved_sdc $::env(HANDOFF_OUT)
file mkdir [file dirname $resolved_sdc] [file dirname $::env(HANDOFF_FIGURES)]
set slice_libs [expr {[info exists ::env(HANDOFF_SLICE_LIB_DICT)] ? $::env(HANDOFF_SLICE_LIB_DICT) : {}}]
foreach path [list $database $spef $project_sdc {*}[dict values $slice_libs]] {
  if {![file readable $path]} { error "write_sdc: missing input $path" }
}

# Load SS and FF, as the stage flow does, so that the budgets count from
# the same reference register as in the build.
set corners {ss ff}
read_platform_libs $corners $slice_libs
read_db $database
set_platform_rc
read_spef $spef
puts "write_sdc: $design from $database with $spef"

# Read the project constraints and stop on any object they miss
proc read_checked {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$failed} { error "$sdc: $message" }
  set missing [regexp -all -line -inline {^.*(not found|match nothing).*$} $text]
  if {[llength $missing]} { error "$sdc: [llength $missing] objects not found, first: [lindex $missing 0]" }
}

set ::clock_tree_built 1
read_checked $project_sdc
foreach key [array names ::clock_arrival::chosen] {
  puts "write_sdc: budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# write the resolved file
# The units are stated after current_design, because the file's values are
# in the kit's ps and fF and another library may default to ns and pF.
write_sdc -no_timestamp -digits 4 $resolved_sdc
set file [open $resolved_sdc]
set text [read $file]
close $file
if {![regsub -line {^(current_design \S+)$} $text "\\1\nset_units -time ps -capacitance fF" text]} {
  error "write_sdc: no current_design line in $resolved_sdc"
}
set file [open $resolved_sdc w]
puts -nonewline $file $text
close $file

# record the worst slacks for the read-back
set figures {}
foreach corner $corners {
  lappend figures [format "%s setup %.2f hold %.2f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set file [open $::env(HANDOFF_FIGURES) w]
puts $file [join $figures \n]
close $file
puts "write_sdc: $resolved_sdc written"
puts "write_sdc: [join $figures {, }]"
