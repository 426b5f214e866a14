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
repeaters every third channel (181.44 um of wire)   534,203     48.9%    3.5%
=================================================  ==========  =======  ========

Spreading the field gains 15% and leaves the overflow where it was: on M3,
while M7, the only layer that crosses a slice, stays almost unused.

A single net was then routed alone on the clock tree database (every other
net disconnected). It joins a repeater in the channel above ``u_slice_2``
(x = 247 um) to one in the south strip (x = 328 um). The router ran it along
the channel on M2 to the column's east edge (x = 320.3 um), down M3 in the
gap between the slices and the spine, and along the strip, instead of down
M7 over the slices. Both routes have the same length, so this alone does
not tell whether M7 over a slice is merely dearer or has no capacity.

The congestion report of the placement 4 trial points to the second. Of its
50,623 units of overflow, 42,658 lie on gcells inside the slices' outlines
(29,873 vertical, 12,785 horizontal), and those gcells report a capacity of
0 in both directions, although M7 crosses every slice. 7,937 lie in the
channels, 25 in the corridor east of the slices and 3 in the strip and the
hub. So the router appears to give M7 no capacity over the slices. The
abstract's obstructions stop at M6, and removing its M6 obstruction from
the database changed none of the router's resource figures, so the source
of the blockage is not found yet.

Fewer repeaters inside the column did not help either (534,203), so the
repeaters' via stacks are not the cause. That trial used the routed
slice's views, and its placed setup slack was -7.1 ps against -65.4 ps on
placement 4, which used the clock tree stage's views, so the two timing
figures do not compare.

The overflow stays inside the slices' outlines in every trial. The next
runs read the router's capacity per layer over one slice, to find what
takes M7 there (the abstract's power pins on M6, the top's grid over the
slices, or the router's handling of a hardened block), before a full
global route is tried again.

Not run: repair at global route, detailed routing, extraction, GDS and the
sign-off command on the routed top.
