Slice utilization: surplus hold pads out of the routed slice
=============================================================

Clean rebuild 3's routed slice (``7f5f7c7``) holds 55.08% of its core, over
the project's band of 53% to 55% around the specification's 54%; clean
rebuild 2's held 54.94%. The difference is in the routed repairs' hold pads
(2,287 against 2,123 from the repair and swap stages). To come under 55.0%
the slice has to lose 13.1 um2 of cells, about 180 BUFx2 pads; the stage
aims at 54.9% (29.1 um2).

Probe
-----

An OpenROAD session on the final database with its SPEF (2 threads,
30 min) timed the worst hold and setup path through each of the slice's
4,414 hold pads at SS and FF. 377 pads lie on a path from or to a port and
are left alone, so that the port paths keep their cells. Of the others,
2,331 had 30 ps of hold at FF (and 45 ps at SS) on their worst path with
the pad in place, and 444 had 50 ps at FF. Two had no hold path in
functional mode.

First trial
-----------

A copy of the slice's build folder ran the new stage after ``route_swap``
(4 threads). The stage counted only each pad's own delay (arrival at its
output less arrival at its input) against 25 ps of room at SS and FF,
removed 399 pads (29.1 um2), and routed the 360 changed nets again with 0
violations in 29 min. Extracted, the final stage read::

   setup_wns_ss_ps 5.6, hold_wns_ss_ps 3.5, setup_wns_ff_ps 61.9, hold_wns_ff_ps -16.3, hold_tns_ff_ps -99.7

The misses are the payload RAM's write data pins, for example
``first_beat[111]_reg`` to ``u_payload_ram.u_macro/wd_in[111]``. A session
on the swap stage that took that path's four pads out one at a time read::

   g_port[0].u_staging.first_beat[111]_reg/QN 224.26
   hold5254/Y      238.16     hold3975/Y      250.15
   _35414_/Y       257.18     hold3976/Y      276.85
   eco_hold7174/A  279.83     eco_hold7174/Y  304.40
   u_payload_ram.u_macro/wd_in[111] 388.75
   after hold5254: slack 115.7
   after hold3975: slack 103.8
   after hold3976: slack 75.9
   after eco_hold7174: slack -20.3

The last pad drove 84.3 ps of wire at FF. Its removal took that wire with
it, and the trial had counted only its 24.6 ps of cell delay.

Second trial
------------

The stage now counts what a removal takes from the path: from the driver
ahead of the pad to the pin after it, the pad and both of its wires. The
new wire from the driver to the pad's loads is left out, so that figure is
high. It fails on a path that does not run through the pad's pins. With
the code of ``6557f15`` (whose header comment was rewritten after the run),
on the same copy at 8 threads:

=================================  ====================================
Step                               Result
=================================  ====================================
pads with 25 ps of room at FF      779 (377 on port paths kept)
pads removed                       399, 29.1 um2, 54.90% utilization
nets routed again                  357, 0 violations, 1,268 s
final stage, extracted             setup +5.6 ps at SS, +61.9 ps at FF;
                                   hold +3.5 ps at SS, +0.4 ps at FF
cell check                         PASS: utilization 54.90%, hold
                                   buffers 6.26% (4,015), SLVT 14.4%
=================================  ====================================

The final stage's slack is that of the slice before the stage (+5.6 ps
and +0.4 ps). The slice's Liberty views come out different from those of
the signed-off build: the cell area (8,603.1 against 8,632.3 um2), the
clock latency by about 0.02 ps, and other table values by up to 2.2 ps at
SS (1.0 ps at FF, 1.5 ps at TT), the largest in an output delay table,
from the routing around the changed nets. Make therefore routes the top
again from its floorplan, and the top has not been routed on this slice.
The abstract is byte-identical.

The same stage then ran in the clean checkout of ``6557f15`` through make
(8 threads) and gave a ``route_area`` database, a final database and three
Liberty views byte-identical to the second trial's.

``signoff run signoff/wou_slice.toml -j 6`` on the trial's slice (not
recorded, 29 min): SIGNOFF PASS, 28 passed, with ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable. Setup
+4.6 ps at SS and hold +0.9 ps at FF (28,475 endpoints), latency 279.1 ps,
skew 71.6 ps, port skew 47.0 ps, clock-pin slew 33.4 ps, IR 0.62% (4.37
mV), 39.5 mW, cell area 4,673.3 um2, mutants 29 of 30 and 19 of 20; its
``record`` check found the figures within their recorded values.

Clean rebuild 4
---------------

In clean rebuild 4 (``ab81140``, on a replaced machine) the slice reached
the stage with fewer pads than clean rebuild 3, at 54.94%, and the stage
took out 97 pads (7.1 um2) and routed 72 nets again with no violation.
The final stage read +3.4 ps of setup at SS and +1.3 ps of hold at FF, and
the cell check passed at 54.90% (hold buffers 6.50%, 4,165). The slice's
sign-off in the make signoff of ``ab81140`` passed
(``runs/clean_rebuild.rst``).
