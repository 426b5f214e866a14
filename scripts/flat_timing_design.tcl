# Flat unit for timing

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc elapsed {} {
  return [expr {[clock seconds] - $::session_start}]
}

# Stop on a message that names an object the design lacks, or on any
# warning when strict. The text is printed either way.
proc run_checked {label strict script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$failed} { error "$label: $message" }
  set pattern [expr {$strict ? {^Warning} : {^Warning .* not found}}]
  set warnings [regexp -all -line -inline $pattern $text]
  if {[llength $warnings]} { error "$label: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

set session_start [clock seconds]
set flat_corner [setting FLAT_CORNER ss]
set flat_mode [setting FLAT_MODE func]
set flat_out [setting FLAT_OUT build/flat]
set flat_break [setting FLAT_BREAK ""]
set slice_netlist [setting FLAT_SLICE_NETLIST build/wou_slice/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/wou_top/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/wou_slice/final.spef]
set top_spef [setting FLAT_TOP_SPEF build/wou_top/final.spef]
set top_sdc constraints/wou_top.$flat_mode.sdc
set slice_count 8
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set ::env(LIB_DIR) [setting LIB_DIR build/asap7/lib]
file mkdir $flat_out

# check the inputs before loading anything
if {![dict exists {ss SS ff FF tt TT} $flat_corner]} { error "unknown corner $flat_corner, expected ss, ff or tt" }
set inputs [list $slice_netlist $top_netlist $top_sdc]
set with_spef [expr {$slice_spef ne "none" || $top_spef ne "none"}]
if {$with_spef} { lappend inputs $slice_spef $top_spef }
foreach path $inputs {
  if {![file readable $path]} { error "missing input $path" }
}
puts "flat: mode $flat_mode, corner $flat_corner"
puts "flat: netlists $top_netlist, $slice_netlist"

# read one corner's Liberty
source flow/lib/platform.tcl
suppress_msg 1212 1111
set kit_corner [dict get {ss SS ff FF tt TT} $flat_corner]
foreach lib [platform_libs $kit_corner] {
  run_checked "read_liberty [file tail $lib]" 0 [list read_liberty $lib]
}
puts "flat: [llength [platform_libs $kit_corner]] Liberty files of the $kit_corner corner read ([elapsed] s)"

# link the slices as modules
# A wou_slice Liberty cell would stand in for the module, so every copy
# must come out hierarchical.
run_checked "read_verilog" 1 [list read_verilog $slice_netlist]
run_checked "read_verilog" 1 [list read_verilog $top_netlist]
run_checked "link_design" 1 {link_design wou_top}
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {![llength $slice] || ![get_property $slice is_hierarchical]} {
    error "u_slice_$index is not a linked wou_slice module"
  }
}
puts "flat: wou_top linked with $slice_count wou_slice modules, [llength [get_cells -hierarchical *]] instances ([elapsed] s)"

# read the parasitics, the top's and one copy of the slice's for each instance
if {$with_spef} {
  run_checked "read_spef [file tail $top_spef]" 1 [list read_spef $top_spef]
  for {set index 0} {$index < $slice_count} {incr index} {
    run_checked "read_spef -path u_slice_$index" 1 [list read_spef -path u_slice_$index $slice_spef]
  }
  puts "flat: parasitics from $top_spef and $slice_spef ($slice_count copies) ([elapsed] s)"

  # fail on a driver with loads and no parasitics
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "parasitic annotation names $name, which is neither a port nor a pin"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text]} { error "unparsed annotation report:\n$text" }
  if {[llength $missing]} { error "[llength $missing] drivers with loads lack parasitics, first: [lrange $missing 0 4]" }
  puts "flat: every loaded driver annotated ($unloaded unannotated drivers have no load)"
} else {
  puts "flat: no SPEF read, wire parasitics are zero"
}

# read the mode's constraints with the tree built
# A copy of the SDC with 1000 ps more setup and hold uncertainty stands in
# for the real one when the self-test asks for it.
set sdc $top_sdc
if {$flat_break eq "uncertainty"} {
  set file [open $top_sdc]
  set lines [split [read $file] \n]
  close $file
  set planted 0
  set edited {}
  foreach line $lines {
    if {[regexp {^(\s*set_clock_uncertainty -(?:setup|hold) )([0-9.]+)(.*)$} $line -> head value tail]} {
      set line "$head[expr {$value + 1000}]$tail"
      incr planted
    }
    lappend edited $line
  }
  if {$planted != 2} { error "self-test found $planted uncertainty lines in $top_sdc, expected 2" }
  set sdc [file join $flat_out break_uncertainty.$flat_mode.sdc]
  set file [open $sdc w]
  puts $file [join $edited \n]
  close $file
  puts "broken: $sdc adds 1000 ps to the setup and hold uncertainty"
} elseif {$flat_break ni {"" leaf_load}} {
  error "unknown FLAT_BREAK $flat_break"
}
set ::clock_tree_built 1
run_checked "read_sdc [file tail $sdc]" 0 [list read_sdc $sdc]

# derate the RAMs as the slice does
# The top's SDC has no RAM of its own, so the typical-only RAM views would
# otherwise get the 5% of every other cell in the flat run.
set rams [get_lib_cells [lmap master $platform_macros { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  puts "flat: $clock port budgets count from $label"
}
puts "flat: constraints $sdc read ([elapsed] s)"
