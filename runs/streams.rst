Streams per port
================

The slice estimate is 23,000 cells, and ``STREAMS`` (16 to 32) moves the
slice's size most. Both levels were synthesized at the first full-size RTL
with ``flow/synth/synth.tcl`` (Yosys, ASAP7 slow corner, scan-ready DFFHQN
flops, clock gates from the RTL), with only the package constant changed in
a copy of the RTL.

=======  ======  ======  =====  ===========  =====
STREAMS  Cells   Area    Flops  Clock gates  SLVT
                 (um2)
=======  ======  ======  =====  ===========  =====
16       26,307  3,509   5,024  268          15.6%
20       29,459  3,915   5,500  300          18.6%
24       32,040  4,308   5,972  332          18.3%
32       39,173  5,156   6,912  396          23.0%
=======  ======  ======  =====  ===========  =====

Each stream costs about 800 cells (per-stream counts, sequences, drained
bits, staging list pointers and their clock gates, for two ports). The
setting nearest the estimate is 16, which is 14% over it, so ``STREAMS`` is
16. The throughput does not depend on it: the workload run gives a write
rate of 1.0 and an acknowledgment rate of 16.0 at 16 streams.

The top without slices synthesized to 22,744 cells (2,110 flops), against
the estimate of 14,000. Most of the excess is in the acknowledgment hub: its
16 per-port merge adders, the 120 pairwise head comparisons and the key
selects. The limit for the top is 28,000 cells.

After the later RTL changes (registered slice outputs, the release beat
register and the counter lane selects) the slice synthesizes to 26,333
cells. With the stock flow's delay-oriented ABC script, which the synthesis
now uses, and its logic kept to LVT and RVT, the top synthesizes to 27,953
cells.
