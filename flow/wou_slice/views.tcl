# Ordering slice abstract and timing views

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/wou_slice/setup.tcl

# Load one corner alone: with several loaded, the fast view gets the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
read_platform_libs [list $corner]
read_db [file join $build_dir $source_stage.odb]

# Drop the port driving cells, which write_timing_model would count into every arc.
set sdc [open $::env(SDC_FUNC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
set views_sdc [file join $build_dir views_$corner.sdc]
set sdc [open $views_sdc w]
puts $sdc [join $kept \n]
close $sdc

# time the built tree on the stage's parasitics
set ::clock_tree_built 1
read_constraints $views_sdc
set_platform_rc
set spef [file join $build_dir $source_stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write the abstract once, from the slow corner's session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
# write the timing model once for each input slew, and merge the checks into
# tables over the input pin's transition
# A scalar check is timed at one input slew, and the slice's inputs cost
# about 20 ps of setup at SS for 60 ps of slew at the pin (route 11 of the
# top delivered a median of 73 ps on the request pins and 112 ps on the
# acknowledgment pins). The clock pin keeps the ideal edge.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set part_dir [file join $build_dir views_$corner]
file mkdir $part_dir
set slews {0 20 40 60 80 100 150 200 300 500}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name ${design}_$corner -cell_name $design [file join $part_dir slew_$slew.lib]
}

# add the derates to the input checks
# write_timing_model sets the derates aside while it measures (a model
# written with the 5% derates in force was byte-identical to one without),
# and the top's derates act on the model's delay arcs only. The checks at
# the slice's inputs therefore left out the derates of the slice's own
# input paths and capture clock, and in top route 12 the flat unit read
# about 15 ps less than the top on the request lanes into u_slice_6 and
# u_slice_7. Each input's setup and hold slack is taken from an input delay
# of 0 ps at the clock port, with the derates and without them, at each
# input slew, and the difference goes onto that input's checks.
set_input_delay 0 -clock [get_clocks core_clk] $data_inputs
set keys {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set slacks [dict create]
foreach pass {derated nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      foreach key $keys {
        dict set slacks $pass $slew [get_full_name $port] $key [get_property $port $key]
      }
    }
  }
}
set parts {}
set most 0.0
foreach slew $slews {
  set file [open [file join $part_dir slew_$slew.derates] w]
  foreach port $data_inputs {
    set name [get_full_name $port]
    set row [list $name]
    foreach key $keys {
      set derated [dict get $slacks derated $slew $name $key]
      set nominal [dict get $slacks nominal $slew $name $key]
      # an input with no path in this mode has no check to correct
      if {$derated eq "" || $nominal eq "" || abs($derated) > 1e6 || abs($nominal) > 1e6} {
        lappend row 0.0
        continue
      }
      set delta [expr {$nominal - $derated}]
      if {$delta < -0.5} { error "views: $name $key is $delta ps better with the derates at $slew ps" }
      if {$delta > $most} { set most $delta }
      lappend row [format %.4f [expr {max($delta, 0.0)}]]
    }
    puts $file [join $row " "]
  }
  close $file
  lappend parts $slew=[file join $part_dir slew_$slew.lib],[file join $part_dir slew_$slew.derates]
}
puts [format "views: derates add up to %.1f ps to the input checks" $most]
set lib [file join $build_dir ${design}_$corner.lib]
puts [exec $::env(PYTHON_EXE) flow/wou_slice/slew_tables.py $lib {*}$parts]
puts "views: $lib written from $source_stage"
