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
