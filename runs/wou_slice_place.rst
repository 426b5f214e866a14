Placed slice at the trial netlist
=================================

``make place-wou_slice`` at commit ``0303fc7``'s RTL, constraints and the
flow scripts of the landing commit: Yosys synthesis at the slow corner, the
floorplan of the plan (payload and header stores west, counter banks east),
scan swap, timing-driven global placement, scan stitch into eight chains,
detailed placement and repair, then timing at SS with ideal clocks (450 ps
latency), scan flops, clock gates, 5% OCV, 10% on the SRAMs and 30 ps
uncertainty.

=====================  ==================  ==================
Figure                 First placement     This run
=====================  ==================  ==================
cells                  27,245              26,849
utilization            44.1%               53.7%
core area (um2)        18,439              15,070
setup WNS at SS        -106.6 ps           -58.1 ps
setup TNS at SS        -20,159 ps          -18,440 ps
hold WNS at FF         -6.6 ps             -6.0 ps
SLVT share of cells    13.8%               13.1%
=====================  ==================  ==================

The first placement missed by 106.6 ps at ``rel_data``, which then left the
slice through a three-way beat select after its registers, and at
``req_ready``, which was a register ANDed with the slice's reset register
after its whole fanout tree. Both now come straight from registers (commits
``7a13ed7`` and ``894c0e7``), and the core was shrunk to 54% utilization.

The worst paths of this run, from ``place.setup.rpt``:

.. code-block:: text

   Startpoint: rel_ready (input port clocked by core_clk)
   Endpoint: rel_data[87]_reg
                       640.0 1090.0 v input external delay
   ...  place1352/Y (BUFx16f_ASAP7_75t_L)  fanout 5, 18.7 fF
                             -58.1   slack (VIOLATED)

   Startpoint: tag_data[4]_reg
   Endpoint: tag_data[4] (output port clocked by core_clk)
        103.2  553.2 ^ tag_data[4]_reg/QN (SDFHx1_ASAP7_75t_L)
                             -58.0   slack (VIOLATED)

``rel_ready`` arrives 640 ps into the cycle (the slice's derived budget) and
then selects the next beat of all 128 ``rel_data`` registers, so its fanout
tree is the path. The tag outputs have 150 ps inside the slice by the derived
budget, and an SDFHx1 driving the output buffer takes 103 ps of it. Both are
open: the next RTL change loads the next release beat into a register ahead
of ``rel_ready``, and the tag registers need a stronger driver or a share of
the top's route margin. The scan outputs miss by 54 ps in functional mode,
where they carry nothing, because the west chain ends lie about 260 um from
the east-edge pins.

Not run: clock tree, routing, extraction. Slack here rests on ideal clocks
and estimated wires, and the SRAM figures on typical-only views, so every
figure is an estimate.

Third placement
---------------

The next release beat is now chosen by the beat state alone, so ``rel_ready``
drives only the beat register's clock-gate enable (commit ``f53c106``). The
same flow then gave:

=====================  ==================
Figure                 Placement 3
=====================  ==================
cells                  27,219
utilization            53.9%
setup WNS at SS        -57.6 ps
setup TNS at SS        -593 ps
hold WNS at FF         -6.2 ps
SLVT share of cells    11.1%
=====================  ==================

.. code-block:: text

   scan_out[0] (output)                  700.0  757.6  -57.6 (VIOLATED)
   scan_out[5] (output)                  700.0  741.3  -41.3 (VIOLATED)
   tag_data[20] (output)                 600.0  630.4  -30.4 (VIOLATED)
   tag_data[6] (output)                  600.0  622.4  -22.4 (VIOLATED)

The ``rel_ready`` paths are gone from the list. Only the scan outputs, which
carry nothing in functional mode and miss because the chain ends lie far from
the east-edge pins, and the tag outputs remain. Without the scan outputs the
worst slack is -30.4 ps, 3% of the period.

Fourth and fifth placements
---------------------------

The scan chains were cut as bands across the slice's long side, so most
chains ended far from the east-edge ``scan_out`` pins. The stitch now cuts
the slice into eight strips along its length, one a chain, and runs each
chain out along the lower half of its strip and back along the upper half,
so both ends lie at the east edge (``scan_walk loops``). Chain wire is
9,155 um for 5,070 flops. The place stage also lifts the ``scan_en`` case
analysis while it buffers ports and repairs slew, because under it both
steps skipped the net and left a 66 ns slew on its 5,339 pins.

Placement 5 differs from placement 4 only in the ``rel_ready`` budget, which
went from 640 to 560 ps after the first clock tree (see the budget document's
functional budgets).

=====================  ===============  ===============
Figure                 Placement 4      Placement 5
=====================  ===============  ===============
cells                  27,284           27,280
utilization            54.1%            54.1%
setup WNS at SS        -22.1 ps         -32.4 ps
setup TNS at SS        -182 ps          -2,775 ps
hold WNS at FF         -6.2 ps          -6.2 ps
SLVT share of cells    10.7%            12.1%
=====================  ===============  ===============

The scan outputs now meet their functional budget. In placement 4 the tag
outputs were the worst (-22.1 ps at ``tag_data[20]``). In placement 5 the
worst endpoints are the drain tracker's ``head_space`` registers
(-30.6 ps), because the tighter ``rel_ready`` budget moved the timing-driven
placement. Both are within 5% of the period. Placement 4 ran on a working
tree that still had the 640 ps budget, and placement 5 on commit ``d866377``, the commit that
adds this record. Both used 8 threads.

Sixth placement
---------------

The same flow on the RTL of commit ``319c50d``, whose input buffer and
release clock gates open without ``req_valid`` and ``rel_ready``, gave
-33.9 ps WNS, -1,998 ps TNS and -6.0 ps of hold at FF with 27,020 cells at
54.0% utilization. Synthesis gave 26,475 cells.
