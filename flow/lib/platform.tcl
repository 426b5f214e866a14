# ASAP7 platform setup

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir $::env(LIB_DIR)
set platform_vts {R L SL}
set platform_macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}

# Liberty files of one corner (SS, FF or TT) for every threshold flavour
proc platform_libs {corner} {
  global platform_dir platform_lib_dir platform_vts platform_macros
  set files {}
  foreach vt $platform_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set pattern [file join $platform_lib_dir asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
      set found [lsort [glob -nocomplain $pattern]]
      if {[llength $found] != 1} { error "expected one unzipped Liberty file for $pattern, found [llength $found]" }
      lappend files {*}$found
    }
    lappend files [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }

  # The SRAM views are typical only, so both corners read the same file.
  foreach macro $platform_macros {
    lappend files [file join $platform_dir lib NLDM $macro.lib]
  }
  return $files
}

proc read_platform_lefs {{extra {}}} {
  global platform_dir platform_vts platform_macros
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $platform_vts {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $platform_macros {
    read_lef [file join $platform_dir lef $macro.lef]
  }
  foreach lef $extra { read_lef $lef }
}

# Read Liberty for each corner named (ss, ff, tt), the kit's and the extra files
proc read_platform_libs {corners {extra {}}} {
  global platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]

  # The kit's FF SIMPLE RVT file is a later release whose XOR and half adder
  # arcs differ from the SS file. OpenSTA warns for each; hold at FF on those
  # arcs is then less exact, which is acceptable before the tree.
  suppress_message STA 1111

  # The SRAM views are read once a corner and OpenSTA notes the repeat.
  suppress_message STA 1140

  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {ss SS ff FF tt TT} $corner]
    foreach lib [platform_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [expr {[dict exists $extra $corner] ? [dict get $extra $corner] : {}}] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire and via RC, M8 and M9 too when a grid uses them
proc set_platform_rc {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]

  # The kit gives M8 and M9 no resistance, which stops drop analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Extract the routed wires with the kit's via resistances
# The technology LEF gives the cuts no resistance, so without them the
# extracted delays and slews come out low. The values are the kit's own
# set_layer_rc -via figures, in kilohms.
proc extract_routed {spef} {
  global platform_dir
  set file [open [file join $platform_dir setRC.tcl]]
  set text [read $file]
  close $file
  set cuts 0
  foreach {- via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
  if {$cuts == 0} { error "no via resistance found in the kit's setRC.tcl" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
}

# Cells the repair steps must not pick
proc set_platform_dont_use {vts} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  foreach vt {R L SL} {
    if {$vt ni $vts} { set_dont_use *_ASAP7_75t_$vt }
  }
}
