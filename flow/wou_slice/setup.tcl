# Ordering slice settings

set design wou_slice
set corners {ss ff}
set extra_lefs {}
set extra_libs {}
set repair_vts {R L}
# The repair on the routed slice may also pick SLVT, for the request data
# bits that reach the input buffer's head entry near the end of the cycle.
set timing_repair_vts {R L SL}
# The repair on the routed slice may add and move cells, and its touched nets
# are routed again in about 20 minutes.
set eco_reroute 1
# The repair stage skews the clock branches toward their slack, at most
# two pads deep.
set clock_skew_rounds 2

# routing layers
set min_layer M2
set max_layer M6
set clock_min_layer M4

# outline
# The height is 192 rows of 0.27 um. The rows start one row in from the
# north and south edges, because pdngen drops the vias of a rail on the die
# edge, and four sites in from the east and west edges, because it makes
# supply pins of rails that touch them. The width was first set from a
# placement at 359.856 um: (4102 um2 of cells and taps + 4035 um2 of macros)
# / 0.54 over the 51.30 um core height is 293.7 um of core, 294.192 um of die
# once rounded up to 0.432 um, so that both edges sit on the site grid and on
# the M5 tracks. The release channel then overflowed at global route, and
# its 17.28 um of extra width make 311.472 um.
set slice_height 51.84
set core_margin_x 0.216
set core_margin_y 0.27
set slice_width 311.472
# The placed slice must leave room for the clock tree, hold buffers and
# repairs, which took the first routed slice from 50.9% to 53.6%.
set utilization_band {50.0 55.0}

# macros
# The payload RAMs sit 2.496 um above the south edge, on an M4 track for
# their pins, which leaves 2.544 um above them. The y halo removes those
# short rows entirely.
set halo_x 2.16
set halo_y 2.7
set payload_y 2.496
set release_channel 34.56
set ack_channel 12.96
set bank_y 9.12

# pins
# The request and tag field is spread over the whole south edge. The top
# gives every field pin one M7 lane per slice copy, eight tracks to its east,
# and keeps a pair of M7 supply straps on every 8.64 um grid line counted
# from the core edge, so that one pair stands on the midpoint of the slice's
# M6 pins. In the slice's own x those pairs lie 0.216 um past every multiple
# of 8.64 um, because the slices stand on that grid. The pins keep out of a
# column from 0.4 um west to 0.9 um east of each pair's centre. Both ports'
# valid, ready and tag pins, and the flag and stream bits that steer them,
# sit at the east end, nearest the unit pins of the upper slices; the data
# bits take the long runs west, since they go straight into input registers.
set pin_spacing_tracks 2
set field_lanes 8
set lane_pitch 0.064
set column_pitch 8.64
set column_start 8.456
set column_width 1.3
set field_margin 0.5

# power grid
# The M6 pitch divides the slice pitch of 60.48 um, so the top's M8 straps
# land on every slice's M6 pins.
set rail_width 0.018
set strap_pitch 4.32
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 1.824
set tap_distance 25

# placement and scan
set place_density 0.60
set scan_chains 8
# The scan pins sit on the east edge: run each chain out and back, so that its
# ends lie near them and scan_out meets its functional-mode budget.
set scan_walk loops
