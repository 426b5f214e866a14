# Netlist and estimated parasitics of a stage database

source flow/lib/platform.tcl

set source_db $::env(VIEWS_DB)
set stem $::env(VIEWS_STEM)
if {![file readable $source_db]} { error "missing database $source_db" }
read_platform_libs {ss}
read_db $source_db
set design [[ord::get_db_block] getName]
puts "views: $design from $source_db"

# estimate the wires as the clock tree stage does
# The estimate skips the nets of an ideal clock, so the clocks are made
# propagated first, with or without a tree.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF)} {
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_platform_rc
  set_wire_rc -clock -layer M5
  if {$design eq "wou_top"} { set_wire_rc -signal -layer M7 }
  estimate_parasitics -placement -spef_file $stem.spef
  puts "views: $stem.spef written from placement estimates"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v
puts "views: $stem.v written"
