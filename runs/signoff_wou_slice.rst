Slice sign-off, first full run
==============================

``signoff run signoff/wou_slice.toml --record`` on the routed slice of commit
``bfedfe7`` (final stage of the second route attempt), with the listed
unread inputs of ``cfg_window`` added to the configuration. Both modes
(``func``, ``shift``) were timed at SS, TT and FF on freshly extracted
parasitics. The run took 13 minutes. Its figures are in ``runs/signoff.csv``,
which the command writes.

.. code-block:: text

   SIGNOFF FAIL wou_slice (not signed off): 24 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Passed: lock, placement, grid, size, structure, macros, design, crossings,
equiv, parasitics, corners, coverage, bench, lvs, exceptions, constrained,
sdc, routing, drc, gatesim, power, mutants, ir and rtl. The DRC deck ran on
39 of the die's 192 windows (the command's sample), and LVS traced metal and
vias to the cells' pins, since the kit has no LVS deck. Power is 38.6 mW,
with the RAMs' figures estimates.

Failed items:

============================  ==========================================  ============================================
Check and item                Figure                                      Cause
============================  ==========================================  ============================================
slack setup/func/SS           -129.2 ps, 174 of 11,511 endpoints          ``rel_ready`` to the release beat register
slack output_setup/func/SS    -3.2 ps, 2 of 165 endpoints                 ``tag_data[20]``
slack hold, every corner      -29.7 ps at FF, 82 endpoints                scan inputs of the release registers
electrical slew               294 pins at SS, worst 631 ps (limit 320)    the scan enable nets to the clock gates
clocks slew/TT                69.8 ps (limit 60), 22 of 5,070 pins        registers of the staging beat gates
============================  ==========================================  ============================================

The first run, before the ``[[allow]]`` entry, also failed ``structure``:
``cfg_window[4]`` and ``cfg_window[9]`` are read by nothing, because the
slice keeps each port's window less two in four bits (2 to 16 becomes 0 to
14). They are now listed with that reason. That run's ``record`` check
failed because ``runs/signoff.csv`` had no row for the slice yet.

The scan enable slew has one cause: the flow reads the functional
constraints, which hold ``scan_en`` at 0, so ``repair_design`` never sees the
slew on its nets. Those nets need repair in the flow with ``scan_en`` free,
from placement on. The setup miss needs the release beat registers nearer
the west pins or clocked later, and the hold misses need repair on
extracted parasitics. Each stands in ``signoff/pending``.

The unit top's run is in the top sign-off record.

Second full run
---------------

The same command on the slice rebuilt from its clock tree stage by the flow
of ``6828f67``, in which the tree and global-route stages repair slew with
``scan_en`` free. The slice routed with 0 router violations in 42 minutes
(8 threads). The run took 28 minutes.

.. code-block:: text

   SIGNOFF OPEN wou_slice (not signed off): 24 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The same 24 checks pass. DRC again ran on 39 of 192 windows, and power is
38.4 mW (an estimate, as before). The three failing checks are now listed in
``signoff/pending``, so the verdict reads open.

============================  =================================  =================================
Check and item                First run (``bfedfe7``)            Second run (``6828f67``)
============================  =================================  =================================
setup/func/SS                 -129.2 ps, 174 endpoints           -153.0 ps, 1,329 endpoints
output_setup/func/SS          -3.2 ps, 2 endpoints               -6.4 ps, 3 endpoints
hold/func/FF                  -29.7 ps, 82 endpoints             -12.3 ps, 65 endpoints
slew/func/SS                  294 pins, worst 631 ps             56 pins, worst 364 ps
clock-pin slew at TT          69.8 ps, 22 pins                   72.2 ps, 19 pins
port skew at SS               within 50 ps                       61.4 ps, 24 of 750 port registers
============================  =================================  =================================

Freeing ``scan_en`` took the slew misses from 294 pins to 56, and the worst
from 631 to 364 ps, now on the beat registers' SE pins and on ordinary
signal pins. The hold miss moved from the scan inputs to the release payload
registers' D pins, and shrank. Setup got worse: ``rel_ready`` still reaches
the release beat registers 153 ps late. The port skew miss is on the
``rel_data`` registers, whose gated clock arrives 61 ps after the mean of
the port registers.


Third full run
--------------

The same command (``-j 6``, ``--record``) on the slice rebuilt from
synthesis by the flow of ``6c017cf``: the spread request field, the new
request budgets with the 40 ps hold margin on the release, acknowledgment,
configuration, reset and scan ports, the balanced clock tree, and the RTL
in which ``rel_ready``, ``req_valid`` and the flag bit reach only the final
select of their registers. The slice routed with 0 router violations after
four passes. The run took 24 minutes.

.. code-block:: text

   SIGNOFF FAIL wou_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because its pending row no longer covered a failure:
every clock item passed, and the row is removed. The die area goal
(16,146.7 um2 against 16,147) passed.

===============================  ==========================  ===========================
Figure                           Second run (``6828f67``)    Third run (``6c017cf``)
===============================  ==========================  ===========================
setup/func/SS                    -153.0 ps, 1,329 endpoints  -41.9 ps, 295 endpoints
worst setup path                 ``rel_ready`` to beat regs  ``req_data[70]`` to
                                                             ``beat_data[70]_reg``
hold/func/FF                     -12.3 ps, 65 endpoints      -18.1 ps, 178 endpoints
hold/shift/FF                    passed                      -43.1 ps, 184 endpoints
slew/func/SS                     56 pins, worst 364 ps       41 pins, worst 381 ps
clock latency at SS              about 381 ps                258.5 ps
clock skew at SS                 not a figure then           26.8 ps
clock-pin slew at TT             72.2 ps, 19 pins over       passes (34.2 ps worst, any
                                                             corner)
port skew                        61.4 ps on 24 registers     12.1 ps
IR drop                          0.50%                       0.62% (4.37 mV)
power                            38.4 mW                     38.8 mW (RAMs estimated)
cells, utilization               31,044, 53.64%              31,232, 53.75%
mutants                          29 of 30, 19 of 20          29 of 30, 19 of 20
===============================  ==========================  ===========================

The ``rel_ready`` paths no longer appear among the misses. The setup misses
are the request data bits into the input buffer's entries: the port
driver, the input buffer, a hold buffer and the entry select take about
155 ps against the slice's 150 ps at an 820 ps budget, and the entries'
clock comes 40 ps ahead of the register chosen as the mean arrival. The
func hold misses are the same registers, which are clocked late at FF
relative to that mean. The two pull against each other, so the next fix is
in the tree (the input buffers' leaves balanced against the mean) or in the
budget, not in more repair.

The shift hold misses come from the 40 ps hold margin that this build put
on ``scan_in`` in the shift constraints. The flow repairs hold with the
functional constraints, where the scan paths are held still, so it never
repaired that margin. The margin has been taken off again
(``fdaebe2``); no run has yet been made on that change.

The slew misses are on the scan enable's SE pins of the link registers and
on a few signal pins. Repair at global route with a 20% margin did not
cover the extracted slew, which reads up to 30% above the global-route
estimate on these nets. They need repair on the routed database.


Fourth and fifth full runs
--------------------------

The same command (``-j 6``, ``--record``) on slice route 5 (``909a36c``):
the request inputs' 25 ps minimum delay, extraction with the cuts'
resistances and the repair stage on the routed database. The fourth run
(28 minutes) failed ``electrical`` only on its pending row, since no pin
is over a limit any more, and missed shift hold on the request data bits,
whose repair counted on the functional minimum delay. The shift
constraints then gave those inputs the same 25 ps (``3de80a8``), and the
fifth run used them.

.. code-block:: text

   SIGNOFF OPEN wou_slice (not signed off): 27 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ============================  ===============================
Figure                            Third run (``6c017cf``)       Fifth run (``909a36c``)
================================  ============================  ===============================
setup/func/SS                     -41.9 ps, 295 endpoints       -24.0 ps, 33 endpoints
worst setup path                  ``req_data[70]`` to           ``req_data[180]`` to
                                  ``beat_data[70]_reg``         ``beat_data[180]_reg``
hold/func/FF                      -18.1 ps, 178 endpoints       -5.6 ps, 18 endpoints
                                                                (``rel_ready`` to ``rel_data``)
hold/shift/FF                     -43.1 ps, 184 endpoints       -3.3 ps, 14 endpoints
                                                                (-28.3 ps in the fourth run)
slew/func/SS                      41 pins, worst 381 ps         none over
clock latency at SS               258.5 ps                      260.8 ps
clock skew at SS                  26.8 ps                       47.4 ps
port skew                         12.1 ps                       20.8 ps
clock-pin slew                    34.2 ps                       34.7 ps
IR drop, VDD and VSS              0.62%                         0.62% (4.37 mV) and 0.45%
power (RAMs estimated)            38.8 mW                       38.8 mW
mutants, all and control          29 of 30, 19 of 20            29 of 30, 19 of 20
================================  ============================  ===============================

Every other check passed, DRC (on the command's sample of 39 windows)
and LVS among them. The clock skew grew from 26.8 to 47.4 ps with the same
tree script: in this build the tree buffer above the input buffer's second
entries takes 58 ps at FF, and those entries are clocked 50 ps after the
mean there. That spread is the cause of what is left in ``slack``, as the
slice route record explains.

The mutant run has a new control survivor, number 94 (``flag_accept``
stuck at 1 in ``flag_accept & !list_empty``, in the logic of the stream
state's ``next_enable``), beside number 17 (``written_valid`` stuck at 1,
explained in Mutation runs). Number 94 has no test or argument yet and is
open.

Sixth and seventh runs: repair stages 6 and 7
---------------------------------------------

Both runs judged slice route 5 after the repair stage that skews clock
branches toward their slack, with the port budgets derived again from the
top's routes (``runs/route_eco.rst``). The sixth run (``4f29346``, 28 min
at 6 cores) failed ``sdc``: the flag and stream bits had taken a 70 ps
minimum delay while the configuration's ``req_data`` entry allows at most
35 ps::

   fail input_delay/func: req_data[122], req_data[123], req_data[124] and 9 more:
   [0.07, 0.79] ns against the mean clock arrival at SS (min at most 0.035, max at least 0.79)

It also missed hold by 1.4 ps at FF on 11 scan inputs of release data
registers. The seventh run (``ed4af0c``, 26 min) judged repair stage 7,
which keeps 70 ps for ``req_valid`` alone and pads hold to 8 ps.

.. code-block:: text

   SIGNOFF OPEN wou_slice (not signed off): 27 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ============================  ===============================
Figure                            Fifth run (``909a36c``)       Seventh run (``ed4af0c``)
================================  ============================  ===============================
setup/func/SS                     -24.0 ps, 33 endpoints        -22.6 ps, 19 endpoints
                                                                (TNS -128.1 ps)
worst setup path                  ``req_data[180]`` to          ``req_valid[1]`` to
                                  ``beat_data[180]_reg``        ``ready_q_reg`` (port 1)
hold/func/FF                      -5.6 ps, 18 endpoints         +4.1 ps
hold/shift/FF                     -3.3 ps, 14 endpoints         +4.1 ps
clock latency at SS               260.8 ps                      261.7 ps
clock skew at SS                  47.4 ps                       48.8 ps
port skew                         20.8 ps                       26.1 ps
clock-pin slew                    34.7 ps                       34.7 ps
IR drop, VDD and VSS              0.62% (4.37 mV) and 0.45%     0.62% (4.37 mV) and 0.45%
power (RAMs estimated)            38.8 mW                       38.8 mW
mutants, all and control          29 of 30, 19 of 20            29 of 30, 19 of 20
================================  ============================  ===============================

Every other check passed, DRC (on the command's sample of 39 windows),
LVS, electrical and the constraint check among them. The 19 setup misses
are the ready and position registers of both input buffers and a few
head entries, all behind ``req_valid`` and the request data bits at their
budgets. The ready register sits between ``req_valid`` (790 ps), the
``req_ready`` output (755 ps) and the configuration enables' 40 ps of hold
margin, so the repair stage finds no clock position for its branch. Mutant
94 is still a control survivor.

Eighth to eleventh runs: single registers skewed, SIGNOFF PASS
--------------------------------------------------------------

These runs judged the repair stages that also pad single registers at
their clock pins (``runs/route_eco.rst``), each in about 26 min at 6 cores.
Run 8 (repair stage 8) missed setup by 3.7 ps on six request entries and
failed the port skew of one release register that the stage had padded
twice::

   fail port_skew/func/SS/core_clk: 0.053423 ns (at most 0.05), rel_data[36]_reg/CLK at 0.3153, mean 0.2619

Run 9 (repair stage 9, no pad past 35 ps after the mean) passed the port
skew and missed setup by 2.0 ps on four request entries. Run 10 judged
repair stage 11, which adds the flavour swaps on the extracted stage; its
slack items all passed and the check failed only because
``signoff/pending`` still held a row for them::

   fail pending/*: nothing fails under the pending row wou_slice:slack: remove the row

It was stopped there, the row was removed, and run 11 judged the same
database (``5d5839b``):

.. code-block:: text

   SIGNOFF PASS wou_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

================================  ============================  ===============================
Figure                            Seventh run (``ed4af0c``)     Eleventh run (``5d5839b``)
================================  ============================  ===============================
setup/func/SS                     -22.6 ps, 19 endpoints        +3.3 ps
hold/func/FF and hold/shift/FF    +4.1 ps                       +3.8 ps
clock latency at SS               261.7 ps                      262.2 ps
clock skew at SS                  48.8 ps                       70.6 ps
port skew                         26.1 ps                       47.7 ps (limit 50)
clock-pin slew                    34.7 ps                       34.7 ps
IR drop, VDD and VSS              0.62% and 0.45%               0.62% (4.37 mV) and 0.45%
power (RAMs estimated)            38.8 mW                       39.0 mW
placed cells, utilization         31,834, 54.06%                31,924, 54.12%
mutants, all and control          29 of 30, 19 of 20            29 of 30, 19 of 20
================================  ============================  ===============================

The clock skew within the slice rose from 48.8 to 70.6 ps and the port
skew to within 2.3 ps of its limit, because the pads delay single
registers on purpose. The plan's 40 ps of spread for the slice tree is no
longer met, and the flat skew takes the difference. Mutants 17 and 94 still
survive, as in earlier runs. DRC ran on the command's sample of windows.

Clean rebuild 2
---------------

The slice built from an empty folder at ``b6ce365`` (8 threads) gives
SIGNOFF PASS with ``--record``. The run and the changes that made it close
are in the clean rebuild record.

================================  ===============================  ===============================
Figure                            Eleventh run (``5d5839b``)       Clean rebuild 2 (``b6ce365``)
================================  ===============================  ===============================
setup/func/SS                     +3.3 ps                          +6.3 ps
hold/func/FF and hold/shift/FF    +3.8 ps                          +3.8 ps
clock latency at SS               262.2 ps                         268.1 ps
clock skew at SS                  70.6 ps                          71.5 ps
port skew                         47.7 ps (limit 50)               46.7 ps (limit 50)
clock-pin slew                    34.7 ps                          36.1 ps
IR drop                           0.62% (4.37 mV)                  0.62% (4.37 mV)
power (RAMs estimated)            39.0 mW                          39.3 mW
placed cells, utilization         31,924, 54.12%                   33,666, 54.94%
mutants, all and control          29 of 30, 19 of 20               29 of 30, 19 of 20
================================  ===============================  ===============================

In make signoff of ``6b05cf7``
------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean build's
checkout of ``6b05cf7`` ran the slice's sign-off on the same slice
(``b6ce365``'s stages, unchanged), beside the top's run, at ``-j 4``:
SIGNOFF PASS, 27 passed, in 31 min. Every figure equals clean rebuild 2's
above (setup +6.3 ps at SS, hold +3.8 ps at FF, latency 268.1 ps, skew
71.5 ps, port skew 46.7 ps, clock-pin slew 36.1 ps, IR 0.62%, 39.3 mW,
mutants 29 of 30 and 19 of 20). That checkout has no locked limits beside
it, so ``lock`` was not applicable.

In make signoff of ab81140
--------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the clean
checkout of ``ab81140`` (clean rebuild 4, with the ``route_area`` stage)
ran the slice's sign-off at ``-j 12``: SIGNOFF PASS, 27 passed, in 11 min,
with ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``
and ``record`` not applicable. An earlier run on the same slice at ``-j 6``
(not recorded, 13 min) gave the same figures and passed ``record`` against
clean rebuild 3's.

================================  ===============================
Figure                            Clean rebuild 4 (``ab81140``)
================================  ===============================
setup at SS                       +3.6 ps
hold at FF                        +5.1 ps func, +4.6 ps shift
clock latency, skew, port skew    268.1 ps, 71.5 ps, 46.7 ps
clock-pin slew                    36.1 ps
IR drop                           0.62% (4.37 mV)
power                             39.3 mW (RAMs estimated)
cell area, utilization            4,673.3 um2, 54.90%
DRC                               0 on the command's 39 of 192 windows
mutants, all and control          29 of 30, 19 of 20
================================  ===============================

The clock figures equal clean rebuild 2's, whose routed slice this
machine reproduced up to the swap stage.
