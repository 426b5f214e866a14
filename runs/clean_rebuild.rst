Clean rebuild, first attempt
============================

A fresh clone of ``1aadae2`` was built with ``make NUM_THREADS=8
build/wou_top/global_route.odb`` into an empty build folder on the same
machine, to rebuild both levels from committed files as ``make signoff``
would. The folder kept its results, and the clone was brought to
``c799672`` before the slice's repair stage, so every stage from that
stage on ran at ``c799672``. No slice stage's inputs differ between the two
commits. The run shared the machine with the top's routing trials, was
stopped for 1 h 41 min during the slice's detailed routing and then ran at
the lowest priority, so its stage times are not figures of the flow.

Makefile fault
--------------

The first run stopped at the slice's repair stage::

   [ERROR ORD-0007] build/wou_slice/route_eco.odb does not exist.
   wou_slice: route_spef failed, log build/wou_slice/route_spef.log

``SPEF_STAGE`` and ``VIEW_CORNER`` were target-specific variables of
``route_swap.odb`` and of the slice's Liberty files. Make passes such a
variable to every prerequisite that it builds for that target, so the
extraction ahead of ``route_eco`` read the repair stage's own database,
which did not exist yet. The stage builds of earlier sessions ran each
stage on its own and never met it. Each stage now gets its setting as an
argument of its own recipe (``c799672``), and ``make -n`` shows
``SPEF_STAGE=route`` on the first extraction, ``SPEF_STAGE=route_eco`` on
the second and a corner only on the three view sessions.

Slice
-----

Synthesis, floorplan and placement gave the same files as the stage build
in ``build/`` (the placement reports are equal line for line). From the
clock tree on the slice differs, and its repair stage no longer closes:

===============================  ===================  ====================
Figure                           Stage build, signed  Clean rebuild
                                 off (repair stage    (``c799672``)
                                 11)
===============================  ===================  ====================
clock tree stage, setup at SS    -30.8 (TNS -652)     -27.6 (TNS -766)
clock tree stage, hold at FF     -40.4                -40.1
global route stage, setup        -53.1 (TNS -851)     -45.0 (TNS -2,897)
extracted route, setup at SS     -72.9 (TNS -735)     -31.3 (TNS -557)
extracted route, hold at FF      -6.4 (TNS -16)       -27.1 (TNS -599)
hold pads of the repair stage    704                  993
nets routed again                1,555                2,110
routing violations left          0                    283
final stage, setup at SS         +4.9                 -32.6 (TNS -2,134)
final stage, hold at FF          +1.4                 +3.9
cells, utilization               31,924, 54.12%       32,497, 54.38%
===============================  ===================  ====================

The repair stage's router stopped at 283 violations for its last passes,
135 of them shorts and most of those on M2, where the hold pads crowd the
register pins. The setup misses are request inputs into the beat and
second-entry registers (``beat_data[72]_reg`` -20.0 ps) and the input
buffer's ready and position registers (``g_port[1].u_input_buffer.ready_q_reg``
-32.6 ps).

The signed-off slice does not come from one build of one commit. Its clock
tree, global route and detailed route stages were built on 2026-12-26
between 05:09 and 06:14, before ``4f29346`` and ``ed4af0c`` changed the
slice's input and output budgets, and its repair stages ran on that route
with the new budgets. A rebuild applies the new budgets from the clock
tree on, so it repairs another tree and another route. That the clean
figures differ this much from one change of budgets shows how little
margin the slice's closure has.

What was not run
----------------

The run was stopped at the top's placement, on the failing slice's views,
so no top stage, no sign-off and none of the project's own checks ran on
the clean build. ``make signoff`` from a clean checkout is therefore still
open, and the slice must close again from its own clock tree stage first.
