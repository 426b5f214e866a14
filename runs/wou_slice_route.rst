Slice routing, first attempt
============================

``make route-wou_slice`` on the kept clock tree (commit ``23a5402``, with
the routing script of ``523d95c``). Global routing
did not converge, so detailed routing was not started and the slice has
no GDS yet.

With 45% of M2 and 30% of M3 reserved, the global router stayed in
overflow after 50 extra iterations, then disabled the clock nets'
non-default rule and started over. With a quarter of every layer reserved,
as the kit's platform does, a short trial of five iterations left 3,431
gcell overflows at 29% overall usage. The run with 20 iterations and the
clock nets' rule kept ended worse:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              282741        124048           43.87%             7 /  2 / 2800
   M3              374297        140070           37.42%             1 /  9 / 1479
   M4              296184         97569           32.94%            20 /  1 / 7449
   M5              315807         55493           17.57%             1 / 20 / 7509
   M6              239475         73375           30.64%            11 /  1 / 5516
   Total          1508504        490555           32.52%            40 / 33 / 24753

   setup_wns_ss_ps -224.9      (global route parasitics, before repair)
   hold_wns_ff_ps -96.5

Of the overflow, 12,961 lies in the first 40 um of the slice's width,
10,549 in the next 40 um and 1,223 beyond. That is the release channel
(17.28 um) between the two payload RAMs, whose data pins (256 in and 256
out on each, 46.8 um of edge) both face it, and the header RAM next to
them. Every payload bit must leave that channel to reach the staging and
release registers further east, across the RAMs, which block M1 to M4.
The overall usage is low, so the fix is in the floorplan, not in the
router's settings: a wider release channel, or both payload RAMs with their
pins facing the logic. This is open and listed in the pending file.

Not run: detailed routing, extraction, GDS, views from the routed slice.
The unit top's global routing was also stopped in its extra iterations.

Floorplan trial at global route
-------------------------------

Two floorplan changes were tried on copies of the flow of commit
``446f218``, each placed from the same slice netlist with 4 threads and
routed globally on the placed database (no clock tree, no hold buffers) for
five extra iterations with a quarter of each layer reserved. Neither change
is in the committed flow yet.

============================  ===========  ===========  ============  ========
Floorplan                     Slice width  Utilization  Placed WNS    Overflow
============================  ===========  ===========  ============  ========
as committed, channel 17.28   294.192 um   54.0%        -33.9 ps      609
release channel 34.56 um      311.472 um   50.9%        -42.9 ps      0
second payload RAM pins east  294.192 um   53.9%        -16.2 ps      726
============================  ===========  ===========  ============  ========

The placed slice already overflows by 609 gcells, and the clock tree and
its 3,158 hold buffers take that to 24,753. A release channel twice as wide
clears the overflow at placement, at 51% utilization against the 54% that
the specification asks for, so the slice would need a narrower rest of the
floorplan or fewer hold buffers to return to 54%. Turning the second
payload RAM's pins east improves timing but not congestion. The committed
figures reproduce at 4 threads (-33.9 ps), as at 8.

Second attempt, to GDS
----------------------

Commit ``bfedfe7`` widens the release channel to 34.56 um (slice
311.472 um wide) and builds the second clock tree (see the clock tree
record). Global routing then ended with no overflow after five extra
iterations, at 24% usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              404239        120697           29.86%             0 /  0 /  0
   M4              318808         79554           24.95%             0 /  0 /  0
   M5              337794         23254            6.88%             0 /  0 /  0
   M6              253425         57209           22.57%             0 /  0 /  0
   Total          1620142        392219           24.21%             0 /  0 /  0

Timing on global-route parasitics was -186.5 ps at SS before repair, and
repair took 33 minutes to reach -175.9 ps, so detailed routing started far
from closure. It was started anyway, to take the slice to GDS once. Fill
first failed (``DPL-0050``, no filler for the LVT implant), because only
RVT fill was listed; every flavour now gets its own fill, and the route
stage was split into a global stage and a detailed stage so that the
detailed stage restarts from the saved global route.

Detailed routing ended with no violation after 46 minutes on 8 threads. The
final stage (extraction, netlist, DEF, GDS through KLayout) took 30 s.

============================  ===============  ===============
Figure                        Global route     Final
============================  ===============  ===============
setup WNS at SS               -175.9 ps        -146.8 ps
setup TNS at SS               -18,370 ps       -13,590 ps
hold WNS at FF                -9.3 ps          -29.9 ps
routing violations            (not routed)     0
cells (fill and taps apart)   31,277           31,277
utilization                   53.9%            53.93%
============================  ===============  ===============

The utilization is that of ``scripts/run_check_cells.sh --stage final:cts``.
The final stage's own cell report counts fill and decap as cells (92%), and
is not used.

Repair after routing
--------------------

A post-route stage was tried on this database, to repair the scan enable
slew that sign-off found and the hold misses: free ``scan_en`` of its case
analysis, extract, repair slew on placement estimates (``repair_design``
ignores extracted parasitics), repair hold, legalize, unroute the touched
nets, reroute them. Repair inserted 556 buffers on 271 nets and 2,192 hold
buffers. Legalizing every cell moved most of them and left 8,180 nets
unrouted, and the incremental global router had not finished after 40
minutes. With the old cells locked, 2,555 nets were unrouted and global
routing finished, but the detailed router's first pass ended with 926,097
violations, so the stage was stopped and is not in the flow. The enable
nets and the hold margin belong in the flow before routing: its
constraints hold ``scan_en`` at 0 from placement on, so no repair stage
sees those nets.

Third route
-----------

``make views-wou_slice`` on the flow of ``6828f67``: the clock tree and
global-route stages now run ``repair_design`` with ``scan_en`` free. A hold
margin of 15 ps at global route was tried first and stopped: the repair
found 2,921 endpoints under the margin and had printed nothing after 24
minutes. With the committed 5 ps it found 288 and inserted 336 hold
buffers.

==============================  =================  =================
Figure                          Route 2            Route 3
==============================  =================  =================
global route, setup WNS at SS   -175.9 ps          -156.9 ps
global route, hold WNS at FF    -9.3 ps            -16.5 ps
global-route overflow           0                  0
router violations               0                  0
detailed routing time           46 min             42 min
final, setup WNS at SS          -146.8 ps          -166.1 ps
final, hold WNS at FF           -29.9 ps           -13.6 ps
cells                           31,277             31,044
utilization                     53.9%              53.6%
==============================  =================  =================

Its sign-off run is the second one in the slice sign-off record.


Route 4: spread field, balanced tree, new budgets
-------------------------------------------------

The slice was rebuilt from synthesis by ``make final-wou_slice`` at 8
threads with the flow of ``6c017cf``: the request and tag field spread over
the south edge, the hand-built balanced clock tree, the budgets of the strip
and lanes, repair at global route with a 20% slew margin, and the RTL
changes to the release and input buffer selects. Two earlier starts of this
build were stopped and restarted. The first ran on pins placed for M7
supply columns that the top's grid then moved. The second reached the
clock tree stage, where the flag bit to ``ready_q`` path missed by 59 ps
through five logic cells; that path was restructured in the RTL
(``runs/release_ready.rst``) before this build.

========================  ========  ========  ============  ========
Stage                     WNS (ps)  TNS (ps)  Hold FF (ps)  Cells
========================  ========  ========  ============  ========
placement                 -21.7     -111      -32.0         27,740
clock tree                -30.8     -653      -40.4         28,944
global route (repaired)   -46.5     -5,509    -17.8         31,232
final, extracted          -41.0     -3,867    -19.4         31,232
========================  ========  ========  ============  ========

Global routing had no overflow. Detailed routing went from 9,057
violations after the first pass to 900, 16 and 0, in about 30 minutes.
Utilization is 53.75%, SLVT 15.1% of cells.

The hold repair of the clock tree stage stopped after 57 buffers with the
acknowledgment inputs still 40 ps short at FF (RSZ-0064 came only at
global route), and the global-route stage then inserted the rest. What is
left, and the setup misses on the request data entries, are read in the
slice's third sign-off run.


Route 5: request minimum delay, repair stage
--------------------------------------------

The slice was rebuilt from its floorplan by ``make final-wou_slice`` at 8
threads with the budget change of ``2e93587`` (25 ps of minimum delay on
the request inputs) and the repair stage of ``ac4c6bc``, whose extraction
gives the cuts the kit's resistances. The repair stage then ran twice more
on the same routed database as its hold step changed (``make -o
build/wou_slice/route.odb final-wou_slice``).

=================================  ========  ========  ============  ========
Stage                              WNS (ps)  TNS (ps)  Hold FF (ps)  Cells
=================================  ========  ========  ============  ========
placement                          -21.7     -111      -32.0         27,740
clock tree                         -30.8     -653      -40.4
global route (repaired)            -53.1     -851      -17.0
routed, extracted (before repair)  -72.9     -735      -12.9
repair, resizer hold repair        -31.4     -622      -2.0
repair, hold padding, 15 ps room   -27.6     -1,337    -0.7
repair, hold padding, 45 ps room   -20.4     -219      -12.0         31,184
=================================  ========  ========  ============  ========

Detailed routing went from 9,238 violations to 0 in seven passes (27
minutes). The last repair routed 315 nets again, from 1,489 violations to
0, in 18 minutes, and the slice is 53.76% full with 15.4% SLVT.

The extracted figures before repair are worse than route 4's because the
cuts now have resistance, and because the input buffer's second entries
(``u_second_gate``) are clocked 50 ps after the mean arrival at FF, against
27 ps in route 4: the tree buffer above that gate took 58 ps at FF. That
late clock gives those entries setup room and takes their hold, and the
head entries on ``u_head_gate`` sit up to 25 ps before the mean at SS.
Each repair trades one against the other:

* The resizer's own hold repair put its buffers where a request bit forks
  to both entries, so the head entry lost up to 51 ps of setup.
* Padding each missing pin alone with 15 ps of setup room put a second
  buffer on many pins, because a new net is timed without wires; each
  buffer took 26 to 38 ps at SS once routed.
* With 45 ps of room, 136 pins were left unpadded, and hold stays 12 ps
  short at FF on the second entries.

The cause is the spread of the input buffer's gates around the mean, and the
fix belongs in the clock tree (the gate branches balanced to the mean at
both corners), which this run did not change. The sign-off run on this
slice is the fourth in the slice sign-off record.
