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

