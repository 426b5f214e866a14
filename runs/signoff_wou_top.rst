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
