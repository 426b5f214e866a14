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
made it worse. Its overflowing gcells lie over the slice column between
x = 120 and 320 um, at every slice's height, and most of them are on
gcells with no capacity at all (M2 to M6 inside a slice), where the router
had nowhere else to go. M7, the only layer that crosses the slices, is 9%
used.

The first diagnosis was the pin plan. Every slice is the same abstract
placed R0, so the eight request and tag pin fields (286 pins in 30 um, at
x = 140.5 to 170.5 um of each slice) lie one above the other, and if the
router took every bus straight up to its field, seven buses of 286 wires
would cross ``u_slice_0`` in the same 30 um, against about 320 usable M7
tracks in that width.

Pin field trial
---------------

The diagnosis was tested on a copy of the flow with a wider field: the slice's request
and tag pins 18 tracks apart instead of 2 (245 um of the south edge instead
of 30 um), the slice floorplan and its abstract rewritten, the top placed
again (no clock tree), and two extra iterations of global routing. The
overflow rose from 399,335 to 468,818, and M7 usage fell to 5%. Spreading
the buses did not help, so the field width is not the cause.

Most of the overflow lies on gcells inside the slices' outlines, on M2 to
M6, which the abstract blocks, while M7, the only layer that crosses a
slice, is 5 to 9% used. Of the guides of 301 nets that join repeaters in
different channels, 53% (by extent) lie on M3 and M5 and 13% on M7. The
router therefore sends wires that cross a slice through blocked layers
instead of up to M7.

Why is not found yet. The resource table does not show it: removing the
abstract's M6 obstruction from the database left every layer's resources
unchanged, so the table counts tracks before obstructions. The next runs
look at the router's capacity on M7 over one slice and at the guides of a
single crossing net, before any change to the pin plan.

Not run: repair at global route, detailed routing, extraction, GDS and the
sign-off command on the routed top.
