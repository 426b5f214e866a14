Design review runs
==================

Runs that check four findings of the design review (DR-10, DR-11, DR-16 and
DR-18) on the full-size build of commit ``bfedfe7``. Each section names
what was run, what it showed, and what is still open.

DR-10, slice height and macro halos
-----------------------------------

The floorplan check in ``make check`` ran on placement 7 (311.472 x 51.84 um)
in a clean clone of ``bfedfe7`` and passed every item, among them:

.. code-block:: text

   PASS outline 311.472 x 51.84 um
   PASS g_port\[0\].u_staging.u_payload_ram.u_macro keeps 2.496 um below and 2.544 um above
   PASS g_port\[1\].u_staging.u_payload_ram.u_macro keeps 2.496 um below and 2.544 um above
   PASS fakeram7_64x256 pins face a 34.574 um channel
   PASS no cell inside the macro halos of 2.16 x 2.7 um
   PASS 493 signal pins on their sides and layers

The routed slice then passed the sign-off command's placement, macros,
routing, DRC and LVS checks (see the slice sign-off record). DR-10 is
closed by these runs.

DR-11, south strip, tag path and ``req_ready``
----------------------------------------------

Global routing of the top was stopped in overflow (see the top routing
record), so the strip's routing was judged from the congestion report of a
two-iteration trial: of its 29,579 overflowing gcell edges, 2 lie in the
south strip (below 17.28 um), 2 in the hub and 12 in the east spine. The
rest lie over the slice column. The strip of 17.28 um therefore carries
``u_slice_0``'s crossing.

The ``u_slice_7`` paths after the top's clock tree, at SS with placement
parasitics:

=====================  ==============  ==============
Endpoint               Placement 4     Clock tree
=====================  ==============  ==============
``tag_valid[14]``      not in the      -73.7 ps
                       worst 100
``tag_valid[15]``      not in the      -70.7 ps
                       worst 100
``req_ready[15]``      -60.2 ps        not in the
                                       worst 100
=====================  ==============  ==============

The tag outputs of ``u_slice_7`` are the top's worst paths after the clock
tree, so DR-11's tag budget is not met yet. This stays open until the top
is routed and extracted.

DR-16, slice pitch, grid and LVS
--------------------------------

Every channel between slices is 8.640 um (``scripts/run_check_cells.sh
--stage final:cts``), so every slice sits at a pitch of 60.48 um, a
multiple of 8.64 um. The slice's own grid and LVS pass at sign-off. The
top's grid and LVS across the eight placements need the routed top, which
does not exist yet, so DR-16 is open.

DR-18, slice latency at the eight clock pins
--------------------------------------------

The flat clock check on the clock tree databases of ``bfedfe7`` (see the
flat clock record) reads every sink of every slice copy. Each slice pin is
driven by the last buffer of a balanced spine, six BUFx12f stages from the
port. At SS, with placement estimates:

==============  =====  ===========  ===========
Group           Sinks  Earliest     Latest
==============  =====  ===========  ===========
top registers   2,110  527.3 ps     543.8 ps
each slice      5,077  530.4 ps     634.6 ps
==============  =====  ===========  ===========

All eight copies read the same arrivals to 0.1 ps, because every spine
branch has the same wire length and the estimates follow length. The
slice's published latency rose from 279.4 ps (clock tree views) to
296.3 ps at SS on the routed and extracted slice. The same check on the
final views of both levels needs the routed top, so DR-18 stays open.

Routed build
------------

The same findings on the routed levels: the slice's third route
(``6828f67``) and the top's second route (``5f0c296``), with the flat runs
of the flat timing record.

DR-11. The request and tag wires now turn only in the channel below their
slice, and ``u_slice_0``'s in the south strip. CUGR's worst gcells after
the top's clock tree lie in the channel above ``u_slice_0`` (M4 at x = 97,
y = 73 um), where ``u_slice_1``'s bus turns, not in the strip. The turns of
``u_slice_1`` and ``u_slice_2`` are the worst: their detoured wires give the
top's worst setup paths after extraction (``req_data[361]`` to
``u_slice_1``, -2,189.8 ps, and ``tag_data[35]``, -1,439.5 ps). The tag
outputs of ``u_slice_7`` miss by up to 395.3 ps (``tag_data[188]``), and
are no longer the worst. DR-11 stays open: the budget is not met, and the
turns, not the strip, are what limit it.

DR-16. Every channel is 8.640 um, and the top's grid check passed in the
top's sign-off run (see the top sign-off record for LVS).

DR-18. In the flat clock check on the extracted views, the eight slice
clock pins no longer arrive together: the earliest sink of ``u_slice_0``
is at 502.9 ps and that of ``u_slice_4`` at 529.7 ps at SS, 26.8 ps apart,
because the spine's branches were routed differently. Inside each copy the
sinks spread over 148 ps. The published latency of the slice's views is
305 ps at SS (``clock_tree: block pins 342 ps plus 305 ps inside``). DR-18
stays open.

