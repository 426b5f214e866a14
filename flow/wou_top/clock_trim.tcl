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

# delay the branch above a slice whose inputs miss setup
# The request lanes into u_slice_7 are the longest (seven stages over about
# 680 um) and missed setup by up to 18.8 ps at SS in top route 16, while
# the tags that leave slices 6 and 7 kept 40 ps. While the worst setup
# endpoint is a slice input, the buffers above that slice's clock pin that
# clock slices only take the next slower flavour, leaf first and one at a
# time. A swap stays only if it raises the worst setup slack, the paths out
# of every slice below the buffer keep 20 ps at SS, and hold at FF gets no
# worse than it was or 5 ps.
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}
# Slice clock pins below a branch buffer, or none if it also clocks top cells
proc slice_pins_below {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
    } elseif {[string match clkbuf_slice_* [$load getName]]} {
      set below [slice_pins_below $load]
      if {![llength $below]} { return {} }
      lappend pins {*}$below
    } else {
      return {}
    }
  }
  return $pins
}
set slower [dict create SL L L R]
set hold_floor [expr {min([worst_slack -corner ff -min], 5.0)}]
set skewed 0
for {set round 1} {$round <= 12} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1] 0]
  set setup [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$setup >= 0 || ![regexp {^(u_slice_\d+)/} $endpoint -> slice]} break
  set net [[[ord::get_db_block] findInst $slice] findITerm clk]
  set net [$net getNet]
  set taken 0
  while {$net ne "NULL" && !$taken} {
    set buffer [$net getFirstDriverInst]
    if {$buffer eq "NULL" || ![string match clkbuf_slice_* [$buffer getName]]} break
    set present [[$buffer getMaster] getName]
    set net [[$buffer findITerm A] getNet]
    set clocks [lmap pin [slice_pins_below $buffer] { get_pins $pin }]
    if {![llength $clocks] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $present -> base flavour]} continue
    $buffer swapMaster [[ord::get_db] findMaster $base[dict get $slower $flavour]]
    set out [worst_path_slack -path_delay max -corner ss -from $clocks]
    set after [worst_slack -corner ss -max]
    set hold [worst_slack -corner ff -min]
    if {$after > $setup && $out >= 20 && $hold >= $hold_floor} {
      puts [format "clock_trim: %s to %s for %s, setup %.1f to %.1f ps, paths out %.1f ps, hold %.1f ps" \
        [$buffer getName] [[$buffer getMaster] getName] $endpoint $setup $after $out $hold]
      incr skewed
      set taken 1
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $present]
    }
  }
  if {!$taken} break
}
puts "clock_trim: $skewed branch buffers slowed for slice inputs"
report_slice_arrivals wou_slice $latencies $trim_report "after the slice input skew ($skewed buffers slowed)"

# slow the registers that launch a hold miss straight into the next one
# In top route 11 one scan link in the hub, head_data[3] to head_data[2] of
# one skid buffer, missed hold by 2.6 ps at FF (3.9 ps in the flat unit):
# the capture register's leaf came 24 ps later than the launch register's
# once routed. The repair stage slows only the buffers ahead of a miss, and
# this link has none; four other links within 5 ps had hold buffers of RVT
# already. A launching register of LVT or SLVT that drives an endpoint
# under 5 ps of hold at FF, straight or through buffers only, goes to RVT
# (8.7 ps more on the first link), where its own pins keep 20 ps of setup at
# SS. A flavour keeps its footprint, so the wires stay.
proc register_setup_room {inst} {
  set room 1e30
  foreach pin [get_pins [$inst getName]/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $room} { set room $slack }
  }
  return $room
}
set hold_registers [dict create]
for {set round 1} {$round <= 3} {incr round} {
  # Collect the endpoints first, because a setup query between two min
  # paths frees the paths that find_timing_paths returned (signal 11).
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 5] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  set swapped 0
  foreach name $misses {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstDriverInst]
    for {set level 0} {$level < 6 && $driver ne "NULL"} {incr level} {
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
    }
    if {$driver eq "NULL" || [dict exists $hold_registers [$driver getName]]} continue
    set present [[$driver getMaster] getName]
    if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)(L|SL)$} $present -> base]} continue
    $driver swapMaster [[ord::get_db] findMaster ${base}R]
    if {[register_setup_room $driver] < 20} {
      $driver swapMaster [[ord::get_db] findMaster $present]
      continue
    }
    dict set hold_registers [$driver getName] $present
    incr swapped
  }
  puts [format "clock_trim: hold round %d, %d endpoints under 5 ps at FF, %d launching registers to RVT, hold %.1f ps" \
    $round [llength $misses] $swapped [worst_slack -corner ff -min]]
  if {$swapped == 0} break
}

# write the branch's and the hold registers' cell flavours for the final stage
# Extraction drops the router's patches from this session's database, so
# the final stage applies the flavours to the routed database instead.
set masters_file [file join $trim_dir clock_trim.masters]
set file [open $masters_file.new w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_slice_* [$inst getName]] || [dict exists $hold_registers [$inst getName]]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
file rename -force $masters_file.new $masters_file
puts "clock_trim: wrote $masters_file and $trim_report"
