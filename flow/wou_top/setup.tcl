# Unit top settings

set design wou_top
set corners {ss ff}
set slice_dir [file join [file dirname $::env(BUILD_DIR)] wou_slice]
set extra_lefs [list [file join $slice_dir wou_slice.lef]]
set extra_libs [dict create ss [list [file join $slice_dir wou_slice_ss.lib]] ff [list [file join $slice_dir wou_slice_ff.lib]]]
set repair_vts {R L}
# Timing repair after the clock tree may also pick SLVT. The hub's
# arbitration paths missed by up to 58 ps once routed with LVT and RVT only.
set timing_repair_vts {R L SL}
# The repair on the routed top only swaps flavours. Routing 777 nets again
# on a routed top had done a tenth of the router's first pass after 16
# minutes (4 threads), because the router visits the whole unit.
set eco_reroute 0
set clock_skew_rounds 0

# routing layers
set min_layer M2
set max_layer M7
set clock_min_layer M4

# outline
# Every slice origin and every edge of the column lies on an 8.64 um grid,
# the least common multiple of the row, site, M4 to M9 track and strap
# pitches. The slice width comes from its abstract.
set grid 8.64
set slice_pitch 60.48
set slice_count 8
# The south strip takes every bus's turn from port order to lane order. Its
# middle is crossed by about 1,140 of the 2,288 wires, which at 70% of the
# M4 and M6 tracks (less the M6 straps) needs about 48 um.
set south_strip 51.84
set west_strip 8.64
set north_margin 8.64
set spine 25.92
set hub_width 95.04
set hub_height 112.32

# pins
# The request and tag pins stand two M5 tracks apart, so that the field ends
# about 220 um from the column's west edge and the longest bus (a port 15
# data bit to the west end of u_slice_7's field) turns by about 215 um.
set pin_spacing_tracks 3
set field_spacing_tracks 2

# power grid
# Offsets count from the core edge. The slices' M6 pins start 0.216 um inside
# the slice, as the core does inside the die, so each slice's pin centre line
# lies at 19 x 8.64 um and every M7 pair on the 8.64 um grid is centred on a
# line that is the same in all eight slices. The drop analysis loads each slice
# at the midpoints of its pins, so one pair sits on that line.
set rail_width 0.018
set strap_pitch 4.32
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 1.824
set m7_width 0.288
set m7_spacing 0.096
set m7_pitch 8.64
set m7_half_pair [expr {($m7_width + $m7_spacing) / 2}]
set m8_width 1.16
set m8_spacing 1.0
set m8_offset [expr {$m6_offset + ($m6_width + $m6_spacing) / 2 - ($m8_width + $m8_spacing) / 2}]
set m9_pitch 17.28
set m9_width 1.6
set m9_spacing 0.8
set m9_offset [expr {$grid - ($m9_width + $m9_spacing) / 2}]

# M7 pairs over the slices, from the second to the thirty-sixth grid line
set m7_column_offset [expr {2 * $grid - $m7_half_pair}]
set m7_column_pairs 35

# M7 pairs in the west strip and under every other M9 pair east of the column
set m7_west_offset [expr {$grid / 2 - $m7_half_pair}]
set m7_east_offset [expr {39 * $grid - $m7_half_pair}]
set m7_east_pitch [expr {2 * $m9_pitch}]
set tap_distance 25
set slice_halo 0.54

# placement and scan
set place_density 0.55
# A bus repeater stands about every second channel.
set max_wire_length [expr {2 * $slice_pitch}]
set lane_repeater BUFx12f_ASAP7_75t_L
set scan_chains 4
