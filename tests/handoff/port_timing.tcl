# Port slacks of the unit, flat or through its timing model

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "port_timing: set $name" }
  return $default
}

# Run a command, print its messages and stop on any warning
proc run_clean {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$failed} { error "$label: $message" }
  set warnings [regexp -all -line -inline {^(Warning|Error).*$} $text]
  if {[llength $warnings]} { error "$label: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

set start [clock seconds]
set kind [setting PORT_KIND]
set corner [setting PORT_CORNER]
set figures [setting PORT_FIGURES]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set ::env(LIB_DIR) [setting LIB_DIR build/asap7/lib]
set kit_corner [dict get {ss SS ff FF tt TT} $corner]
puts "port_timing: $kind at $kit_corner"

if {$kind eq "flat"} {
  # link the unit with its eight slices as modules, as the flat timing does
  source flow/lib/platform.tcl
  suppress_msg 1212 1111
  foreach lib [platform_libs $kit_corner] {
    run_clean "read_liberty [file tail $lib]" [list read_liberty $lib]
  }
  run_clean read_verilog [list read_verilog [setting PORT_SLICE_NETLIST]]
  run_clean read_verilog [list read_verilog [setting PORT_TOP_NETLIST]]
  run_clean link_design {link_design wou_top}
  run_clean read_spef [list read_spef [setting PORT_TOP_SPEF]]
  for {set index 0} {$index < [setting PORT_SLICE_COUNT 8]} {incr index} {
    if {![get_property [get_cells u_slice_$index] is_hierarchical]} { error "u_slice_$index is not a module" }
    run_clean read_spef [list read_spef -path u_slice_$index [setting PORT_SLICE_SPEF]]
  }
} elseif {$kind eq "model"} {
  # link a pass-through wrapper around the model cell, its two files read as the chip reads them
  run_clean read_liberty [list read_liberty -max [setting PORT_MODEL]]
  run_clean read_liberty [list read_liberty -min [setting PORT_MODEL_MIN]]
  run_clean read_verilog [list read_verilog [setting PORT_WRAPPER]]
  run_clean link_design {link_design handoff_unit}
} else {
  error "port_timing: PORT_KIND is flat or model"
}
puts "port_timing: linked ([expr {[clock seconds] - $start}] s)"

# The same plain constraints in both: every port 0 ps from the clock edge at
# clk, so that a port's slack is the period less its own path.
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_output_delay 0 -clock core_clk [all_outputs]
if {$kind eq "flat"} {
  set rams [get_lib_cells [lmap master $platform_macros { string cat */ $master }]]
}

# Write each port's setup and hold slack, first without derates, then with
# the project's 5% (10% on the RAMs in the flat unit).
set file [open $figures w]
puts $file "# kind $kind corner $corner"
foreach derated {0 1} {
  if {$derated} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    if {$kind eq "flat"} {
      set_timing_derate -early 0.90 -cell_delay $rams
      set_timing_derate -late 1.10 -cell_delay $rams
    }
  }
  set ports [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports {clk scan_en}]]
  foreach port $ports {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]

    # A port that no path passes reads 0 ps in the flat unit and INF at the model.
    if {$setup == 0 && $hold == 0 && ![llength [find_timing_paths -through $port -path_delay min_max]]} {
      set setup INF
      set hold INF
    }
    puts $file [format "%s %s %s %s %s" $derated [get_full_name $port] [get_property $port direction] $setup $hold]
  }
  puts [format "port_timing: %s derates, %d ports, worst setup %.1f ps, worst hold %.1f ps (%d s)" \
    [expr {$derated ? "with" : "without"}] [llength $ports] [worst_slack -max] [worst_slack -min] \
    [expr {[clock seconds] - $start}]]
}
close $file
puts "port_timing: $figures written"
