Germander-WOU slice port budgets
================================

``wou_slice`` is hardened once and placed eight times, so one set of port
budgets must hold for every copy. Each budget is therefore derived from the
copy whose route at the top is longest, which is ``u_slice_7`` for every
interface but the release channel. All figures are estimates until the top is
placed, and you should derive them again from the placed top's routes.

Budgets count, as at the unit's ports, from the mean clock arrival at the
registers of the level being timed, at the slow corner (SS, 0.63 V, 100 C)
with the 5% derates. The functional budgets are in the slice's functional
constraints, and the shift budgets in its shift constraints.

Method
------

A path that crosses the slice's edge is split in three parts:

* the unit's side, which is the unit's port budget for a channel that leaves
  the unit, or nothing for a signal that starts at a register of the top;
* the top's side ``E_top``, estimated from the route to ``u_slice_7``;
* the slice's side ``E_slice``, estimated from the register structure that the
  slice is meant to have behind the port.

The core clock leaves 970 ps once the 30 ps of setup uncertainty is taken
off. What is left after the three parts is split evenly between the top and
the slice, so the slice's input or output delay is::

    budget = unit + E_top + (970 - unit - E_top - E_slice) / 2

rounded to 10 ps. The slice then has ``970 - budget`` for its own side.

Figures used
------------

The repeater figures come from OpenSTA on a chain of six repeaters with
distributed wire RC, on the kit's SS Liberty with the 5% late derate.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
M7 wire (kit's RC settings)                 12.5 ohm/um, 0.147 fF/um
M6 wire (kit's RC settings)                 11.9 ohm/um, 0.176 fF/um
Repeater                                    BUFx12f_ASAP7_75t_L, every second
                                            channel (120.96 um)
Repeated wire, per stage                    49 ps (BUFx8: 64 ps, BUFx6f: 55)
Repeated wire, per um                       0.41 ps
Port buffer, BUFx4 into 12 fF               55 ps
Register clock to QN (DFFHQNx1, LVT)        63 ps
Slice against top register arrival          20 ps
Slice pitch, slice height                   60.48 um, 51.84 um
==========================================  ==================================

Repeaters stand only in the channels between slices and in the south strip,
about every second channel, so a stage spans about two slice pitches. A
repeater in every channel is slower per um (0.50 ps with BUFx12f), because
the repeater's own delay dominates at this length. The turn in the south
strip runs on M4 and M6, and is counted at 0.50 ps per um, because M4 has
more resistance per um than M7.

Routes to the farthest copy
---------------------------

Every request and tag wire turns from its unit pin to its own M7 lane in the
south strip (51.84 um tall, turn about 26 um above the unit's edge), then
runs straight north on that lane. The unit's field ends about 250 um east of
the unit's west edge, and the slice's field spans its whole south edge, data
bits west and control pins east.

=============================  =========  ==================================
Interface                      Length     Route
=============================  =========  ==================================
request data bit               715 um     240 um of turn in the strip (a
                                          port 15 pin to the west end of
                                          ``u_slice_7``'s field), 475 um
                                          north on M7
request control, ready, tag    545 um     70 um of turn, 475 um north
release                        15 um      slice's west edge to its buffers in
                                          the west strip
acknowledgment, configuration  475 um     hub registers to the spine (45 um),
                                          up the spine to ``u_slice_7``'s
                                          east pins (430 um)
reset                          395 um     reset register at the notch corner,
                                          up the spine, two tree levels
scan                           515 um     south-edge pins to the spine, up
                                          the spine
=============================  =========  ==================================

``u_slice_0``'s control pins are the farthest east of its unit pins (about
280 um of turn), but its lane is short, so its routes stay shorter.

Functional budgets
------------------

E_top adds the route, the port buffer or the top's register, and the 20 ps
arrival allowance. For the request and tag rows it is the delay that the
placed trial of the strip and lanes gave at SS from the unit pin to
``u_slice_7``'s pin (309 ps for the data bit at the west end of its field,
about 250 ps for a control pin), plus 30 ps for the turn on M4 and M6,
which placement estimates count as M7. The other rows use 0.41 ps/um of
repeated M7. The reset and ``scan_en`` also pass two levels of their fanout
trees at the top (50 ps). E_slice is 100 ps for an output straight from a
register (63 ps to QN and an output stage), 125 ps where a 3:1 beat mux
follows the registers, and 140 ps for a request data bit: the port driver,
the input buffer, the entry select and the scan flop's 30 ps of setup, as
the placed slice gave them.

===================  ====  =====  =====  =======  =====  ======  ==========
Port                 Dir   Unit   E_top  E_slice  Slack  Budget  Slice side
===================  ====  =====  =====  =======  =====  ======  ==========
``req_data``, data   in    450    360    140      20     820     150
bits 0 to 121
``req_valid``,       in    450    300    150      70     790     180
``req_data`` bits
122 to 127
``req_ready``        out   450    300    100      120    755     215
``tag_*``            out   500    300    100      70     830     140
``rel_ready``        in    400    81     330      159    560     410
``rel_valid``,       out   400    81     125      364    660     310
``rel_data``
``ack_*``            in    0      263    80       627    580     390
``cfg_*``            in    0      263    80       627    580     390
``rst_n``            in    0      281    80       609    590     380
``scan_in``          in    300    272    100      298    720     250
``scan_out``         out   100    551    100      219    720     250
``scan_en``          in    300    322    250      98     670     300
===================  ====  =====  =====  =======  =====  ======  ==========

All figures are in ps. The acknowledgment, configuration, reset and scan
rows keep the figures of the first floorplan, whose column stood 34.56 um
lower. The taller strip adds about 14 ps to their E_top, which their slack
covers.

The sign-off configuration holds ``req_data`` at the control bits' 790 ps,
which the data bits' 820 ps in the functional constraints exceeds.

``req_ready`` was derived again from the routed levels. With 810 ps the
slice kept 9.8 ps after its repair stage (slice route 5), between the
``req_valid`` input and this output of the same register, while the top
kept 120.7 ps at ``u_slice_5`` (top sign-off run 4). Moving the budget to
755 ps leaves each side about 65 ps and lets the slice delay the clock of
the ready and position registers.

Each E_slice assumes the following structure behind the port:

* ``req_data`` bits 0 to 121 go straight into the input buffer's two entries
  at their pins, the head entry through its select (140 ps).
* ``req_valid`` and the flag and stream bits reach the input buffer's
  ``req_ready`` register and beat position (150 ps).
* ``rel_ready`` reaches only the final select of the release output
  registers, 128 bits wide and beside the west pins (330 ps).
* ``scan_en`` reaches every SE pin and clock gate of the slice (250 ps).
* ``scan_in`` and ``scan_out`` meet the chain ends, which the stitch keeps near
  their pins where it can (100 ps).

The unit's functional budgets for the scan ports (300 ps in, 100 ps out)
are the project's own. Scan ports carry nothing in functional mode, but a
port without a delay leaves its paths unconstrained. The ``scan_out`` row's
E_top is the route from ``u_slice_7`` down the column to the south pins, as
the routed top of top route 3 gave it (551 ps), so the unit keeps 100 ps
there.

``scan_en`` is held at 0 in functional mode. In shift mode it is left free,
so sign-off times its paths to every SE pin and clock gate against the
budget below, and they get ten cycles.

Hold margin
-----------

The unit's minimum delays are 0 ps. Inside the unit, the clock reaches the
top's registers and the near slices before the far slices, so a short path
from the top into a slice, or out of a slice into the top, can see a clock
difference of up to the flat skew. The release outputs and the
acknowledgment, configuration and reset ports therefore take a minimum delay
of -40 ps in functional mode: the slice repairs hold at its own registers as
if data moved 40 ps before its clock. The margin costs hold buffers at those
ports but no setup, because their budgets leave the slice 250 ps or more.

``rel_ready`` takes -20 ps. It comes from the unit's pin through one west
strip buffer and no top register, and its 560 ps budget feeds the select of
every release beat register, so its setup cannot pay for 40 ps of hold
buffers. With -40 ps the routed slice of slice route 5 missed hold by
5.6 ps at FF into ``rel_data[14]``, while the top's hold check at the
slices' ``rel_ready`` pins kept at least 37.2 ps over the slice's timing
model (``u_slice_4``, top sign-off run 4). The top therefore delivers
``rel_ready`` about 3 ps after the mean clock arrival at the worst copy, and
-20 ps leaves it more than 20 ps.

The request data bits take a minimum delay of +35 ps instead. A request data
bit reaches two input buffer entries whose clocks differ, and the 180 ps
between the budget and the cycle must hold the port driver, the input
buffer, the select, setup, uncertainty and the derates at both corners. The
routed slice of slice route 4 showed that no data-path delay fits: the
second entry of ``req_data[33]`` missed hold by 20.8 ps at FF with 37.6 ps
of setup at SS, and a hold buffer costs about 2.3 times its FF delay at SS.
The top's routes pass the port buffer and at least one lane repeater, so
the top supplies the minimum delay. The figure was 25 ps until slice route
5, whose second entries then missed hold by up to 3.3 ps at FF in shift
mode, while the top's hold check at the slices' request pins kept at least
14.7 ps over the slice's timing model (``u_slice_0/req_data[70]``, top
sign-off run 4). With 35 ps the top keeps about 8 ps. ``req_valid`` takes
70 ps, because the top kept at least 108.4 ps over the model on it
(``u_slice_0``, top sign-off run 4), and the ready and position registers
that it feeds need the hold to take a later clock. The slice's timing
model asks for the minimum delay as a hold time at its pins, and the top's
hold check and its repair on the short lanes of the lower slices hold the
top to it.

The tag and ready outputs keep a minimum delay of 0 ps.

The scan chain ends keep 0 ps in shift mode. The flow repairs hold with the
functional constraints only, where the scan paths are held still, so it
cannot repair a shift-mode margin; the slice's third sign-off run failed
shift hold at FF by 43 ps on ``scan_in[7]`` with one.

Shift budgets
-------------

Scan shift runs at 100 MHz. The unit gives every port 2000 ps in and out,
which leaves a tester a fifth of the period for its own skew. The slice gives
every port the unit's 2000 ps plus the largest functional E_top (322 ps, for
``scan_en``), rounded up to 2400 ps. That leaves the slice 7570 ps, so no
shift path inside it is near its limit.

Checking the budgets
--------------------

Once the top is placed, measure each route's delay at the slow corner from
the top's register or port to ``u_slice_7``'s pin, and replace the E_top
column with it. A budget must be raised where the measured E_top exceeds the
estimate by more than half the slack in its row.
