# Unit timing model from the flat netlist

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "flat_model: set $name" }
  return $default
}

proc elapsed {} {
  return [expr {[clock seconds] - $::session_start}]
}

# Run a command, print its messages and stop on any warning
proc run_clean {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$failed} { error "flat_model: $label: $message" }
  set warnings [regexp -all -line -inline {^(Warning|Error).*$} $text]
  if {[llength $warnings]} { error "flat_model: $label: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

# Each input's setup and hold slack at its rising and falling edge
proc input_slacks {ports} {
  set found {}
  foreach port $ports {
    set row {}
    foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $key]
    }
    dict set found [get_full_name $port] $row
  }
  return $found
}

set session_start [clock seconds]
set corner [setting VIEW_CORNER]
set top_netlist [setting HANDOFF_TOP_NETLIST]
set slice_netlist [setting HANDOFF_SLICE_NETLIST]
set top_spef [setting HANDOFF_TOP_SPEF]
set slice_spef [setting HANDOFF_SLICE_SPEF]
set out_dir [setting HANDOFF_OUT]
set work_dir [setting HANDOFF_WORK]
set slice_count [setting HANDOFF_SLICE_COUNT 8]
foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef [setting SDC_FUNC]] {
  if {![file readable $path]} { error "flat_model: missing input $path" }
}
if {![dict exists {ss SS ff FF tt TT} $corner]} { error "flat_model: unknown corner $corner" }
file mkdir $out_dir $work_dir

# read one corner's Liberty
# Load one corner alone. With several loaded, the fast view gets the slow
# corner's clock to output, which hides hold misses above the unit.
source flow/lib/platform.tcl
suppress_msg 1212 1111
set kit_corner [dict get {ss SS ff FF tt TT} $corner]
foreach lib [platform_libs $kit_corner] {
  run_clean "read_liberty [file tail $lib]" [list read_liberty $lib]
}
puts "flat_model: [llength [platform_libs $kit_corner]] Liberty files of $kit_corner read ([elapsed] s)"

# link the slices as modules
# A wou_slice Liberty cell would stand in for the module, so every copy
# must come out hierarchical.
run_clean read_verilog [list read_verilog $slice_netlist]
run_clean read_verilog [list read_verilog $top_netlist]
run_clean link_design {link_design wou_top}
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {![llength $slice] || ![get_property $slice is_hierarchical]} {
    error "flat_model: u_slice_$index is not a linked wou_slice module"
  }
}
puts "flat_model: wou_top linked with $slice_count wou_slice modules ([elapsed] s)"

# read the top's parasitics and one copy of the slice's for each instance
run_clean "read_spef [file tail $top_spef]" [list read_spef $top_spef]
for {set index 0} {$index < $slice_count} {incr index} {
  run_clean "read_spef -path u_slice_$index" [list read_spef -path u_slice_$index $slice_spef]
}
puts "flat_model: parasitics read ([elapsed] s)"

# drop the port driving cells and loads
# write_timing_model would count a driving cell into every arc. The
# outputs' delay tables start from the pin's own wire, so a port load in
# the session would be counted twice, once in the measured delay and again
# when the parent adds its own load.
set sdc [open [setting SDC_FUNC]]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { lappend kept $line }
}
puts "flat_model: [expr {[llength [split $text \n]] - [llength $kept]}] driving cell and load lines dropped"
set model_sdc [file join $work_dir flat_model_$corner.sdc]
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc

# read the constraints with the tree built
set ::clock_tree_built 1
run_clean "read_sdc [file tail $model_sdc]" [list read_sdc $model_sdc]
puts [format "flat_model: wou_top at %s, setup %.1f ps, hold %.1f ps (%d s)" $kit_corner \
  [worst_slack -max] [worst_slack -min] [elapsed]]

# write the model once for each input slew
# A scalar check is timed at one input slew. The unit's inputs enter port
# buffers, and a slower edge there costs setup and gives hold back, so the
# checks become tables over constrained_pin_transition, as in the slice's
# views. The clock port keeps the ideal edge.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set part_dir [file join $work_dir flat_model_$corner]
file mkdir $part_dir
set slews {0 50 100 200 400}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set part [file join $part_dir slew_$slew.lib]
  run_clean "write_timing_model at $slew ps" \
    [list write_timing_model -library_name wou_top_$corner -cell_name wou_top $part]
  puts "flat_model: model at $slew ps of input slew written ([elapsed] s)"
}

# time every input from the clock edge at clk, with the derates and without
# write_timing_model sets the derates aside while it measures, and the
# chip's derates act on the model's delay arcs only, so the derates' share
# of the unit's own input paths and capture clock must go onto the checks.
# The budgets give way to a plain arrival at 0 ps only after the last model
# is written, and are replaced rather than unset, because this OpenSTA
# crashed on a slack read after write_timing_model in both other cases.
set_input_delay 0 -clock [get_clocks core_clk] $data_inputs
set slacks [dict create]
foreach pass {derated nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    dict set slacks $pass $slew [input_slacks $data_inputs]
  }
  puts "flat_model: inputs timed $pass at [llength $slews] input slews ([elapsed] s)"
}

# write the slack that the derates take from each input check
set parts {}
set most 0.0
foreach slew $slews {
  set file [open [file join $part_dir slew_$slew.derates] w]
  dict for {name derated_row} [dict get $slacks derated $slew] {
    set row [list $name]
    foreach derated $derated_row nominal [dict get $slacks nominal $slew $name] \
        key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      # an input that reaches no check has nothing to correct
      if {$derated eq "" || $nominal eq "" || abs($derated) > 1e6 || abs($nominal) > 1e6} {
        lappend row 0.0
        continue
      }
      set delta [expr {$nominal - $derated}]
      if {$delta < -0.5} { error "flat_model: $name $key is $delta ps better with the derates at $slew ps" }
      set most [expr {max($most, $delta)}]
      lappend row [format %.4f [expr {max($delta, 0.0)}]]
    }
    puts $file [join $row " "]
  }
  close $file
  lappend parts $slew=[file join $part_dir slew_$slew.lib],[file join $part_dir slew_$slew.derates]
}
puts [format "flat_model: the derates take up to %.1f ps from an input check ([elapsed] s)" $most]

# measure each output's earliest and latest arrival from the clock
# write_timing_model keeps only the latest, which the chip would also use
# for hold. This repeats its measurement for both without derates. The
# plain input arrivals do not reach the outputs: an input that did would
# have a combinational arc in the model, which min_arcs.py refuses. The
# path iterator reads the arrivals as they stand, so update them first.
worst_slack -max
set clock_names [lmap item [all_clocks] { get_full_name $item }]
set arrivals [dict create]
set outputs [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set outputs $name $port
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock_name mark]} continue
        if {$clock_name ni $clock_names} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time $clock_edge]}]]
        set key [list $name $clock_name $clock_edge $edge $side]
        if {[dict exists $arrivals $key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $key]] }
        dict set arrivals $key $time
      }
      $paths finish
    }
  }
}
set arrival_file [file join $part_dir arrivals.txt]
set file [open $arrival_file w]
puts $file "# output clock clock_edge output_edge latest earliest latest_slew earliest_slew, ps"
set widest 0.0
dict for {key latest} $arrivals {
  lassign $key name clock_name clock_edge edge side
  if {$side ne "max"} continue
  set early_key [lreplace $key end end min]
  if {![dict exists $arrivals $early_key]} { error "flat_model: $name has a latest $edge arrival and no earliest" }
  set earliest [dict get $arrivals $early_key]
  set port [dict get $outputs $name]
  puts $file [format "%s %s %s %s %.4f %.4f %.4f %.4f" $name $clock_name $clock_edge $edge $latest $earliest \
    [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]]
  set widest [expr {max($widest, $latest - $earliest)}]
}
close $file
puts [format "flat_model: earliest and latest arrivals of %d outputs measured, widest spread %.1f ps (%d s)" \
  [dict size $outputs] $widest [elapsed]]

# merge the models with the derates on the checks, then write the
# minimum-path copy
set lib_file [file join $out_dir wou_top_$corner.lib]
puts [exec [setting PYTHON_EXE] flow/wou_slice/slew_tables.py $lib_file {*}$parts]
set min_file [file join $out_dir wou_top_${corner}_min.lib]
puts [exec [setting PYTHON_EXE] flow/handoff/min_arcs.py $lib_file $arrival_file $min_file]
puts "flat_model: $lib_file and $min_file written ([elapsed] s)"
