Unit top sign-off, first full run
=================================

``signoff run signoff/wou_top.toml --record`` on commit ``d7607e0``, with the
top at its clock tree stage. The top has no routed database, so every check
that reads ``build/wou_top/final.odb`` stops with an error and fails. The run
took 7 minutes.

.. code-block:: text

   SIGNOFF FAIL wou_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels;
   not applicable: frozen, rebuilt, faults, record

Passed: lock, size, design, bench, coverage, mutants and goals. The bench
ran the sustained workload at the unit (one write per port per cycle, 16
acknowledgments per cycle, 9.755 with uniform ports, a release every three
cycles), and the synthesized top has 27,953 cells. Every failed check
failed for the same reason (``files.odb: there is no file
build/wou_top/final.odb``) and stands in ``signoff/pending`` under that
reason until the top is routed. Gate-level simulation passed 10 of its 11
items, those that need only the synthesized netlist.

Second full run, routed top
---------------------------

``signoff run signoff/wou_top.toml -j 11 --record`` on the routed top of
``5f0c296`` (second route) with the views and GDS of the slice's third
route (``6828f67``). The run took 69 minutes, most of it in DRC (459 of the
die's 2,295 windows, the command's sample) and routing.

.. code-block:: text

   SIGNOFF FAIL wou_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings,
   placement, macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained,
   exceptions; open: structure, routing, ir, drc, lvs, slack, electrical, levels;
   not applicable: frozen, rebuilt, faults, record

The fifteen checks under "failed" failed only on their ``signoff/pending``
rows of the first run, which said the top had no routed database: every
other item of those checks passed, among them equivalence, gate-level
simulation, the RTL checks, crossings, placement, macros, the grid
(DR-16), antennas and the parasitics and corner checks. Those rows are now
removed. Power is 345.3 mW, of which 306.9 mW are the 40 RAMs' estimates.

``structure`` failed on ten unread inputs, ``cfg_data[25:16]``, the
reserved field of a configuration packet. They are now listed under
``[[allow]]`` with that reason, and a run of ``--only structure`` after the
change passed every item but the stale pending row.

Open items:

===================  =====================================================  ==========================================
Check and item       Figure                                                 Cause
===================  =====================================================  ==========================================
slack setup          -2,191 ps at SS, 1,005 of 6,812 endpoints              bus wires detoured around the turns
slack output setup   -1,439 ps at SS (``tag_data[35]``), 129 endpoints      same
slack hold           -41.2 ps at FF, ``rel_ready[5]`` to ``u_slice_5``      hold repair would break the slice's setup
electrical           696 pins over 320 ps (worst 3,868 ps), 12 over 92 fF   the detoured wires
routing              114 violations (81 spacing, 26 shorts)                 four passes of the detailed router
drc                  14 markers in 4 rules (M4.S.1, M4.AUX.3, M5.S.2,       the router violations left
                     M6.S.1)
lvs                  5 shorts, no opens                                     the router shorts left
ir                   7.63% on VDD (53.4 mV), 7.26% on VSS, limit 2.0%       drop inside ``u_slice_2`` from the M9 pins
levels               the slice is open                                      the slice's own open items
===================  =====================================================  ==========================================

The DRC markers and the LVS shorts sit at the router's violations, in the
channel turns (x = 176 to 180 um) and at the column's east edge
(x = 320 um). The drop figure is the first for the top, with the supplies
taken at its 13 M9 pin shapes. It was not analysed further.



Fourth run
----------

``signoff run signoff/wou_top.toml --record -j 8`` on top route 4
(``e8d884e``, the slice views of slice route 5). The run took 2 hours, most
of it in DRC on the 486 windows that the command cuts from the die.

.. code-block:: text

   SIGNOFF FAIL wou_top (not signed off): 25 passed; failed: drc;
   open: slack, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

``drc`` passed every item of the deck and failed only because its pending
row (from the routed top of ``5f0c296``) no longer covered a failure; the
row is removed. The windows hold many markers of classes that stock blocks
also break, which the check accepts (``V7.M8.AUX.2`` under the grid's M8
straps among them).

==============  ======  =========================================================
Check           Result  Figure
==============  ======  =========================================================
slack           open    setup -17.8 ps at SS, ``req_data[1814]`` to
                        ``u_slice_7/req_data[22]``, 6 of 6,812 endpoints; every
                        hold item passes
electrical      open    429 pins over the 320 ps slew limit at SS (worst
                        425 ps), 125 at TT, 162 at FF; capacitance and fanout pass
levels          open    the slice level is not signed off
drc             pass    every deck item (the failure was the stale pending row)
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.72% on VDD (5.02 mV), 0.67% on VSS (4.67 mV), limit 2.0%
routing         pass    every rule item
mutants         pass    survivors 18 (all), 95 and 106 (control)
others          pass    lock, size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, power, gatesim, exceptions, clocks, constrained,
                        sdc, goals
==============  ======  =========================================================

The setup misses are the low data bits of ``u_slice_7``, behind the
longest turns in the strip. The slew misses are the hub's logic inputs
(``AN`` and ``BN`` pins of 188 gates) and the scan enable pins of the hub's
skid, sum and acknowledgment registers. The top's repair at global route
estimates every wire as M7 and keeps ``scan_en`` under case analysis, and
its repair after routing only swaps flavours, so neither sees these nets as
routed. The next top build should repair slew at global route with
``scan_en`` free and a margin, as the slice does. That change was not made
or run here.

Fifth run: top route 5
----------------------

The fifth run (``-j 8``, 1 h 54 min) judged top route 5 (``68d807c``) with
the slice views of slice repair stage 7 (``ed4af0c``).

.. code-block:: text

   SIGNOFF OPEN wou_top (not signed off): 26 passed; open: slack, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

==============  ======  =========================================================
Check           Result  Figure
==============  ======  =========================================================
slack           open    setup -49.6 ps at SS, ``req_data[711]`` to
                        ``u_slice_2/req_data[199]``, 8 of 6,812 endpoints (TNS
                        -162 ps); every hold item passes (+1.6 ps at FF)
electrical      open    3 pins over the 320 ps slew limit at SS, TT and FF
                        (worst 685 ps at ``lane_req_data_711__2/A``), was 429
levels          open    the slice level is open
drc             pass    every deck item, 486 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.73% on VDD (5.08 mV), 0.67% on VSS (4.68 mV), limit 2.0%
routing         pass    every rule item
mutants         pass    29 of 30 and 18 of 20; survivors 18 (all), 95 and 106
                        (control)
others          pass    lock, size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, power, gatesim, exceptions, clocks, constrained,
                        sdc, goals
==============  ======  =========================================================

The slew repair on M2 estimates cleared the hub's logic inputs and scan
enable pins. The three pins left, and the worst setup paths, sit behind
lane segments that the router detoured, and the reset reaches
``u_slice_5`` to ``u_slice_7`` late through the wire buffers that the same
repair put on its long nets (``runs/wou_top_route.rst``). Clock latency is
508.6 ps at SS, skew 22.6 ps and port skew 10.8 ps; power is 41.3 mW with
the RAMs estimated.

The run's levels check ran at its start, while slice sign-off run 7 was
still running, and read that no run of the slice had judged its GDS. A
``--only levels`` run made after the slice's run had ended reads its
report as OPEN, which is the item's pending reason.

Sixth run: top route 6
----------------------

The sixth run (``5d5839b``, 1 h 38 min at 8 cores) judged top route 6,
whose lane segments follow their planned guides, on the views of slice
repair stage 11, after slice sign-off run 11 had passed.

.. code-block:: text

   SIGNOFF OPEN wou_top (not signed off): 28 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, faults, record

==============  ======  =========================================================
Check           Result  Figure
==============  ======  =========================================================
slack           open    setup -23.2 ps at SS, ``req_data[1807]`` to
                        ``u_slice_7/req_data[15]``, 4 of 6,812 endpoints (TNS
                        -50.7 ps); every hold item passes (+2.2 ps at FF)
electrical      pass    no pin over a limit (3 in run 5)
levels          pass    the slice's report says PASS (slice sign-off run 11)
drc             pass    every deck item, 486 of 2,430 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.73% on VDD (5.08 mV), 0.84% on VSS (5.87 mV, in
                        ``u_slice_1``), limit 2.0%
routing         pass    every rule item
mutants         pass    29 of 30 and 18 of 20; survivors 18 (all), 95 and 106
                        (control)
others          pass    lock, size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, power, gatesim, exceptions, clocks, constrained,
                        sdc
==============  ======  =========================================================

The four setup misses are the low data bits of ``u_slice_7`` at the end of
the longest turns of the south strip. Their lanes carry six repeaters at
110 to 140 um spacing, set for M7, and the first segments run on M4 and
M6 across the strip: ``req_data[1807]``'s first segment arrives with
157 ps of slew and 51.8 ps of wire delay. The reset paths to ``u_slice_5``
to ``u_slice_7`` that the record of run 5 names did not miss there: that
run's report gives them +61 to +103 ps, later than in route 4 but with
room, and run 6 lists no reset path among its misses. Clock latency is
508.3 ps at SS, skew 22.6 ps and port skew 10.3 ps. Power is 353.1 mW,
which now counts each slice with the 39.0 mW of its own run, RAMs
estimated.

Top route 9 of the clean build
------------------------------

The sign-off command ran on top route 9's final views (clean build,
``720d052``, slice ``b6ce365``) in a scratch checkout of ``720d052``
whose build folder held those views and the slice's passing run, at
``-j 6`` beside other runs, in 2 h 11 min. That checkout had no locked
limits beside it, so ``lock`` was not applicable, and the run was not
recorded.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 579 s
           fail slew/func/SS: 11 pins over; worst lane_req_data_617__1/A 0.4858 ns (at most 0.32), lane_req_data_612__1/A 0.4642 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed, 581 s
           fail hold/func/FF: -0.00653 ns (at least 0), ack_data[305] to u_ack_hub.g_input[13].u_skid.head_data[19]_reg/D; 39 of 6812 endpoints miss, by 0.07029 ns in all
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.002713, recorded as -0.023202 (within 0.02)
   SIGNOFF FAIL wou_top (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
slack           open    setup +2.7 ps at SS; hold -6.5 ps at FF in both modes,
                        39 endpoints (hub inputs and scan links)
electrical      fail    11 pins over the slew limit at SS, 4 at FF and TT: lane
                        repeater inputs behind hold buffers (486 ps worst)
record          fail    the setup figure moved from the recorded -23.2 ps
levels          pass    the slice's report says PASS (clean build)
drc             pass    0 violations
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.84% (5.91 mV), limit 2.0%
mutants         pass    29 of 30 and 18 of 20; survivors 18, 95 and 106, as
                        in route 13
others          pass    size, design, structure, placement, grid, equiv, bench,
                        macros, parasitics, corners, crossings, power, rtl,
                        coverage, routing, gatesim, exceptions, clocks,
                        constrained, sdc
==============  ======  =========================================================

The slew misses sit on lane segments that hold buffers split off. Their
nets no longer carry the lane names, so the route stage left them on
CUGR's guides, and the worst ran from its hold buffer at the top of the
strip west to the west strip, up on M7 and back 117 um on M4 to its lane
repeater (270 um of wire for 80 um of distance). The route stage now
knows a lane segment by a lane repeater at either end (``7e80ec8``), which
puts 21 segments on their planned guide on route 11's global route
instead of 15. The hold misses are those of the final stage (Top route 9
in the route record). Clock latency is 510.3 ps at SS, skew 34.9 ps and
port skew 18.8 ps. Power is 355.4 mW, RAMs estimated.


Top route 12 in make signoff of 6b05cf7
---------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean build's
checkout of ``6b05cf7`` ran the top's sign-off on top route 12
(``daf9aeb``, slice views over the input slew) at ``-j 8``, beside the
slice's run, in 1 h 27 min. That checkout has no locked limits beside it,
so ``lock`` was not applicable.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        30 of 30 items passed, 279 s
   PASS  drc          3 of 3 items passed, 4974 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wou_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL wou_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed: setup +4.0 ps at SS and hold +10.5 ps at FF
(both by the slice views as given), no pin over a slew, capacitance or
fanout limit, DRC on the deck's 486 windows, LVS traced to the cells' and
slices' pins, IR, mutants (survivors 18, 95 and 106, each proved equivalent in the
mutation record), routing, clocks, sdc, constrained and
exceptions. Power read 41.3 mW: each slice copy counts with its own run's
power, and this run found none.

``levels`` failed because both runs started together and the slice's run
empties its folder first, so the top found no passing slice report. A
``--only levels`` run made after the slice's run passes. ``make signoff``
now runs the slice's sign-off first (``51ae33e``).

The top's run alone, after the slice's
--------------------------------------

The top's sign-off ran again in the same checkout of ``6b05cf7``, on the
same top route 12 and after the slice's passing run, with ``-j 12 --record``
(1 h 21 min): SIGNOFF PASS, 28 passed, with ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable.

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
slack           pass    setup +4.0 ps at SS, hold +10.5 ps at FF in both modes
                        (the slices timed by their views over the input slew)
electrical      pass    no pin over a slew or capacitance limit
clocks          pass    latency 496.3 ps, skew 16.7 ps and port skew 8.5 ps over
                        the top's own registers, clock-pin slew 21.5 ps
levels          pass    the slice's report says PASS on the same GDS and RTL
drc             pass    0 violations on the deck's 486 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.84% (5.91 mV), limit 2.0%
power           pass    355.5 mW, of which 314.2 mW are the eight slices at
                        their own run's power (RAMs estimated)
mutants         pass    29 of 30 and 18 of 20; survivors 18 (all), 95 and 106
                        (control), each proved equivalent in the mutation record
others          pass    size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, routing, gatesim, exceptions, constrained,
                        sdc, goals
==============  ======  =========================================================

The figures went to ``runs/signoff.csv``. The slack is judged on the slice
views as given, which leave the slice's derates out of their input checks;
the flat unit of the same build misses setup by 10.2 ps at SS
(``runs/flat_final.rst``).

Top route 13 in make signoff of f702f32
---------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean
checkout of ``f702f32`` (clean rebuild 3: slice ``7f5f7c7``, top route 13)
rebuilt nothing, ran the slice's sign-off at ``-j 12`` (17 min, SIGNOFF
PASS, 27 passed) and then the top's at ``-j 8`` beside the project's
checks, in 1 h 32 min. The checkout has no locked limits beside it, so
``lock`` was not applicable.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 363 s
   PASS  drc          3 of 3 items passed, 5517 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS wou_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
slack           pass    setup +2.7 ps at SS, hold +10.8 ps at FF in both modes
                        (the slices timed by their views over the input slew,
                        with the derates' share); 18,416 endpoints timed
electrical      pass    no pin over a slew or capacitance limit
clocks          pass    latency 504.7 ps, skew 20.0 ps and port skew 10.1 ps over
                        the top's own registers, clock-pin slew 22.9 ps
levels          pass    the slice's report of the same make signoff says PASS
drc             pass    0 violations on the deck's 486 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.85% (5.93 mV) on VSS, 0.75% (5.24 mV) on VDD, limit 2.0%
power           pass    357.7 mW, each slice counted at the 39.46 mW of its own
                        run (RAMs estimated)
mutants         pass    29 of 30 and 18 of 20; survivors 18 (all), 95 and 106
                        (control), each proved equivalent in the mutation record
others          pass    size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, routing, gatesim, exceptions, constrained,
                        sdc, goals
==============  ======  =========================================================

The figures went to ``runs/signoff.csv``. The flat unit of the same build
passes setup (+2.7 ps at SS) and hold (+5.2 ps at FF) in the same make
signoff (``runs/flat_final.rst``). The make signoff itself exited with an
error, on the cell check's slice utilization alone (55.08%, band 53 to
55%); every other project check passed (``runs/clean_rebuild.rst``).

Top route 15 in make signoff of ab81140
---------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean
checkout of ``ab81140`` (clean rebuild 4: the slice with ``route_area``,
top route 15) rebuilt nothing and ran the top's sign-off at ``-j 8`` after
the slice's passing run, in 1 h 1 min:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 330 s
           fail setup/func/SS: -0.010794 ns (at least 0), req_data[1844] to u_slice_7/req_data[52]; 1 of 6812 endpoints miss, by 0.01079 ns in all
   FAIL  routing      5 of 6 items passed, 1543 s
           fail rules/Short/M6: 1 in .../wou_top/routing/violations.txt: inst:u_slice_3 and net9929 at 319.955 251.600 um
   PASS  drc          3 of 3 items passed, 3663 s
   SIGNOFF FAIL wou_top (not signed off): 26 passed; failed: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
slack           fail    setup -10.8 ps at SS on one request lane into
                        ``u_slice_7``; hold +5.2 ps at FF in both modes;
                        18,416 endpoints timed
routing         fail    one M6 short at the east edge of ``u_slice_3``
electrical      pass    no pin over a slew or capacitance limit
clocks          pass    latency 501.0 ps, skew 23.0 ps and port skew 12.2 ps over
                        the top's own registers, clock-pin slew 21.1 ps
levels          pass    the slice's report of the same make signoff says PASS
drc             pass    0 violations on the deck's 486 of 2,430 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.84% (5.91 mV), limit 2.0%
power           pass    355.8 mW, each slice counted at the 39.27 mW of its own
                        run (RAMs estimated)
mutants         pass    29 of 30 and 18 of 20; survivors 18, 95 and 106, as
                        in route 13
others          pass    size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        macros, gatesim, exceptions, constrained, sdc, goals
==============  ======  =========================================================

The figures went to ``runs/signoff.csv``. The flat unit of the same build
passes setup on the same lane (+1.1 ps at SS, ``runs/flat_final.rst``).
Both misses stand in ``signoff/pending``; the cause and a stopped repair
trial are in ``runs/wou_top_route.rst``.

Make signoff of ``e906f21``: top route 17
-----------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean
checkout, in the build folder of clean rebuild 4, rebuilt the top from
placement with the new lane placement and clock trim (top route 17,
``runs/wou_top_route.rst``) and kept the slice, whose inputs had not
changed since ``ab81140``. The slice's run gave SIGNOFF PASS with the
figures of the run above. The top's run took about 58 min at ``-j 8``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 287 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 3444 s
           note: the deck ran on 486 of the die's 2430 windows; --seed draws others
   SIGNOFF PASS wou_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============  ======  =========================================================
Check           Result  Figures
==============  ======  =========================================================
slack           pass    setup +5.7 ps at SS; hold +5.1 ps at FF in both modes;
                        18,416 endpoints timed
routing         pass    no violation
clocks          pass    latency 510.3 ps, skew 21.1 ps and port skew 11.1 ps over
                        the top's own registers, clock-pin slew 22.6 ps
levels          pass    the slice's report of the same make signoff says PASS
drc             pass    0 violations on the deck's 486 of 2,430 windows
lvs             pass    metal and vias traced to the cells' and slices' pins
ir              pass    0.84% (5.91 mV, VSS), limit 2.0%
power           pass    357.3 mW, each slice counted at the 39.27 mW of its own
                        run (RAMs estimated)
mutants         pass    29 of 30 and 18 of 20; survivors 18, 95 and 106
others          pass    size, design, structure, placement, equiv, bench,
                        rtl, crossings, parasitics, corners, grid, coverage,
                        electrical, macros, gatesim, exceptions, constrained,
                        sdc, goals
==============  ======  =========================================================

The scan flush of both final netlists, the flat timing and flat clock
check (``runs/flat_final.rst``), the cell check (top hold buffers 3.99%,
3,454; SLVT 2.0%) and the ``scan_en`` check passed, each with its bad
inputs rejected, and make signoff ended with status 0. The figures went to
``runs/signoff.csv``. The DRC deck ran on a fifth of the top's windows,
as the command chooses; the other windows were not checked.
