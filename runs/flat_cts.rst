Flat timing and clock tree of the unit, clock tree stage
========================================================

``scripts/run_flat_timing.sh --stage cts`` and
``scripts/run_check_cells.sh --stage cts`` on the clock tree databases of
both levels (slice of ``23a5402``, top of ``b77f141``). The netlists and
SPEF files were written from copies of the databases with placement
estimates, since the levels were not routed yet, so every figure here is an
estimate. The top's netlist links the slice netlist in each of its eight
copies, with each copy's SPEF read under its instance path.

=====  ======  ========  ===========  ======  =======
Mode   Corner  WNS (ps)  TNS (ps)     Hold    Verdict
=====  ======  ========  ===========  ======  =======
func   SS      -182.0    -63,516      -1.9    fail
func   FF      -29.9     -254         -1.9    fail
shift  SS      7,197.8   0            24.7    pass
shift  FF      7,482.7   0            4.6     pass
=====  ======  ========  ===========  ======  =======

======  ======  =========  ====  ================  =======
Corner  Sinks   Insertion  Skew  Clock-pin slew    Verdict
======  ======  =========  ====  ================  =======
SS      42,726  708.7      278   224.9             fail
FF      42,726  452.2      182   113.5             fail
TT      42,726  543.4      211   150.6 (limit 60)  fail
======  ======  =========  ====  ================  =======

The worst setup path runs from ``u_slice_7`` to ``tag_valid[15]``, as in
the top's own run (-148.9 ps there, -182.0 ps flat). Most of the skew lies
between the copies: the earliest sink of ``u_slice_1`` arrives at 430.5 ps
at SS and that of ``u_slice_7`` at 584.2 ps, because the four spine stages
are equal in count but not in wire. Inside each slice the registers spread
by 125 ps with the RAMs, and the top's own registers by 17 ps. 13,248 clock
pins exceed the 60 ps slew limit at TT, mostly registers behind the split
clock gates, which drive 16 registers each with an ICGx2.

The cell checks pass on both databases: hold buffers are 5.24% of the
slice's cell area and 1.53% of the top's, SLVT is 13.3% of the slice's cells
and 0% of the top's, the slice's utilization is 56.26%, and every channel
between slices is 8.640 um.

Every check was seen to fail once on a planted fault: 1,000 ps more
uncertainty in a copy of the SDC, 200 fF on the latest sink's leaf net,
4,631 added hold buffers, SLVT swaps to 35%, a utilization of 60% and a
slice moved 6 um north.

Second trees
------------

``FLAT_MODES= FLAT_CORNERS= scripts/run_flat_timing.sh --stage cts`` (the
clock check alone) on the clock tree databases of commit ``bfedfe7``: the
slice's second tree with ICGx5 gates, and the top's balanced spine.

======  ======  =========  =====  ===============  =======
Corner  Sinks   Insertion  Skew   Clock-pin slew   Verdict
======  ======  =========  =====  ===============  =======
SS      42,726  634.6      107.3  93.0             fail
FF      42,726  412.4      99.0   55.0             pass
TT      42,726  491.6      101.8  66.9 (136 over)  fail
======  ======  =========  =====  ===============  =======

Skew fell from 278 to 107 ps and the pins over the slew limit from 13,248
to 136. The latest sink is a release buffer register of ``u_slice_0``
(634.6 ps at SS: 350 ps of spine and 285 ps inside the slice). The earliest
is one of the top's own registers (``slice_ack_data[69]_reg``), so one more
22 ps delay stage on the top's register branch would bring the skew under
100 ps. Insertion still misses by 40 ps.

Flat timing of the second trees, ``FLAT_JOBS=2 FLAT_CLOCK_CORNERS=
scripts/run_flat_timing.sh --stage cts`` on the same databases:

=====  ======  ========  ===========  ======  =======
Mode   Corner  WNS (ps)  TNS (ps)     Hold    Verdict
=====  ======  ========  ===========  ======  =======
func   SS      -165.8    -134,001     13.8    fail
func   FF      -1.0      -1.4         -3.4    fail
shift  SS      7,305.7   0            22.2    pass
shift  FF      7,478.1   0            -3.4    fail
=====  ======  ========  ===========  ======  =======

The worst setup path runs from ``req_data[1950]`` to ``u_slice_7``'s input
buffer, the request bus to the farthest slice, which crosses the column
(-165.8 ps). The worst hold path runs from the top's configuration register
``epoch_window[16]_reg`` to ``u_slice_1``'s ``window_limit[1]_reg`` (-3.4 ps
at FF), a short top-to-slice path of the kind the specification names as
the likely fight. The top's earliest register is clocked 3.1 ps before the
slices' earliest sinks (527.3 and 530.4 ps at SS).

Clean build with the 45 ps register lead
----------------------------------------

``FLAT_JOBS=2 scripts/run_flat_timing.sh --stage cts`` ran on the clock
tree databases of the clean build (slice ``b6ce365``, top ``720d052``
with the 45 ps lead of ``a90dfe3``), on placement estimates, 4 threads.

=====  ======  ========  ========  ======  =======
Mode   Corner  WNS (ps)  TNS (ps)  Hold    Verdict
=====  ======  ========  ========  ======  =======
func   SS      +6.9      0         +6.4    pass
func   FF      +179.2    0         -27.9   fail
shift  SS      7,371.2   0         +15.7   pass
shift  FF      7,619.2   0         -2.9    fail
=====  ======  ========  ========  ======  =======

======  ==============  =========  ==============
Corner  Insertion (ps)  Skew (ps)  Clock slew (ps)
======  ==============  =========  ==============
SS      542.0           31.3       43.5
FF      375.3           44.2       24.6
TT      431.6           35.7       30.9
======  ==============  =========  ==============

Every hold miss lies inside the slices, from the staging registers into
the port-1 payload RAM of each copy (-27.9 ps at FF), which the slice's
own repair stages fix after routing. With the lead, the lanes into the
slices pass on estimates, and the skew (31.3 ps at SS) leaves room.
