Clean rebuilds
==============

First attempt
-------------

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
~~~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~~~~~~~

The run was stopped at the top's placement, on the failing slice's views,
so no top stage, no sign-off and none of the project's own checks ran on
the clean build. ``make signoff`` from a clean checkout is therefore still
open, and the slice must close again from its own clock tree stage first.

Second attempt: the slice from its own clock tree stage
--------------------------------------------------------

The same clone and build folder were brought to ``32430e2`` and the slice
was built again from its repair stage, at 8 threads, with the changes
below in place (committed as ``0bf5d86``). Synthesis, floorplan,
placement, clock tree and the global and detailed routes are those of the
first attempt, since none of their inputs changed.

Budgets read without wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the register nearest the mean clock arrival, and
the reference is resolved when the constraints are read. The repair, swap
and final stages read them before the parasitics, so the reference fell
on ``beat_data[85]_reg``, a register that the repair stage had padded,
316.2 ps against a mean of about 286 ps. Every input budget was then about
30 ps late. Read again after the parasitics, the first attempt's final
database gave -2.6 ps of setup instead of -32.6 ps. Each of these stages
now reads the constraints again once the extracted wires are in, and
prints the register it found::

   route_eco: budgets from g_port[1].u_stream_state.g_stream[14].tail[4]_reg/CLK at 285.4 ps
   final: budgets from g_port[1].u_stream_state.g_stream[10].tail[1]_reg/CLK at 287.7 ps

Routing after the repair
~~~~~~~~~~~~~~~~~~~~~~~~

After about 900 hold pads the incremental route of 2,100 nets had stopped
at 283 violations, and a trial that routed the violations' nets again
stopped at 525 (208 of them M2 shorts between the payload RAMs), with
passes that took no time and changed nothing. The slice's own route from
its global route had ended with no violation after six passes. A repair
that touches more than 1,000 nets, or whose incremental route leaves
violations, now drops every signal wire, keeps the guides and routes the
slice again. That took 20 minutes and ended with none::

   route_eco: routing the block again from its guides, 30626 more nets without wires
   [INFO DRT-0199]   Number of violations = 10786.
   [INFO DRT-0199]   Number of violations = 1662.
   ...
   route_eco: 0 violations after routing the block again

Hold and slew after routing again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routing every wire again moves the clock's wires too, and the repair times
its new nets without wires. The first complete run ended at +5.8 ps of
setup and -12.0 ps of hold at FF, on two kinds of path that the repair had
left with 8 ps: ``cfg_enable[0]`` into ``g_port[0]``'s ``ready_q``, whose
clock had taken a skew pad, and ``first_beat`` registers into the port 1
payload RAM. The repair now pads endpoints of those two kinds to 25 ps
where the pad's pin keeps 100 ps of setup. Taken for every endpoint, the
same margin padded 7,700 pins, and that run was stopped.

A sign-off run on the next build (stopped after its first checks) found
the slew that the new routes left::

   FAIL  electrical   7 of 13 items passed, 203 s
           fail slew/func/SS: 37 pins over; worst eco_hold5744/A 0.446 ns (at most 0.32), _25615_/Y 0.4105 ns (at most 0.32)
           fail slew/func/FF: 102 pins over; worst g_port[0].u_input_buffer.second_data[33]_reg/SE 0.3449 ns (at most 0.32), ...

Its slack, 36 of 36 items, passed. The swap stage, which reads the
extracted route, now takes the buffers that drive slew misses a size up,
runs ``repair_design`` with ``scan_en`` free, pads the hold misses left to
5 ps where setup has room, and routes only the changed nets. A hold buffer
that drove 47 um of wire (352 ps at its load) had stayed over the limit
after ``repair_design`` alone, which reads a net that it changed without
its wires. The next sign-off run still found 14 scan enable pins of the
request entries at 331 ps at FF, on a 70-pin net behind a ``BUFx24``, for
which no larger buffer exists. Their loads within 20 um of each other now
get a ``BUFx12f`` of their own (10 groups). A ``repair_design`` margin of
30% was tried instead: it put 181 buffers on the routed slice and the
final stage read -15.8 ps of setup, -7.2 ps of hold and 386 ps at clock
gate enables, so the margin stays at 10%::

   route_swap: 2 buffers a size up and 10 load groups split for slew misses
   [INFO RSZ-0038] Inserted 8 buffers in 26 nets.
   route_swap: hold round 6, 1 pins padded, hold 3.7 ps
   route_swap: 0 violations after routing the 57 touched nets

=================================  ==============  ==============  ==============
Figure                             First attempt   Second, first   Second attempt
                                   (``c799672``)   complete run    (``b6ce365``)
=================================  ==============  ==============  ==============
extracted route, setup at SS       -31.3           -38.1           -38.1
extracted route, hold at FF        -27.1           -27.1           -27.1
hold pads of the repair stage      993             906             2,113
nets routed again                  2,110           all             all
routing violations left            283             0               0
cells added after routing          none            none            10 hold pads,
                                                                   18 buffers
final stage, setup at SS           -32.6           +5.8            +5.5
final stage, hold at FF            +3.9            -12.0           +4.9
pins over the slew limit at SS     not read        not read        0
cells                              32,497          32,431          33,666
utilization                        54.38%          54.35%          54.94%
=================================  ==============  ==============  ==============

The extracted route reads -38.1 ps now where the first attempt read -31.3
ps, because its budgets are resolved on the wires.

Sign-off
~~~~~~~~

``signoff run signoff/wou_slice.toml --record`` on the clean build of
``b6ce365`` (the slice's final database, its views and the clean clone)::

   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  clocks       10 of 10 items passed, 402 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  ir           2 of 2 items passed, 654 s
   SIGNOFF PASS wou_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +6.3 ps at SS and hold +3.8 ps at FF in both modes, clock latency
268.1 ps, skew 71.5 ps, port skew 46.7 ps (limit 50 ps), clock-pin slew
36.1 ps, IR drop 0.62%, 39.3 mW (the RAMs' power is the specification's
estimate), mutants 29 of 30 and 19 of 20 (survivors 17 and 94, as before).
The DRC deck ran on 39 of the die's 192 windows. The cell check on the
same database: hold buffers 3.31% of cell area, SLVT 14.2% of cells,
utilization 54.94%. The two sign-off runs before it, on the builds of
``0bf5d86`` and ``8d2f38f``, failed on slew alone (and on the record
figures, which this run wrote again).

What was not run
~~~~~~~~~~~~~~~~

The top was built again on this slice's views through its clock tree and
global route stages only. Its detailed routing, repair, trim and final
stages, its sign-off and the flat checks have not run on the clean build,
so ``make signoff`` from a clean checkout is still open.

Top on the clean slice
~~~~~~~~~~~~~~~~~~~~~~

``make NUM_THREADS=8 build/wou_top/global_route.odb`` in the same clone at
``b6ce365`` built the top again on the passing slice's views, through its
global route stage:

===============================  ====================================
Stage                            Figure
===============================  ====================================
placement                        +1.8 ps at SS, hold +9.8 ps at FF
clock tree, register lead        4 delay stages of 17.4 ps, registers
                                 43.4 ps ahead of the slices' at SS
                                 (58.8 ps at FF)
clock tree stage                 +7.1 ps at SS, hold +4.7 ps at FF
global route, before repair      -154.8 ps (TNS -21,969),
                                 ``req_data[606]`` into ``u_slice_2``
global route, after repair       +42.3 ps (the repair's margin is
                                 40 ps), hold +5.2 ps at FF,
                                 40,730 cells
===============================  ====================================

The global route stage repairs on M7 wire estimates, so the lanes can only
be judged once the top is routed.


make signoff of 6b05cf7
-----------------------

In the clean build's checkout (its build folder kept from clean rebuild 2)
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` first ran at
``daf9aeb`` to take the new slice views and route the top (top route 12):
the slice's views, then the top from its floorplan through its final
stage, about 3 h 35 min. That make was stopped once the top's final stage
had ended, so that the top's pending rows could be taken out ahead of its
sign-off, and ``make signoff`` ran again at ``6b05cf7`` (pending rows
only changed), rebuilding nothing:

================================  =======================================
Step                              Result
================================  =======================================
wou_slice sign-off (``-j 4``)     SIGNOFF PASS, 27 passed, 31 min
wou_top sign-off (``-j 8``)       SIGNOFF FAIL on ``levels`` alone,
                                  1 h 27 min
scan flush, both levels           pass
flat timing                       func setup at SS fails (-10.2 ps);
                                  everything else passes
flat clock check                  pass (584.0 ps, 78.5 ps, 36.1 ps)
cell check                        pass
================================  =======================================

The two sign-off runs started together, and the top's ``levels`` found no
passing slice report; ``make signoff`` now runs the slice first
(``51ae33e``). The records of each step are ``runs/signoff_wou_slice.rst``,
``runs/signoff_wou_top.rst`` and ``runs/flat_final.rst``.


Clean rebuild 3, on a replaced machine
--------------------------------------

The machine was replaced and its build folder was empty, so
``make NUM_THREADS=8 build/wou_slice/final.gds build/wou_top/final.gds``
rebuilt both levels from the committed files of ``dcb036c`` (the slice's
inputs are those of ``b6ce365`` but for its views). The slice's synthesis,
floorplan, placement and clock tree stage gave the figures of clean
rebuild 2 (-21.9 ps after placement, -27.6 ps and -40.1 ps of hold at FF
after the clock tree). From the global route stage on the slice differs:

=================================  ===================  ===================  ===================
Figure                             Clean rebuild 2      Rebuild 3            Rebuild 3, swap
                                   (``b6ce365``)        (``dcb036c``)        stage of ``7f5f7c7``
=================================  ===================  ===================  ===================
global route stage, setup at SS    not recorded         -51.6 (TNS -3,976)   same
extracted route, setup at SS       -38.1                -40.7 (TNS -1,313)   same
extracted route, hold at FF        -27.1                -31.1                same
hold pads of the repair stage      2,113                2,260                same
pads of the swap stage             10                   7                    27 (2 at SE pins)
final stage, setup at SS           +5.5                 +5.6                 +5.6
final stage, hold at FF            +4.9                 +0.4                 +0.4
cells                              33,666               33,845               33,865
utilization (cell check)           54.94%               55.07%               55.08%
hold buffers (cell check)          3.31% (names of      6.82% (4,394)        6.84% (4,414)
                                   the first repair
                                   only)
=================================  ===================  ===================  ===================

The sign-off command on the first slice of rebuild 3 (``9d76aa0``, stopped
after its timing checks) found hold misses that the final stage's own
report did not show::

   FAIL  slack        34 of 36 items passed, 226 s
           fail hold/func/FF: -0.000919 ns (at least 0), req_data[29] to g_port[0].u_input_buffer.second_data[29]_reg/D; 6 of 11368 endpoints miss, by 0.002596 ns in all
           fail hold/shift/FF: -0.000919 ns (at least 0), req_data[29] to g_port[0].u_input_buffer.second_data[29]_reg/D; 7 of 16777 endpoints miss, by 0.002896 ns in all

The six request entry pins kept 41 to 43 ps of setup, and the swap stage
pads only where 45 ps remain::

   route_swap: no setup room ahead of g_port[0].u_input_buffer.second_data[29]_reg/D

The seventh shift miss is new with ``scan_en`` timed in shift mode: a
counter-bank SE pin at -0.3 ps at FF. The swap stage timed hold only with
``scan_en`` held at 0. Since ``7f5f7c7`` it pads where 40 ps of setup
remain (a pad takes up to 38 ps once routed), and pads the SE pins under
5 ps of ``scan_en`` hold at FF with ``scan_en`` free::

   route_swap: hold round 1, 20 pins padded, hold 0.6 ps
   route_swap: 2 scan enable pins padded, scan_en hold 6.1 ps

Read with the plain constraints and the final SPEF, the worst hold at FF
went from -0.95 ps to +0.77 ps (``second_data[32]``, 39.6 ps of setup).

The routed slice of rebuild 3 holds more pads than that of clean rebuild
2, and its utilization, 55.08%, is over the project's band of 53% to 55%
around the specification's 54%. It stands in ``signoff/pending``.

The cell check's hold-buffer share had counted only ``hold<N>``, the names
of ``repair_timing``'s buffers, and left out the routed repairs'
``eco_hold<N>`` and ``eco_hold_routed<N>`` pads (``6c86ab4``). With the
old name match the same slice reads 3.30%.

``signoff run signoff/wou_slice.toml -j 4 --record`` on clean rebuild 3 of
``7f5f7c7``, 31 min::

   PASS  slack        36 of 36 items passed, 380 s
   PASS  clocks       10 of 10 items passed, 857 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  rtl          6 of 6 items passed, 1848 s
   SIGNOFF PASS wou_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +4.6 ps at SS and hold +0.9 ps at FF, with ``scan_en`` timed in
shift mode (28,475 endpoints timed, 23,066 in clean rebuild 2). Clock
latency 279.1 ps, skew 71.6 ps, port skew 47.0 ps, clock-pin slew 33.4 ps,
IR drop 0.62% (4.37 mV), power 39.5 mW (RAMs estimated), mutants 29 of 30
and 19 of 20, DRC on the command's 39 of 192 windows. The checkout has no
locked limits beside it, so ``lock`` was not applicable. The project's own
checks on the same slice:

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan flush                      pass, 8 chains, 5,070 flops
scan_en in shift mode           pass, 5,409 SE pins; setup +4622.7 ps at
                                SS, hold +4.6 ps at FF
cell check                      FAIL on utilization (55.08%); hold buffers
                                6.84%, SLVT 14.3% pass
==============================  ==========================================

The self-test of the ``scan_en`` check, with ``scan_en`` held at 1 again,
fails as it should: ``scan_en times setup on 0 of 5409 SE pins``. The top
was then routed on this slice in the same make (top route 13,
``runs/wou_top_route.rst``): final stage +2.7 ps at SS and +10.6 ps of hold
at FF, and the flat unit passes (``runs/flat_final.rst``). The sign-off
command has not run on it.

Make signoff of f702f32
-----------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in the clean
checkout of ``f702f32`` on clean rebuild 3 (slice ``7f5f7c7``, top route
13). Every stage's checksum matched, so nothing was rebuilt. It took 1 h
50 min and exited with an error, on the slice's utilization alone:

==============================  ==========================================
Step                            Result
==============================  ==========================================
wou_slice sign-off (-j 12)      SIGNOFF PASS, 27 passed, 17 min; setup
                                +4.6 ps at SS, hold +0.9 ps at FF
wou_top sign-off (-j 8)         SIGNOFF PASS, 28 passed, 1 h 32 min;
                                setup +2.7 ps at SS, hold +10.8 ps at FF
                                (``runs/signoff_wou_top.rst``)
scan flush                      pass, slice 8 chains, unit 68 chains
flat timing                     pass: func +2.7 ps at SS, +149.4 ps at FF;
                                hold +24.8 ps at SS, +5.2 ps at FF in both
                                modes; both bad inputs rejected
flat clock                      pass: insertion 589.7 ps, skew 78.6 ps at
                                SS, clock-pin slew 33.4 ps at TT
cell check                      FAIL on slice utilization (55.08%); hold
                                buffers 6.84% slice, 4.91% top, SLVT 14.3%
                                and 1.3%, channels pass; all six bad
                                inputs rejected
scan_en check                   pass at both levels; held ``scan_en``
                                rejected
==============================  ==========================================

``make -j3 handoff NUM_THREADS=2`` and ``make handoff-test
NUM_THREADS=3`` ran in the same checkout beside it: 16 passed, 0 failed
(``runs/handoff.rst``).

Clean rebuild 4, on a replaced machine
--------------------------------------

The machine was replaced again and its build folder was empty. In a clean
checkout of ``ab81140``, ``make NUM_THREADS=8 build/wou_slice/final.gds``
built the slice from synthesis to its views in 1 h 18 min, and ``make
NUM_THREADS=8 build/wou_top/final.gds`` then built the top on those views.

Slice
~~~~~

Synthesis, floorplan, placement and clock tree gave the figures of every
earlier rebuild (-21.9 ps after placement, -27.6 ps of setup and -40.1 ps
of hold at FF after the clock tree). From the global route on, this machine
gives clean rebuild 2's figures (and clean rebuild 1's at the global route)
and not those of clean rebuild 3, which ran on another machine of the same
kind with the same thread count:

=================================  ===================  ===================  ===================
Figure                             Clean rebuild 2      Clean rebuild 3      Clean rebuild 4
                                   (``b6ce365``)        (``7f5f7c7``)        (``ab81140``)
=================================  ===================  ===================  ===================
global route stage, setup at SS    not recorded         -51.6                -45.0 (TNS -2,897)
extracted route, setup at SS       -38.1                -40.7                -38.1
extracted route, hold at FF        -27.1                -31.1                -27.1
hold pads of the repair stage      2,113                2,260                2,113
pads of the swap stage             10                   27                   22 (2 at SE pins)
pads removed by ``route_area``     no stage             399 (on a copy)      97
final stage, setup at SS           +5.5                 +5.6                 +3.4
final stage, hold at FF            +4.9                 +0.4                 +1.3
cells                              33,666               33,865               33,581
utilization (cell check)           54.94%               55.08%               54.90%
hold buffers (cell check)          not counted in full  6.84% (4,414)        6.50% (4,165)
=================================  ===================  ===================  ===================

The repair stage routed the whole block again from its guides and ended
with no violation. The swap stage then swapped 4 cells, split 10 load
groups, padded 20 hold pins and 2 SE pins and routed 81 nets again::

   route_swap: hold round 6, 1 pins padded, hold 4.1 ps
   route_swap: 2 scan enable pins padded, scan_en hold 5.5 ps
   route_swap: 0 violations after routing the 81 touched nets

``route_area`` needed to take out only 7.0 um2 here::

   route_area: utilization 54.94%, target 54.90%, 7.0 um2 to remove
   route_area: 710 pads with room at FF, 354 pads on port paths kept
   route_area: 97 pads removed, 7.1 um2, utilization 54.90%
   route_area: 0 violations after routing the 72 touched nets

Of the 4,165 hold buffers left, 2,057 come from ``repair_timing``, 2,086
from the repair stage and 22 from the swap stage. The cell check on the
final database passes: hold buffers 6.50% of cell area, SLVT 14.2% of
cells, utilization 54.90%.

Top
~~~

The top was built on those views in 1 h 39 min (top route 15,
``runs/wou_top_route.rst``). Detailed routing took 4,617 s and left one
M6 short at the east edge of ``u_slice_3``. The final stage reads -11.1
ps of setup at SS on one request lane into ``u_slice_7`` and +5.4 ps of
hold at FF.

Make signoff of ab81140
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` then ran in the same
checkout and rebuilt nothing. It took 1 h 12 min and exited with an error
on the top's sign-off:

==============================  ==========================================
Step                            Result
==============================  ==========================================
wou_slice sign-off (-j 12)      SIGNOFF PASS, 27 passed, 11 min; setup
                                +3.6 ps at SS, hold +4.6 ps at FF
wou_top sign-off (-j 8)         SIGNOFF FAIL, 26 passed, 1 h 1 min; slack
                                fails (setup -10.8 ps at SS, from
                                ``req_data[1844]`` to ``u_slice_7``, 1 of
                                6,812 endpoints), routing fails (the M6
                                short); hold +5.2 ps at FF, DRC on the
                                command's 486 windows passes
scan flush                      pass, slice 8 chains, unit 68 chains
flat timing                     pass: func +1.1 ps at SS, +143.8 ps at
                                FF; hold +24.9 ps at SS, +5.2 ps at FF in
                                both modes; both bad inputs rejected
flat clock                      pass: insertion 572.0 ps, skew 80.4 ps at
                                SS, clock-pin slew 36.1 ps at TT
cell check                      pass: slice utilization 54.90%, hold
                                buffers 6.50% slice and 4.11% top, SLVT
                                14.2% and 1.7%, channels 8.64 um; all six
                                bad inputs rejected
scan_en check                   pass at both levels; held ``scan_en``
                                rejected
==============================  ==========================================

The flat unit meets setup on the same lane (+1.1 ps), because it times the
slice's own input wires where the top's run uses the slice's timing view
with the derates' share. The slice's figures went to ``runs/signoff.csv``,
and so did the top's, failing slack included. The slice of this rebuild
meets its utilization band and is signed off at HEAD; the top is not
(``signoff/pending``). A scripted repair of both misses on the routed top
was tried and stopped (``runs/wou_top_route.rst``).

Top rebuilt at ``e906f21``
--------------------------

The lane placement and clock trim changed at ``8a5df06`` and ``e906f21``.
In the same build folder, make found the slice's inputs unchanged and
rebuilt only the top, from placement (top route 17, 8 threads): placement
to global route 26 min, detailed routing 70 min, repair, trim and final
stage about 10 min. The make signoff of ``e906f21`` then gave SIGNOFF PASS
at both levels (``runs/signoff_wou_top.rst``). A rebuild from an empty
folder at ``e906f21`` was not run.
