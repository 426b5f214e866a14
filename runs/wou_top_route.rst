Unit top routing, first attempt
===============================

``make global-route-wou_top`` on the balanced-spine clock tree (commit
``bfedfe7``, slice views of the slice's second tree). The global router ran
its 20 extra iterations in 80 minutes and ended in overflow, so the run was
stopped before repair and detailed routing. The top has no GDS yet.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1629122        963605           59.15%            20 /  0 / 200035
   M3             2030917       1218926           60.02%             0 / 19 / 258236
   M4             1546533        657175           42.49%            22 /  0 / 78278
   M5             1488282        478147           32.13%             0 /  9 / 33404
   M6              930619        304390           32.71%            14 /  0 / 34332
   M7             1046134         98214            9.39%             0 /  6 / 1335
   Total          8671607       3720457           42.90%            56 / 34 / 605620

A shorter run with two extra iterations, on a copy of the same database,
ended at 399,335 and wrote its congestion report, so the extra iterations
made it worse. Its overflowing gcells lie in the slice column between
x = 120 and 320 um, at every slice's height, and hardly any in the south
strip, the hub or the spine. M7, the only layer that crosses the slices,
is 9% used.

The first diagnosis was the pin plan. Every slice is the same abstract
placed R0, so the eight request and tag pin fields (286 pins in 30 um, at
x = 140.5 to 170.5 um of each slice) lie one above the other, and if the
router took every bus straight up to its field, seven buses of 286 wires
would cross ``u_slice_0`` in the same 30 um, against about 320 usable M7
tracks in that width.

Trials at global route
----------------------

Each trial below placed the top again on a copy of the flow (no clock
tree) and ran two extra iterations of global routing, against the same run
on the committed placement 4.

=================================================  ==========  =======  ========
Placement                                          Overflow    M3 use   M7 use
=================================================  ==========  =======  ========
placement 4, as committed                          548,970     51.2%    2.9%
request and tag pins 18 tracks apart (245 um)      468,818     48.8%    5.1%
repeaters every third channel (181.44 um)          534,203     48.9%    3.5%
=================================================  ==========  =======  ========

Spreading the field gains 15% and leaves the overflow where it was: on M3,
while M7, the only layer that crosses a slice, stays almost unused. Fewer
repeaters inside the column gain 3%. That trial used the routed slice's
views, and its placed setup slack was -7.1 ps against -65.4 ps on
placement 4, which used the clock tree stage's views, so the two timing
figures do not compare.

A single net was then routed alone on the clock tree database (every other
net disconnected). It joins a repeater in the channel above ``u_slice_2``
(x = 247 um) to one in the south strip (x = 328 um). The router ran it along
the channel on M2 to the column's east edge (x = 320.3 um), down M3 in the
gap between the slices and the spine, and along the strip, instead of down
M7 over the slices. Both routes have the same length, so this alone does
not tell whether M7 over a slice is merely dearer or has no capacity.

The congestion report of the placement 4 trial shows where the overflow
lies. Of its
50,623 units of overflow, 42,658 lie on gcells inside the slices' outlines
(29,873 vertical, 12,785 horizontal), on layers that the abstract blocks,
7,937 in the channels, 25 in the corridor east of the slices and 3 in the
strip and the hub.

A second net routed alone settles it. It joins two repeaters 56 um apart
straight across ``u_slice_3`` (x = 173 and 169 um). The default router put
it on M3 across the slice, on gcells with no capacity (91 units of
overflow), with M7 free above. With ``global_route -use_cugr`` the same net
climbs to M7 at both ends and crosses the slice on M7 with no overflow:

.. code-block:: text

   M7 173.28 195.51 173.85 251.94

So the default router's layer assignment does not lift a wire over a
hardened block to the one layer left free above it, and CUGR does.

Global routing with CUGR
------------------------

``global_route -use_cugr`` (no extra options, a quarter of each layer
reserved) on the same databases. CUGR reports its overflow in its own
units (wire overflow summed over gcell edges), so these figures compare
only with each other. Each run took under two minutes after pin access.

===================================================  ==============  ==============  ===================
Database                                             Wire overflow   Nets over       Worst gcell
===================================================  ==============  ==============  ===================
placement 4, as committed                            221,305         16,802          M4, x 140, y 71 um
clock tree 2 (hold buffers, balanced spine)          190,235         14,562          M4, x 140, y 71 um
request and tag pins 18 tracks apart, placed         125,041         17,413          M4, x 257, y 132 um
===================================================  ==============  ==============  ===================

With the crossings on M7, the worst gcells move to M4 in the channels below
the slices (y = 71 um is the channel under ``u_slice_1``, at its 30 um pin
field). That is where each bus turns from its M7 lane to its pins, as the
plan's request route section estimates (286 horizontal tracks in an 8.64 um
channel). Spreading the field takes 43% off, and the rest lies in the same
channels. Whether the repeaters that placement legalizes there add turns of
their own was not checked.

The next rebuild therefore uses CUGR for the top's global routing, a wide
request and tag field on the slice, and repeaters for each bus on its own
M7 lane, with the south strip, not the channels, taking the turn from the
port order of the unit's pins to the slice's field order.

Not run: repair at global route, detailed routing, extraction, GDS and the
sign-off command on the routed top.

Bus lanes
---------

The guides of the CUGR run on placement 4 showed what fills the channels.
The repeaters that ``repair_design`` puts on a bus follow the Steiner route
from the unit pin to the slice pin, a diagonal, so every channel that a bus
crosses takes part of its sideways move, and each channel carries a share of
every bus that passes it. The flow now moves those repeaters onto a fixed
path for each wire (``flow/wou_top/lanes.tcl``, run in the placement
stage): straight north on M7 from the unit pin, and across to the pin field
only in the channel below its slice, or in the south strip for
``u_slice_0``. The unit pins and the slice fields are both in port and bit
order, so the wires of one bus do not cross in the turn.

Each trial below ran CUGR on placement 4 with the repeaters moved (14,692
of them, on all 2,288 request, ready and tag ports).

=================================================================  ==============  ==========
Trial                                                              Wire overflow   Nets over
=================================================================  ==============  ==========
placement 4, as committed                                          221,305         16,802
repeaters on lanes                                                 56,965          10,168
same, 15% reserved on M4 to M6 and 5% on M7                        31,441          5,946
same, passing repeaters kept out of the turn spans                 27,124          5,588
same, M2 not reserved                                              40,328          6,281
same as the fourth, nothing reserved on M4 to M7                   17,229          3,815
=================================================================  ==============  ==========

In the second trial 96 nets of ``u_slice_2``'s bus, whose lanes cross the
span in which ``u_slice_1``'s bus turns in the channel above ``u_slice_0``,
left the column: up the gap east of the slices and back along the channel.
Their repeaters in that channel needed a via stack through the turning
wires. The lane script now puts a passing bus's repeater in another channel
when its lane lies inside the span of the turn there.

What is left is the turn itself. In the channel above ``u_slice_0``, the
286 wires of ``u_slice_1``'s bus cross x = 100 um on M4 and M6 (184 and 82
guides), against 16 gcells of 11.9 M4 and 8.9 M6 tracks. CUGR routes no
long wire on M2. A turn of one bus needs about 286 horizontal tracks in an
8.64 um channel whatever the lanes, because its lanes lie beside the field
and not over it, so the channels have no room to reserve.

Lanes from placement on
-----------------------

The lane script then ran in the placement stage of a trial build, on the
slice views of ``bfedfe7`` (the routed slice of the first slice sign-off
run), and the build went on through the clock tree and global routing.

.. code-block:: text

   lanes: moved 15375 repeaters onto the request and tag lanes, 0 ports without a plain chain
   lanes: u_slice_1 turns from 53.7 to 179.1 um
   lanes: u_slice_7 turns from 149.1 to 365.6 um

=====================================  =================  ==================
Stage of the trial                     Setup WNS at SS    Hold WNS at FF
=====================================  =================  ==================
placement                              -80.9 ps           5.7 ps
clock tree, after repair               -87.8 ps           -17.8 ps
global route, before repair            -1,285.2 ps        -5.7 ps
global route, after repair             -21.1 ps           -17.3 ps
=====================================  =================  ==================

After the clock tree, CUGR left 13,459 wire overflow. Its routes detour some
of the turning wires around the column: the worst path before repair runs
from ``req_data[371]`` to ``u_slice_1`` through a net of 132.5 fF with
850 ps of wire delay. The resizer then stopped on a net that it could not
rebuild from the routes:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51798_/Y' and net
   'u_ack_hub.g_input\[5\].u_skid.refill\[21\]' at grid (397005, 62415): found route to 1 pins, expected 2

The global-route stage therefore repairs on placement estimates, with the
wires estimated on M7 and the clock on M5 as in the clock tree stage
(without them the kit's average layer put the trial at -329 ps). A second
CUGR run in the same session counted the first run's wires against the
capacity (91,667 wire overflow against 17,229 on the same placement), so
the detailed routing stage routes globally again in a session of its own.
The hold miss after repair is on the ``rel_ready`` inputs: they also limit
the slice's setup, so hold repair leaves them.

The trial's detailed routing reached 15,000 violations at 40% of its first
pass after 18 minutes (7 threads) and was stopped, so that the build of the
committed flow on the new slice views could have the machine.

Full run to GDS
---------------

``make final-wou_top`` on commit ``5f0c296``, on the views of the slice's
third route (``6828f67``). Placement, clock tree and global routing ran at
8 threads and detailed routing at 15. The detailed router was first given
20 and then 10 passes, and each time stopped in its first pass to leave
time for extraction and sign-off; the committed flow stops it after pass 3
(``-droute_end_iter 3``, four passes counting pass 0).

==============================  =================  ==================  ==========
Stage                           Setup WNS at SS    Hold WNS at FF      Cells
==============================  =================  ==================  ==========
placement (lanes)               -86.5 ps           5.7 ps              45,638
clock tree, after repair        -87.7 ps           -14.2 ps            44,179
global route, after repair      -26.1 ps           -16.0 ps            44,207
==============================  =================  ==================  ==========

CUGR left 13,991 wire overflow (3,688 nets) in the global-route stage and
13,125 (3,404 nets) when the routing stage routed again. The detailed
router cleared most of it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16975.
   [INFO DRT-0199]   Number of violations = 2236.
   [INFO DRT-0199]   Number of violations = 1148.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0267] cpu time = 14:59:26, elapsed time = 01:09:28, memory = 22257.39 (MB), peak = 27322.39 (MB)

The 114 left are 81 metal spacing, 26 shorts, 5 end-of-line keep-outs and 2
cut spacings, 75 of them on M5, 19 on M4 and 18 on M6, spread over the
channels and the strip. The count was still falling by a factor of ten a
pass, so more passes are the next step, and the turn's overflow is what
makes the first passes long.


Route 3: south strip, lanes and the new grid, on early slice views
------------------------------------------------------------------

The top was rebuilt from synthesis by ``make route-wou_top VIEW_STAGE=cts``
(placement at 4 threads, the later stages at 6) with the flow of
``9fb702b``: the 51.84 um south strip, one M7 lane per bus wire with its
repeater chain rebuilt along it, the M7 supply pairs of the drop record,
and the clock branch of few BUFx16f stages. The slice views came from the
clock tree stage of the slice's fourth route (published latency 240.9 ps at
SS), so the top's balance rests on an early latency; the routed slice's
sign-off figure is 258.5 ps.

==================================  =============  ================
Figure                              Route 2        Route 3
==================================  =============  ================
placed setup WNS at SS              -86.5 ps       -3.3 ps
clock tree setup WNS, hold at FF    -87.7, -14.2   +10.3, +8.8
hold buffers at the clock tree      1,197          1,759
slice clk pin arrival at SS         342 ps         288 ps, spread
                                                   0.2 ps (estimate)
CUGR wire overflow                  13,125         13
global-route setup before repair    not recorded   -134.0 ps
global-route setup after repair     -26.1 ps       +10.3 ps
cells after global route            45,638 placed  39,548
first detailed routing pass         16,975         6,458 violations
                                    violations
==================================  =============  ================

Before repair, the worst paths on CUGR's routes were the hub's skid
buffers (59 of the 100 worst), a few scan outputs and two request wires to
``u_slice_1`` and ``u_slice_2`` (-113.5 ps), which CUGR detoured around the
13 units of overflow. Repair works on placement estimates (the flow's
reason is in the stage script), on which every path meets.

The first detailed routing pass took 91 minutes at 6 threads and left
6,458 violations, spread over M2 and M4 end-of-line keep-outs (858 and
944), M3 and M4 spacing, and shorts on M6 (451) and M4 (266). The second
pass, another 90 minutes, left 14, and the later passes took 25 seconds
each: 14, 4 and then 0. The stage took 3 hours 33 minutes in all.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6458.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

The clock trim stage then extracted the routed top and read the arrival at
every slice ``clk`` pin, with 25 ps of the port driver included.

===========  ==================  ==================
Pin spread   Before the trim     After (4 swaps)
===========  ==================  ==================
SS           16.3 ps (285-302)   3.4 ps (310-314)
FF           15.9 ps             8.1 ps
TT           16.1 ps             3.7 ps
===========  ==================  ==================

The routed branch is 16 ps longer at its far pins than the placement
estimate, and the trim matched the pins by slowing the early ones, so the
branch ends about 40 ps over its 270 ps share.

The final stage's own timing on the extracted top, with the slice's early
views, is -101.4 ps at SS (TNS -9,025 ps) and -3.8 ps of hold at FF, with
39,548 cells. The worst path is a port 14 data bit to the west end of
``u_slice_7``'s field, 507 ps from the unit pin to the slice pin against
309 ps on placement estimates. Most of the difference is one 43.6 fF
segment of the turn in the strip (131.7 ps of wire, 395 ps of slew), which
is longer or on a slower layer than the lanes. The other misses are the
hub's arbitration and skid registers (73 endpoints), scan outputs of
``u_slice_7`` (11) and ten more data bits of ``u_slice_7``.

A run of the sign-off command with ``--only routing,lvs,ir`` on this top
passed LVS and ir (0.73% and 0.83%) but found tens of thousands of
markers in its routing check (Min_Area 19,986 on M2, 5,812 on M3, 6,181 on
M4 and 4,688 on M5; corner spacing 2,077 on M4 and 1,288 on M3), where the
router had ended with 0. The clock trim stage had extracted parasitics and
then written its database, and extraction drops the router's patches; the
final stage opened that database. The trim now writes only the branch
buffers' flavours, and the final stage applies them to the routed
database (4 buffers). The rebuilt final stage gave the same timing, and
``--only routing`` on it then passed every rule item (its only failure was
the stale pending row, now removed).


Route 4: margin at global route, repair stage, final slice views
----------------------------------------------------------------

The top was rebuilt from its floorplan by ``make route-wou_top`` at 8
threads with the flow of ``ac4c6bc`` on the final views of slice route 4,
and finished with ``make final-wou_top`` (repair stage, clock trim and final
stage) on the views of slice route 5. The slice views differ between the
two in their timing only; the abstract is the same. Global route now
repairs setup with a 40 ps margin and may use SLVT, because the M7 wire
estimate had hidden 68 ps on the hub's short wires in route 3, and the
functional budget of ``scan_out`` is 100 ps.

=============================================  ========  ========  ============  ========
Stage                                          WNS (ps)  TNS (ps)  Hold FF (ps)  Cells
=============================================  ========  ========  ============  ========
placement                                      -2.0      -3        +8.9          37,455
clock tree                                     +7.0      0         +7.8
global route (repaired, M7 estimate)           +41.5     0         +7.8          39,278
routed, extracted (before repair)              -57.3     -2,136    +1.5
repair stage (677 cells to a faster flavour)   -18.9     -62       +1.5          39,278
final, after the clock trim                    -18.9     -62       +1.5          39,278
=============================================  ========  ========  ============  ========

CUGR left 4 units of wire overflow. Detailed routing went from 6,627
violations after the first pass to 528, 367, 64 and then 16, and the last
one cleared in the 38th pass, 2 h 54 min at 8 threads (3 h 2 min for the
stage), most of it in the first two passes. The repair stage found no hold miss at
FF, the slice pins of the lower slices included, so the 25 ps minimum delay
that the slice now takes on its request inputs is met by the routes as
built.

The trim swapped 2 branch buffers and took the slice clock pins from a
spread of 9.3 ps to 5.0 ps at SS (275.9 to 280.9 ps), 4.8 ps at FF and
1.1 ps at TT. The top's own registers arrive 11.4 ps after the median slice
pin at SS.

The seven endpoints left are low data bits of ``u_slice_7`` (``req_data[22]``
-18.9 ps, ``req_data[1]`` -14.4 ps, five more down to -0.5 ps), the longest
turns of the strip. The hub and the scan outputs, which missed by up to
58 and 97 ps in route 3, now meet. SLVT is 1.5% of the top's cells. The
sign-off run on this top is the fourth in the top sign-off record.

Top route 5: slew repaired on M2 estimates
------------------------------------------

Top sign-off run 4 failed the slew limit at 429 pins at SS, worst 425 ps.
Two kinds of net made them. The hub's registers drive up to 17 gates over
short M2 and M3 wires, and the extracted slew of such a net (425 ps at
``_44360_/B2``) matched an M2 estimate (419 ps) rather than the M7 one that
the repair at global route used (308 ps). The scan enable nets of about 100
registers each reached 419 ps, while even the M2 estimate gave 234 ps,
because their routes ran at about twice the Steiner length. Global route
now repairs slew and capacitance on M2 estimates with 20% margins,
``scan_en`` free and fanout held to 32, with the lanes' nets kept as they
are, and then repairs setup and hold on M7 estimates as before.

The top was routed again from the clock tree database of top route 4
(``make`` at 8 threads, flow ``68d807c``, slice views of slice route 5),
and its repair stage, clock trim and final stage ran on the views of the
slice's repair stage 7 (``ed4af0c``).

=============================================  ========  ========  ============  ========
Stage                                          WNS (ps)  TNS (ps)  Hold FF (ps)  Cells
=============================================  ========  ========  ============  ========
global route (repaired)                        +43.0     0         +5.1          40,051
routed, extracted (before repair)              -77.2     -2,097    +1.6
repair stage (716 cells to a faster flavour)   -57.8               +1.6          40,051
final, after the clock trim                    -50.8     -172      +1.7          40,051
=============================================  ========  ========  ============  ========

The slew repair took 141 slew and 105 fanout violations with 422 buffers.
CUGR left 3 units of wire overflow, and detailed routing went from 6,186
violations after the first pass to 0 after the fourth optimization pass,
2 h 46 min at 8 threads. Extracted, 4 pins are over the slew limit instead
of 429, all inputs of lane repeaters (689, 542, 355 and 321 ps).

Setup got worse, for two reasons that the M7 estimate hid at global route:

* The repair rebuilt the reset's long nets up the spine with RVT wire
  buffers, so ``rst_n`` reaches ``u_slice_7`` 75.4 ps late and ``u_slice_5``
  and ``u_slice_6`` 33.4 and 63.4 ps late. Route 4 met there.
* Three lane segments were detoured by the router. The segment of
  ``req_data[711]`` to ``u_slice_2`` loads its repeater with 58.6 fF and
  arrives with 681 ps of slew and 227 ps of wire delay::

     1   58.6   19.2   39.9 1114.7 v lane_req_data_711__1/Y (BUFx12f_ASAP7_75t_L)
                681.1  226.6 1341.3 v lane_req_data_711__2/A (BUFx12f_ASAP7_75t_L)

  Route 4 had such detours too, on the 12 slice request pins that arrived
  with more than 320 ps of slew (598 ps worst, at ``u_slice_1``), which the
  sign-off command does not judge because the slice's timing model sets no
  slew limit on its pins.

The next change follows from both: the slew repair on M2 estimates should
keep to the hub's short nets and leave the spine's long nets to the M7
repair, and the lanes whose segments were detoured need a route guide or a
repeater at the drop. Neither was made in this session. The sign-off run on
this top is the fifth in the top sign-off record.

Top route 6: lane segments held to their lanes
----------------------------------------------

Twenty-five lane segments of top route 5 were routed 130 to 307 um longer
than the distance between their pins. Their global routes went round the
slice column: ``req_data[669]``'s segment from its repeater in the channel
under ``u_slice_1`` to ``u_slice_2``'s pin ran east along the channel on
M4 to the spine, north on M3, and back west along the next channel::

   lane_req_data_669__net_2
   171570 165300 325470 165870 M4
   324900 108300 325470 165870 M3
   172710 108300 325470 108870 M4

The M7 tracks over the column beside these segments were not full once
routed: at mid-height of ``u_slice_0`` no 0.57 um column of the global
routing grid held more than 7 routed M7 wires of its 8 tracks, and at
``req_data[669]``'s column five tracks stood free. CUGR's first pattern
routing overflowed 8,690 nets and its maze stage sent the last 264 round
the column. The route stage now writes CUGR's guides, replaces the guide
of every lane segment that leaves its pins' box by more than 20 um with
the planned one (a jog on M6 in the lower pin's row, the upper pin's column
on M7, and via stacks at both pins), and reads the guides back before
detailed routing. On the guides of top route 5 this found exactly the 25
detoured segments.

The top was routed again from the global route database of top route 5
(``5d5839b``, 8 threads, 3 h 4 min for the stage, which shared the
machine with the slice's repair runs), and its repair stage, clock trim
and final stage ran on the views of slice repair stage 11.

===========================================  =============  ===========
Figure                                       Route 5        Route 6
===========================================  =============  ===========
lane segments over 30 um longer than their   25 (up to      0 (30.0)
pins' distance (longest extra, um)           306.5)
detailed routing, violations after pass 0    6,186          5,919
detailed routing, final violations           0              0
extracted, before the repair stage (SS)      -77.2          -61.3
                                             (-2,097)       (-2,004)
cells swapped to a faster flavour            716            695
final, after the clock trim (SS, TNS)        -50.8 (-172)   -24.8 (-57)
hold at FF                                   +1.7           +2.2
pins over the slew limit (final stage, SS)   3              0
slice clock pins after the trim (SS)         5.0 ps         5.0 ps
                                             spread         spread
===========================================  =============  ===========

The five endpoints left are low data bits of ``u_slice_7``, the longest
turns of the strip (``req_data[15]`` -24.8 ps, ``req_data[22]`` -23.0 ps,
then -6.1 ps and less). The first segment of ``req_data[1807]``, from its
port buffer across the turn, arrives with 157 ps of slew and 51.8 ps of
wire delay, so a repeater more on the longest turns is the next change.

Shorter turns: three trials on top route 6
------------------------------------------

Top route 6 left 87 request lanes within 30 ps of their setup limit at SS.
Their turns in the south strip were routed on M4 and M3, at 20 and 36
ohm/um against 12.5 on M7, and the first segment of ``req_data[1807]``
took 101 um of M4 and 33 um of M3::

   lane_req_data_1807__0 (220.9, 2.4) -> lane_req_data_1807__1 (120.3, 12.7)
   M4 101.3 um, M3 32.8 um: 51.8 ps of wire, 157 ps of slew at SS

Three ways to shorten those wires were tried on route 6's databases, and
none was kept.

* One more repeater halfway along each top net with at least 25 ps of wire
  on a path under 30 ps (256 repeaters). With the kit's average wire RC on
  both sides, ``u_slice_7/req_data[15]`` went from -90.0 to -81.8 ps and
  ``req_data[22]`` from -75.5 to -71.7 ps, while ``req_data[30]`` and
  ``req_data[3]`` lost 1 ps. The estimate counts M4 at the kit's average,
  so it can only rank the change, and the gain was too small to route.
* A repeater every slice pitch on each turn longer than that, and one at
  its corner (placement only). The lanes took 10,859 repeaters instead of
  7,830, and with M4's RC on every wire the lane endpoints of ``u_slice_7``
  lost 14 to 20 ps (``req_data[15]`` +65.6 to +51.4 ps on that estimate).
* The 233 top nets with at least 15 ps of wire on paths under 30 ps were
  given guides of M5 to M7 over the box between their pins, their wires
  were dropped, and the repair stage's database was routed again in detail.
  The router rerouted the whole unit (1,196,991 um of wire against route
  6's 1,197,373), and the boxes crowded M6: 20,366 violations after the
  first pass (5,836 of them M6 shorts), then 2,368, 2,085, 1,797, 1,655,
  1,595 and 1,491, each later pass about 5 minutes. The run was stopped
  after 2 h 57 min.

The last trial gave the change that is kept. Since a detailed route of the
unit costs the same from the global route as from a routed database, the
route stage now guides the turns itself. The request lanes whose path from
port to slice pin is over 500 um held 85 of the 87 lanes within 30 ps in
route 6. Each of their turn segments longer than 40 um, with both pins in
the strip, gets a guide with its run on M6 in one row and M5 at the pins'
columns. The row is the one between the pins (six rows either side at
most) whose M6 gcells along the turn hold the fewest CUGR guides, skipping
the 25 of 91 strip rows that carry M6 straps. On route 6's CUGR guides
this guided 279 of the 315 segments.

Flat timing of route 6 also missed by 34.3 ps in functional mode from
``scan_in[56]`` to ``u_slice_7``'s first scan flop, against the
specification's 300 ps input budget. A budget of 150 ps there failed the
sign-off command's constraint check (``sdc``, input delay at least 0.3 ns),
so the budget stays and the wires change instead. Repair spaces the scan
inputs' buffers about 100 um apart, and CUGR ran those wires on M3 up the
spine (``scan_in[56]``'s last wire: 105.6 um of M3, 58.3 ps). Each scan
input wire longer than 40 um on the way to ``u_slice_5``, ``u_slice_6`` or
``u_slice_7`` now gets a jog on M6 in its lower pin's row and its upper
pin's column on M7 (115 wires on route 6's guides).

Top route 7 was started with these guides (``741b97e``) from the global
route database of top route 5, on the views of slice repair stage 11, as
route 6 was, at 8 threads. Its detailed routing converges more slowly than
route 6's, and it had not ended when this record was written, 3 h 4 min
after its start. Violations after each pass:

=====  ======  ===============================================
Route  Pass 0  Passes 1 to 16
=====  ======  ===============================================
6      5,919   566, 352, 51, 17, 16, 16, 7, 7, 7, 7, 4, 4, 4,
               4, 1, 0
7      6,707   747, 467, 144, 129, 123, 114, 107, 107, 105,
               101, 100, 96, 90 (pass 13)
=====  ======  ===============================================

The 90 violations of pass 13 are mostly shorts (25 on M6, 13 on M7, 11 on
M4). Route 7 has no timing figures yet, so the M6 turns are not judged.

Register lead and capacity-checked turns
----------------------------------------

Top route 7 was stopped before it ended: its detailed
routing had 7 violations left after its 39th pass, all M6 shorts, and no
database was kept. Its guides filled 598 gcells of the south strip past
their 8 M6 tracks, where CUGR's own guides had filled 66, because a turn's
row was taken by its mean use. The route stage now takes the row whose
fullest M6 gcell along the turn is emptiest, and leaves a turn on CUGR's
guide when that gcell would be full. On top route 5's global route this
guides 133 of the 315 turns and leaves exactly CUGR's 66 gcells over::

   route_cugr.guide  gcells 38836  (8, 139) (9, 47) (10, 15) (11, 2) (12, 2)
   route.guide       gcells 40552  (8, 139) (9, 46) (10, 15) (11, 2) (12, 2)

Every class of top path was timed on route 6's final database, with the
budgets read on its wires. Only the unit's inputs into the slices missed:

=================================  ================  ==================
Class                              Worst setup, SS   Worst hold, FF
=================================  ================  ==================
unit inputs to slices              -23.1             +26.9
top registers to slices            +72.4             +102.5
slices to unit outputs             +66.9             +106.3
top registers to top registers     +8.8              +2.2
unit inputs to top registers       +54.7             +4.4
top registers to unit outputs      +85.1             +73.1
=================================  ================  ==================

A slice captures a request bit on its own clock with the early derate,
while the bit's budget counts from a top register's late arrival, and
route 6's top registers ran 16.7 ps ahead of the slices' registers only
because its clock tree had been balanced to an older slice view with
41 ps less latency. Balanced to the current views, the registers would
clock with the slices' and the lanes would lose that margin. The clock
tree stage now balances the top's registers 45 ps ahead of the slices'
registers, which the paths above can give: the slices' outputs and the
hold of the unit's inputs at the slices. In route 6's flat clock check the
earliest sink was a slice's, 33.7 ps ahead of the top's earliest register,
so the lead adds no skew until it passes that.

Trials from top route 6's placement on slice repair stage 11's views, one
with each lead, at 4 threads:

=========  ===============  ==================  ===============  =============
Lead       Delay stages     Registers against   Global route,    After repair
                            the slices (SS)     before repair
=========  ===============  ==================  ===============  =============
0 ps       7                +0.4 ps             -120.3 ps        +40.6 ps
25 ps      6                -17.4 ps            -89.9 ps         +43.0 ps
45 ps      4                -52.9 ps            -79.8 ps         +43.0 ps
=========  ===============  ==================  ===============  =============

The repair at global route works to a 40 ps margin on M7 estimates, so
only the routed lanes can judge the lead. Top route 8 was routed from the
45 ps trial's global route with the new turn guides, at 8 threads, on the
same slice views (126 turns guided).

Top route 8's detailed routing converged no better than route 7's, and it
was stopped after its thirteenth pass (about 3 h after its start), with no
timing figures::

   Route 8: 6,854, 696, 461, 149, 123, 115, 111, 109, 105, 105, 99, 93, 93
   Viol/Layer          M4     M5     M6     V6     M7
   Short               11      6     34      0     14

Its turn guides left the strip's M6 as CUGR had it (240 gcells over
capacity against CUGR's 252), but its guides as a whole filled 530 gcells
over the slice column past their M7 tracks, against 33 in CUGR's. Those
come from the scan input wires' guides, whose M7 column at the upper pin
runs where the lanes already fill the tracks. The scan guides were added
with the turn guides in route 7, which stalled the same way. A scan wire
now keeps CUGR's guide where its column's fullest M7 gcell would be full
(``05d9db6``): on route 8's global route 89 of the 115 wires are guided,
26 keep CUGR's guide, and 6 gcells are over capacity beyond CUGR's 33.
The route stage with both checks has not been run to its end.

Top route 9: the first top route of the clean build
---------------------------------------------------

Top route 9 is the route stage of the clean build (``720d052``, with the
route stage of ``05d9db6``) on the slice that signed off there
(``b6ce365``), from the cached global route of that build, at 8 threads.
It is the first route with the 45 ps register lead, the capacity-checked
turn guides (142 of 315 turns on M6) and the capacity-checked scan guides
(94 of 120 wires on M7). Detailed routing converged in 2 h 24 min::

   Route 9: 6,232, 580, 404, 81, 14, 14, 3, 3, 3, 3, 2, 2, 2, 2, 0

======================================  ==============  ==============
Stage                                   Setup, SS (ps)  Hold, FF (ps)
======================================  ==============  ==============
extracted route                         -54.6           -4.9
repair stage (686 flavour swaps)        +2.7            -6.6
final, after the trim                   +2.7            -6.1 (10 ends)
======================================  ==============  ==============

The request lanes now pass at the top: the worst slice input is
``u_slice_7/req_data[22]`` at +22.5 ps, where route 6 missed by 23.2 ps.
The worst setup path is inside the hub (+2.7 ps). The hold misses are ten
acknowledgment inputs and scan links into the hub's skid registers at FF,
whose capture leaves (``clkbuf_leaf_69_clk``, 43.3 ps at FF) came out of
routing 18 ps slower than their launch leaves. Global routing had repaired
hold to +5.2 ps on M7 estimates, so the routed hold was 10 ps under its
estimate.

The slice clock pins were not balanced. Before the trim the upper four
arrived 42 ps after the lower four, and the trim, which can only swap
flavours, took back half of that:

==================  ===========  ===========
Slice ``clk`` pin   Before trim  After trim
==================  ===========  ===========
``u_slice_0``       267.8 ps     288.7 ps
``u_slice_3``       268.3 ps     289.2 ps
``u_slice_4``       309.6 ps     309.6 ps
``u_slice_7``       311.5 ps     311.4 ps
spread at SS        43.6 ps      22.7 ps
==================  ===========  ===========

A probe of the branch (arrival at each spine buffer, SS, routed wires)
found the cause: CUGR had put the 121 um run from ``clkbuf_slice_root`` to
``clkbuf_slice_root1`` on M5, 48.0 ps of wire against 28.5 ps on M7 in
route 6. Route 6's CUGR guides had put other runs of the branch on M5
(``clknet_slice_root0``, ``clknet_slice_wire_root_1``), so which runs land
on M5 changes from build to build. The late upper slices also helped the
lanes into ``u_slice_7`` by about 30 ps, so route 9's lane slack is not
the lead's alone.

The flat check of these finals failed on insertion (613.6 ps at SS), and
its skew (99.3 ps) passed by 0.7 ps (Flat timing of top route 9, in the
flat record).

Two fixes followed (``b54e814``). The route stage gives each run of the
spine and of the register branch longer than 20 um a guide on M7 (north
and south) or M6 (east and west), with via stacks wherever the net's
other guides meet it (8 runs on route 9's CUGR guides). The global route
stage repairs hold with a 15 ps margin instead of 5 ps, which put 985 hold
buffers in (5 before). Top route 10 started with both from a new global
route of the same build and was stopped in its first pass of detailed
routing, to take a third fix.

That fix (``774ce72``) follows from the flat miss of route 9 from
``cfg_ready_reg`` into ``u_slice_7``. A probe of route 9's wires found
20.1 mm of the 53.9 mm of wire into the slices' east pins on M3, with 225
nets carrying more than 40 um of it and single runs of up to 121 um
(the reset, scan enable, acknowledgment and configuration wires). The
route stage now moves each north-south M3 run longer than 40 um of such a
net to M5, or else to M7, where its column keeps a free track in every
gcell. On the new global route's CUGR guides it moved 209 runs of 205
nets, and the gcells whose guides exceed their tracks went from 156 to
160 on M5 and from 149 to 161 on M7 (a count of guides, not of routed
wires). Top route 11 runs with all three fixes from that global route.


Top route 11: the clock branch on M7
------------------------------------

Top route 11 ran the route stage of ``774ce72`` (clock branch lifted, M3
runs of the wires into the slices' east pins lifted, 209 runs of 205
nets) on the global route of ``b54e814`` (hold margin 15 ps, 985 more hold
buffers), at 8 threads. Detailed routing converged in 2 h 46 min::

   Route 11: 7,117, 644, 477, 86, 22, 19, 19, 7, 7, 7, 7, 5, 5, 5, 5, 1, 2, 1, 1, 0

=========================================  ================  ================
Figure                                     Top route 9       Top route 11
=========================================  ================  ================
extracted route, setup SS / hold FF        -54.6 / -4.9 ps   -84.3 / -3.9 ps
final, setup SS                            +2.7 ps           +8.2 ps
final, hold FF                             -6.1 ps (10)      -2.6 ps (1)
slice ``clk`` pins before the trim, SS     267.8 to 311.5    250.4 to 261.6
slice ``clk`` pins after the trim, SS      288.7 to 311.4    260.6 to 265.0
spread after the trim, SS / FF / TT        22.7 / 30.3 /     4.4 / 5.4 /
                                           26.8 ps           3.1 ps
top registers against the slices, SS       -48.7 ps          -34.7 ps
pins over the slew limit                   11                7
cells                                      40,730            41,710
=========================================  ================  ================

With every long run of the branch on M7 the slice pins arrive 36 to
50 ps earlier and within 11.2 ps of each other before the trim, which
closes the spread to 4.4 ps with three swaps. The worst setup path is now
a request lane into ``u_slice_7`` (+8.2 ps at ``req_data[65]``), with the
registers 34.7 ps ahead of the slices, and the one hold miss is a scan
link between two of the hub's skid registers, straight from one register
to the next (-2.6 ps at FF). The seven slew misses are four lane repeater
inputs behind hold buffers and three hold buffers driving their detoured
segments, which ``7e80ec8`` guides for the next route. The repair stage
swapped 734 cells to faster flavours.

The layout picture of the README (``runs/img/wou_top_route.png``) is route
11's final DEF drawn by ``flow/lib/layout_image.py`` with the kit's LEFs
and the slice's abstract, ``--width 900`` and the layers OUTLINE,
M3.OBS, M4.OBS, M6 and M7.


Top route 12: edges kept short at the slice pins
------------------------------------------------

Route 11's flat unit missed setup by 36.3 ps at SS, and its worst path
ran through a hold buffer (BUFx2) that drove a lane segment into
``u_slice_1``: 48.7 fF, 533 ps of slew at ``req_data[94]``, 176 ps of wire
delay, and 79 ps in the slice's input buffer. The resizer puts each hold
buffer at its driver, and on the lanes that is beside a lane repeater, so
the hold buffer drove the segment that the repeater was sized for (516
hold buffers over 20 um in route 11's global route). At the same time the
slice's timing view took every input's setup at an ideal edge, so the
top's own timing did not see the cost (``runs/slice_views.rst``). Three
changes go into route 12:

- the slice's views hold their setup and hold checks as tables over the
  input pin's transition (``8a2e776``);
- global routing moves each hold buffer that a lane repeater or a port
  buffer drives, and any chain of them, to its receiver, legalizes and
  repairs hold again (``da74734``);
- the trim stage takes a register that launches a hold miss under 5 ps at
  FF, straight or through buffers, to RVT (``daf9aeb``): 7 registers on
  route 11's routed database, worst hold from -3.9 ps to +0.9 ps.

The clean build ran the top from its floorplan on the new views, at 8
threads (``daf9aeb``):

==========================================  ================  ================
Figure                                      Route 11          Route 12
==========================================  ================  ================
clock tree stage, setup SS / hold FF        +7.1 / +4.7 ps    +6.9 / +8.1 ps
global route before repair, setup SS        -154.8 ps         -77.0 ps
global route after repair, SS / FF hold     +42.3 / +15.0 ps  +38.2 / +15.0 ps
hold buffers                                3,552             2,872
hold buffers driving over 10 um             635               108 (0 into
                                                              slices)
lane hold buffers moved to their receivers                    326, then 1
CUGR total wire overflow                    7                 10
cells after global route                    41,710 (final)    41,068
==========================================  ================  ================

Detailed routing converged in 2 h 45 min at 8 threads::

   Route 12: 6,997, 694, 453, 118, 101, 96, 24, 16, 16, 7, 7, 4, 4, 4, 4, 4,
             6, 5, 5, 2, 2, 1 (12 passes), 0

=========================================  ================  ================
Figure                                     Top route 11      Top route 12
=========================================  ================  ================
extracted route, setup SS / hold FF        -84.3 / -3.9 ps   -52.6 / +10.5 ps
cells swapped to faster flavours           734               548
final, setup SS                            +8.2 ps           +4.0 ps
final, hold FF                             -2.6 ps (1)       +10.1 ps
registers to RVT in the trim               not in the flow   0 (no endpoint
                                                             under 5 ps)
slice ``clk`` pins after the trim, SS      260.6 to 265.0    279.8 to 281.8
spread after the trim, SS / FF / TT        4.4 / 5.4 /       2.0 / 4.9 /
                                           3.1 ps            3.4 ps
top registers against the slices, SS       -34.7 ps          -35.5 ps
pins over the slew, capacitance or         7                 0
fanout limits
slice input pins over 100 / 150 / 200 ps   645 / 109 / 23    563 / 95 / 16
of slew at SS
worst slew at a request pin, SS            565.2 ps          157.9 ps
cells                                      41,710            41,068
=========================================  ================  ================

Route 11's figures are timed with the scalar slice views and route 12's
with the views over the input slew, so route 12's top-level slack is the
stricter. The worst setup endpoints at the final stage are hub registers
(+4.0 ps at ``u_ack_hub.g_input[7].u_skid.head_valid_reg``) and request
lanes into ``u_slice_6`` and ``u_slice_7`` (+5.4 ps and up). The slowest
slice pins are now the acknowledgment and configuration wires of the hub
into ``u_slice_0`` (up to 306.5 ps), driven by the hub's own gates; the
views time them at that slew. The slice ``clk`` pins came 16 ps later than
in route 11, so the trim balances them at 281 ps.

The layout picture of the README (``runs/img/wou_top_route.png``) is now
route 12's final DEF, drawn as route 11's was.


Top route 13: first route on clean rebuild 3's slice
----------------------------------------------------

The top was built from its floorplan on the views of clean rebuild 3's
slice (``7f5f7c7``), which add the derates' share to their input checks
(``98998a3``), at 8 threads in the same make as the slice. The derate
shares and the new slice make the global route stage start from a deeper
miss than route 12's, on request lanes into ``u_slice_1``, and its repair
ends with the same margin::

   u_slice_1/req_data[119] (wou_slice)  1329.3 1575.5 -246.2 (VIOLATED)
   global_route: 781 lane hold buffers in 693 chains moved to their receivers
   route_eco: setup round 1, 899 cells on paths under 0 ps, 746 swapped, WNS 0.8 ps

=========================================  ================  ================
Figure                                     Route 12          Route 13
                                           (``daf9aeb``)     (``7f5f7c7``)
=========================================  ================  ================
clock tree stage, setup at SS              +6.9              +7.1
clock tree stage, hold at FF               +8.1              +7.3
global route, setup before repair          -77.0             -246.2
                                                             (TNS -15,733)
global route, after repair (SS / FF hold)  +38.2 / +15.0     +37.7 / +15.0
lane hold buffers moved                    326               781
detailed routing, violations after the     6,997             7,489
first pass
detailed routing, time at 8 threads        2 h 45 min        2 h 26 min, 0
                                                             violations
extracted, before the repair stage (SS)    -52.6             -49.3
                                                             (TNS -2,155)
cells swapped to a faster flavour                            746
final stage, setup at SS / hold at FF      +4.0 / +10.1      +2.7 / +10.6
slice clk pins after the trim (SS)         279.8 to 281.8    273.3 to 275.2
hold buffers                               2,872             4,151
cells                                      41,068            42,347
=========================================  ================  ================

Route 13 adds about 1,300 hold buffers, because the views' hold checks now
carry the derates' share too. The worst setup endpoints at the final
stage are hub registers (+2.7 ps at
``u_ack_hub.g_input[7].u_skid.head_valid_reg``) and request lanes into
``u_slice_7`` (+8.4 ps). The top's own timing and the flat unit now agree
to 0.1 ps at SS (``runs/flat_final.rst``). No pin is over a slew,
capacitance or fanout limit, and the repair stage padded no hold pin.

The layout picture of the README (``runs/img/wou_top_route.png``) is now
route 13's final DEF, drawn as route 12's was. The sign-off command has not
run on route 13.
