# Germander-WOU synthesis

yosys -import

proc fail {message} {
  puts stderr "synth: ERROR: $message"
  exit 1
}

# Read the settings
foreach name {DESIGN OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set design $::env(DESIGN)
if {$design ni {wou_slice wou_top}} {
  fail "DESIGN is $design, expected wou_slice or wou_top"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_lib $flow_home/platforms/asap7/lib/NLDM
set rtl_dir [file normalize [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$root/rtl"}]]
set ::env(TMPDIR) /tmp
puts "synth: $design from $rtl_dir into $out_dir"

# Unpack the slow-corner libraries
# The kit ships most of them gzipped. They are unpacked once into build/, by a rename so that
# the two levels can run side by side.
# ABC may pick any of the three Vts. The SLVT share is checked against its 28% limit at the end.
set lib_dir $root/build/synth/lib
file mkdir $lib_dir
set vts {LVT RVT SLVT}
set cell_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one SS Liberty file for $group $vt, found [llength $found]"
    }
    set source [lindex $found 0]
    if {[file extension $source] eq ".gz"} {
      set target $lib_dir/[file rootname [file tail $source]]
      if {![file exists $target]} {
        exec gzip -dc $source > $target.[pid]
        file rename -force $target.[pid] $target
      }
    } else {
      set target $source
    }
    lappend cell_libs $target
  }
}
set flop_lib [lindex [glob $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
set macro_libs [lmap macro $macros { string cat $kit_lib/$macro.lib }]

# Cells kept out of mapping
# The kit's usual list (fractional drives, scan flops, clock gates) plus DFFHQx4, the only flop
# with a Q output, because it has no scan twin. Flops then map to DFFHQN, which the scan swap
# turns into SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep SLVT out of the top
# The top's register paths had about 270 ps of slack at its first synthesis, and ABC still
# gave SLVT 28.9% of its cells, over the 28% limit. Its logic maps to LVT and RVT only.
if {$design eq "wou_top"} {
  lappend dont_use *_ASAP7_75t_SL
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Read the RTL
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [list $rtl_dir/wou_pkg.sv]
  foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {[file tail $file] ne "wou_pkg.sv"} {
      lappend rtl_files $file
    }
  }
}
# Infer no memories: every array in the RTL is registers, and the RAMs are instantiated macros.
# Inferred memories also fail to map when two clock gates write one array.
set slang_args [list --top $design --ignore-assertions --no-implicit-memories]
# The top keeps the slices as instances of the hardened block.
if {$design eq "wou_top"} {
  lappend slang_args --blackboxed-module wou_slice
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Strip parameters from the slice instances
# The front end hands the black box the slice's generate variables as parameters, which the
# netlist must not carry: the hardened block has none.
if {$design eq "wou_top"} {
  set dumped [tee -q -s result.string dump $design/t:wou_slice]
  set names {}
  foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name $design/t:wou_slice
  }
  if {[regexp {parameter } [tee -q -s result.string dump $design/t:wou_slice]]} {
    fail "parameters left on the slice instances"
  }
}

# Synthesize flat
# Adders go through the Kogge-Stone carry map instead of the kit's FAx1 and HAxp5, which are
# slow, weakly driven cells, since the 16-bit count updates sit in the slice's longest paths.
# The generic ABC pass is skipped (-noabc), so that the one mapping pass below sees all logic.
set synth_args [list -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -top $design -flatten -run :fine {*}$synth_args
synth -top $design -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Name every flop after its register
# The yosys prefix is needed because Tcl's own rename shadows the command.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to LVT DFFHQN
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic for delay
# The script is the stock flow's map-based one, with sizing. On the slice it gave the
# register paths 60 to 110 ps more slack than the area-recovering &nf script, for 6% more area
# and with SLVT at 23% of the cells. ABC does not see the macros' pin loads, so a few nets into
# the RAMs are left weak for repair to buffer.
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle [join {strash dch "map -B 0.9" topo "stime -c" "buffer -c" "upsize -c" "dnsize -c"} "\n"]
close $handle
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $abc_constraints

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check the result
tee -o $out_dir/check.rpt check -assert -mapped
if {$design eq "wou_slice"} {
  set expected {fakeram7_64x256 2 fakeram7_128x64 1 fakeregfile_128x64 2}
} else {
  set expected {wou_slice 8}
  for {set slice 0} {$slice < 8} {incr slice} {
    select -assert-count 1 $design/u_slice_$slice
  }
  select -assert-count 0 $design/t:fakeram* $design/t:fakeregfile*
}
dict for {type count} $expected {
  select -assert-count $count $design/t:$type
  select -assert-count 0 $design/t:$type $design/c:\$* %i
}

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

# Count cells
tee -q -o $out_dir/stat.json stat -json
set handle [open $out_dir/stat.json]
set stat [read $handle]
close $handle
if {![regexp {"design":.*?"num_cells_by_type": \{([^\}]*)\}} $stat -> by_type]} {
  fail "no cell counts in $out_dir/stat.json"
}
set counts [dict create]
foreach {-> type count} [regexp -all -inline {"([^"]+)": +(\d+)} $by_type] {
  dict set counts $type $count
}
set cells 0
set area 0.0
set flops 0
set gates 0
set vt_count [dict create L 0 R 0 SL 0]
set blocks {}
dict for {type count} $counts {
  if {[regexp {^.+_ASAP7_75t_(L|R|SL)$} $type -> vt]} {
    incr cells $count
    dict incr vt_count $vt $count
    set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
    if {[string match DFF* $type] || [string match SDF* $type]} {
      incr flops $count
    }
    if {[string match ICG* $type]} {
      incr gates $count
    }
  } else {
    lappend blocks $type $count
  }
}
set slvt_share [expr {$cells ? 100.0 * [dict get $vt_count SL] / $cells : 0.0}]
set handle [open $out_dir/cells.rpt w]
puts $handle "design           $design"
puts $handle "rtl              $rtl_dir"
puts $handle "cells            $cells"
puts $handle [format "area_um2         %.1f" $area]
puts $handle "flops            $flops"
puts $handle "clock_gates      $gates"
puts $handle [format "lvt              %d" [dict get $vt_count L]]
puts $handle [format "rvt              %d" [dict get $vt_count R]]
puts $handle [format "slvt             %d" [dict get $vt_count SL]]
puts $handle [format "slvt_share_pct   %.1f" $slvt_share]
foreach {type count} $blocks {
  puts $handle [format "block %-20s %d" $type $count]
}
puts $handle ""
puts $handle "cells by type"
foreach type [lsort [dict keys $counts]] {
  puts $handle [format "  %-28s %d" $type [dict get $counts $type]]
}
close $handle
puts [format "synth: %s %d cells, %.1f um2, %d flops, SLVT %.1f%%" $design $cells $area $flops $slvt_share]
if {$slvt_share > 28.0} {
  fail [format "SLVT share %.1f%% is over 28%%" $slvt_share]
}
