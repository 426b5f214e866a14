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
