Flat timing and clock tree of the unit, routed levels
=====================================================

``scripts/run_flat_timing.sh`` and ``scripts/run_check_cells.sh`` on the
final views of both levels: the slice's third route (``6828f67``) and the
top's second route (``5f0c296``), each with its extracted SPEF. The top's
netlist links the slice netlist in its eight copies, 292,607 instances in
all, with each copy's SPEF read under its instance path. Each corner took
three to five minutes with 4 threads.

=====  ======  ==========  ============  =========  =======
Mode   Corner  WNS (ps)    TNS (ps)      Hold (ps)  Verdict
=====  ======  ==========  ============  =========  =======
func   SS      -2,491.1    -532,359.8    13.5       fail
func   FF      -2,070.3    -121,230.0    -12.3      fail
shift  SS      6,093.7     0             18.1       pass
shift  FF      6,442.0     0             -10.7      fail
=====  ======  ==========  ============  =========  =======

======  ======  ==============  =========  ================  =======
Corner  Sinks   Insertion (ps)  Skew (ps)  Clock-pin slew    Verdict
======  ======  ==============  =========  ================  =======
SS      42,726  677.9           175.0      104.3             fail
FF      42,726  461.1           142.8      56.6              fail
TT      42,726  538.5           150.9      72.2 (limit 60)   fail
======  ======  ==============  =========  ================  =======

The setup misses are the request and tag wires of ``u_slice_1`` and
``u_slice_2`` that the router took around the column where their turns
overflow (see the top routing record). The hold misses at FF are inside the
slices, on the release payload registers, as in the slice's own sign-off
run.

The clock arrivals at SS, by group:

.. code-block:: text

   group        sinks   min (ps)   max (ps)  skew (ps)  slew (ps)
   top           2110      534.7      559.9       25.2       29.1
   u_slice_0     5077      502.9      651.2      148.3      104.3
   u_slice_3     5077      506.1      654.3      148.2      104.3
   u_slice_4     5077      529.7      677.9      148.2      104.3
   u_slice_7     5077      522.6      670.8      148.2      104.3

Each slice copy spreads its own sinks over 148 ps once extracted, from its
RAM clock pins (earliest) to the release payload registers (latest), against
63 ps in the slice's clock tree stage. The eight slice clock pins now differ
by up to 26.8 ps (``u_slice_0`` against ``u_slice_4``), where the placement
estimates gave 0.1 ps, because the spine's branches were routed on different
layers. The top's 2,110 registers lie within 25 ps.

The cell check passed on both levels:

.. code-block:: text

   PASS hold buffers 5.52% of cell area (3384 buffers, 246.7 of 4471.9 um2), limit under 10%
   PASS SLVT 13.1% of cells (4079 of 31044), limit 28%
   PASS utilization 53.64% (4523.5 um2 of cells and taps, 4035.1 um2 of macros, 15956.4 um2 of core), within 50.0 to 58.0%
   PASS hold buffers 1.55% of cell area (1197 buffers, 87.3 of 5622.6 um2), limit under 10%
   PASS SLVT 0.0% of cells (0 of 44207), limit 28%
   PASS widest channel between slices 8.640 um, limit 12 um

The scan shift flush passed on both final netlists: 8 chains and 5,070 scan
flops in the slice, 68 chains and 42,670 scan flops in the unit.

Not run here: the bad-input tests of these scripts (``--self-test``), which
ran on the clock tree databases before.
