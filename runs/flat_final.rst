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

Reworked unit
-------------

``scripts/run_flat_timing.sh`` (``FLAT_JOBS=2``) and
``scripts/run_check_cells.sh`` on the final views of the slice's fourth
route (``6c017cf``) and the top's third route (``9fb702b``, built on the
slice's early views from its clock tree stage, then clock-trimmed). Each
run read the final SPEF of both levels, the slice's once for each of the
eight copies.

.. code-block:: text

   func   ss           -152.3       -12670.6         12.1     FAIL
   func   ff             14.0            0.0         -4.5     FAIL
   shift  ss           7218.3            0.0         15.3     PASS
   shift  ff           7468.1            0.0         -4.5     FAIL
   ss        42726            567.7       36.2             45.2     PASS
   ff        42726            394.8       42.6             29.3     PASS
   tt        42726            452.8       35.8             34.2     PASS

==========================  ======================  ======================
Figure                      First final views       Reworked unit
==========================  ======================  ======================
func setup WNS at SS        -2,491.1 ps             -152.3 ps
func setup TNS at SS        -532,360 ps             -12,671 ps
func setup WNS at FF        -2,070.3 ps             +14.0 ps
hold at FF, func and shift  -12.3 and -10.7 ps      -4.5 and -4.5 ps
insertion at SS             677.9 ps                567.7 ps
skew at SS, FF, TT          175.0, 142.8, 150.9 ps  36.2, 42.6, 35.8 ps
clock-pin slew at TT        72.2 ps, 152 pins over  34.2 ps, none over
hold buffers, slice / top   5.52% / 1.55%           3.24% / 2.15%
SLVT, slice / top           13.1% / 0%              15.1% / 0.0% (5 cells)
slice utilization           53.64%                  53.75% (band 53-55%)
channels                    8.640 um                8.640 um
==========================  ======================  ======================

Every clock figure now meets its limit. The worst setup path is a port 14
data bit into ``u_slice_7``'s ``beat_data[86]`` register: the turn of that
wire in the south strip has a segment of 43.6 fF with 131.7 ps of wire
delay, and the register inside the slice is the input entry that already
misses in the slice's own sign-off. The misses at SS are 39 slice entry
registers (``beat_data``), 8 ``second_data`` registers, 43 registers of the
hub's arbitration and skid buffers and 7 scan outputs of ``u_slice_7``.
Hold misses at FF by 4.5 ps from ``arbitrate_key_q[10]`` to
``arbitrate_sum_q[28]`` inside the hub, in both modes. The other hold
misses (TNS -30.7 ps in all) run between registers of the top's
acknowledgment network, from its slice acknowledgment registers (-3.7 to
-2.8 ps), and, inside
each slice copy, from a staging register into its payload RAM (-1.9 ps).
None is a path from the top into a slice, and no ``rel_ready`` path is
among them.

Not run here: the bad-input tests of these scripts and the scan flush of
the new final netlists. The top was balanced to the slice's early
published latency (240.9 ps) rather than the routed slice's (258.5 ps).


Slice route 5 and top route 4
-----------------------------

``scripts/run_flat_timing.sh`` (4 threads) on the final netlists and SPEF
of slice route 5 (``909a36c``) and top route 4 (``e8d884e``), eight slice
copies, with extracted parasitics.

==========================  ========================  ==========================
Figure                      Previous flat run         This run
==========================  ========================  ==========================
func setup, SS              -152.3 ps (TNS -12,671)   -26.4 ps (TNS -232.1)
func setup, FF              +14.0 ps                  +88.8 ps
func hold, SS / FF          passes / -4.5 ps          +11.0 ps / +1.1 ps
shift setup, SS / FF        passes                    passes
shift hold, SS / FF         passes / -4.5 ps          +18.2 ps / -0.1 ps
insertion, SS / FF / TT     567.7 ps at SS            555.2 / 391.1 / 445.3 ps
skew, SS / FF / TT          36.2 / 42.6 / 35.8 ps     58.0 / 48.7 / 47.3 ps
clock-pin slew, worst       34.2 ps at TT             45.5 ps at SS, 34.7 ps
                                                      at TT
==========================  ========================  ==========================

Every clock figure meets its limit. The worst setup paths are the request
data entries of ``u_slice_7`` behind the longest turns of the strip
(``second_data[22]`` -26.4 ps, ``beat_data[22]`` -23.5 ps,
``beat_data[1]`` -20.3 ps), a head entry of ``u_slice_1`` (-13.9 ps) and
two scan inputs inside ``u_slice_7`` and ``u_slice_6`` (-11.7 and
-9.2 ps). The one hold miss, -0.1 ps at FF in shift mode, runs from
``ack_data[277]`` into a skid register of the hub. The earliest sink
is now a release register inside ``u_slice_7``, and the slice's own skew
grew from 26.8 to 47.4 ps in its sign-off runs; insertion is 12.5 ps
lower at SS.

The cell check on the same databases passes: hold buffers 3.05% of the
slice's cell area and 1.90% of the top's, SLVT 15.4% and 1.5% of cells,
slice utilization 53.76% within its 53-55% band, channels 8.64 um. The
scan shift flush passes on the final netlists: the slice's 8 chains (5,070
flops) and the unit's 68 chains (42,670 flops). Of the unit's chains, 16
slice chains of 633 flops and 2 top chains of 527 flops invert, and the
rest (634 and 528 flops) do not. The bad-input tests of these scripts were
not run on these netlists.

Slice repair stage 7 with top route 5
-------------------------------------

The same script ran on the final views of slice repair stage 7
(``ed4af0c``) and top route 5 (``68d807c``), 4 threads, 35 minutes.

==========================  ======================  ======================
Figure                      Slice route 5,          Slice stage 7,
                            top route 4             top route 5
==========================  ======================  ======================
func setup, SS              -26.4 ps (TNS -232.1)   -57.9 ps (TNS -743.3)
func setup, FF              +88.8 ps                +51.1 ps
func hold, SS / FF          +11.0 ps / +1.1 ps      +22.3 ps / +1.6 ps
shift setup, SS / FF        passes                  passes
shift hold, SS / FF         +18.2 ps / -0.1 ps      +22.8 ps / +1.6 ps
insertion, SS / FF / TT     555.2 / 391.1 / 445.3   556.0 / 392.9 / 447.1
skew, SS / FF / TT          58.0 / 48.7 / 47.3 ps   59.8 / 51.2 / 49.9 ps
clock-pin slew, SS / TT     45.5 / 34.7 ps          45.5 / 34.7 ps
==========================  ======================  ======================

Hold now passes in both modes at both corners, and every clock figure
meets its limit. Setup got worse with the top: the worst entries sit
behind the lane segments that the router detoured in top route 5
(``u_slice_2/beat_data[199]`` -57.9 ps, ``u_slice_2/beat_data[157]``
-47.6 ps, ``u_slice_6/beat_data[63]`` -44.8 ps) and in route 4
(``u_slice_1/beat_data[161]`` -32.5 ps), then the low data bits of
``u_slice_7`` behind the longest turns (-35.0 to -20.1 ps). 52 endpoints
miss. The reset paths that the top's own sign-off reads as late do not
miss here, since the slice's own reset paths leave room beyond their
budget. The cell check on these databases passes (hold buffers 3.02% and
2.30% of cell area, SLVT 15.0% and 1.5% of cells, slice utilization
54.06%, channels 8.64 um). The scan shift flush passes on both final
netlists: the slice's 8 chains and the unit's 68 chains (42,670 flops, 18
of them inverting). The bad-input tests of these scripts were not run on
these netlists.

Slice repair stage 11 with top route 6
--------------------------------------

The same script ran on the final views of slice repair stage 11 and top
route 6 (both ``5d5839b``), 4 threads, 31 minutes.

==========================  ======================  ======================
Figure                      Slice stage 7,          Slice stage 11,
                            top route 5             top route 6
==========================  ======================  ======================
func setup, SS              -57.9 ps (TNS -743.3)   -34.6 ps (TNS -331.4)
func setup, FF              +51.1 ps                +109.5 ps
func hold, SS / FF          +22.3 ps / +1.6 ps      +23.1 ps / +2.2 ps
shift setup, SS / FF        passes                  passes
shift hold, SS / FF         +22.8 ps / +1.6 ps      +23.1 ps / +2.2 ps
insertion, SS / FF / TT     556.0 / 392.9 / 447.1   579.2 / 407.1 / 464.7
skew, SS / FF / TT          59.8 / 51.2 / 49.9 ps   82.9 / 65.3 / 67.4 ps
clock-pin slew, SS / TT     45.5 / 34.7 ps          45.5 / 34.7 ps
==========================  ======================  ======================

The entries behind the detoured lane segments no longer miss. The 35
endpoints left are low data bits of ``u_slice_7`` and ``u_slice_6``
behind the longest turns of the strip (``u_slice_7/beat_data[15]``
-34.6 ps, ``second_data[22]`` -34.2 ps, ``beat_data[22]`` -31.2 ps, then
-17.2 ps and less), and two scan inputs timed in functional mode
(``u_slice_7/tag_data[23]_reg/SI`` -34.3 ps, ``u_slice_6``'s
``count_space[59]_reg/SI`` -8.5 ps). The slice's repair stage delays single
registers now, which moved the latest sink 23 ps later (a release data
register, ``rel_data[115]_reg``) and the skew from 59.8 to 82.9 ps at SS;
both stay within their limits of 595 and 100 ps. Hold passes in both
modes at both corners.

The cell check on these databases passes (hold buffers 3.02% and 2.30% of
cell area, SLVT 15.1% and 1.4% of cells, slice utilization 54.12%,
channels 8.64 um). The scan shift flush passes on both final netlists:
the slice's 8 chains (5,070 flops) and the unit's 68 chains (42,670
flops). The bad-input tests of these scripts were not run on these
netlists.

Clean build: slice of ``b6ce365`` with top route 9
--------------------------------------------------

The script ran on the clean build's final views (slice ``b6ce365``, top
route 9 of ``720d052``), 4 threads, 29 minutes, beside other runs.

==========================  ======================  ======================
Figure                      Slice stage 11,         Clean slice,
                            top route 6             top route 9
==========================  ======================  ======================
func setup, SS              -34.6 ps (TNS -331.4)   -27.4 ps (TNS -115.6)
func setup, FF              +109.5 ps               +136.9 ps
func hold, SS / FF          +23.1 ps / +2.2 ps      +23.2 ps / -4.9 ps
shift setup, SS / FF        passes                  passes
shift hold, SS / FF         +23.1 ps / +2.2 ps      +23.2 ps / -4.9 ps
insertion, SS / FF / TT     579.2 / 407.1 / 464.7   613.6 / 438.7 / 496.4
skew, SS / FF / TT          82.9 / 65.3 / 67.4 ps   99.3 / 88.5 / 88.2 ps
clock-pin slew, SS / TT     45.5 / 34.7 ps          47.4 / 36.1 ps
==========================  ======================  ======================

The low data bits behind the longest turns now miss by 15.3 ps at most
(``u_slice_7/beat_data[22]``), and ten endpoints miss in all. The worst
two are a new class: ``cfg_ready_reg`` in the hub to the ``ready_q``
registers of ``u_slice_7`` (-27.4 and -22.8 ps) and ``u_slice_6``. That
wire runs up the spine through three wire buffers whose inputs see 155
and 192 ps of slew, and it reaches the slice pin 63 ps after the last of
them. The slice's Liberty gives its input's setup at an ideal slew, so
the top's own timing does not see this. The hold misses at FF are the
hub's, as at the top (Top route 9). Insertion fails because the upper
slices' clk pins arrive 22 ps late (the branch on M5, Top route 9), and
the skew passes by 0.7 ps. The cell check and the scan flush were not run
on these databases.

Clean build: slice of ``b6ce365`` with top route 11
---------------------------------------------------

The script ran on top route 11's final views (``774ce72``, clock branch on
M7) with the clean slice, ``FLAT_JOBS=2 FLAT_THREADS=8``, 22 minutes.

==========================  ======================  ======================
Figure                      Top route 9             Top route 11
==========================  ======================  ======================
func setup, SS              -27.4 ps (TNS -115.6)   -36.3 ps (TNS -318.9)
func setup, FF              +136.9 ps               +121.9 ps
func hold, SS / FF          +23.2 ps / -4.9 ps      +24.9 ps / -3.9 ps
shift setup, SS / FF        passes                  passes
shift hold, SS / FF         +23.2 ps / -4.9 ps      +25.4 ps / -3.9 ps
insertion, SS / FF / TT     613.6 / 438.7 / 496.4   567.2 / 392.0 / 448.6
skew, SS / FF / TT          99.3 / 88.5 / 88.2 ps   80.9 / 74.1 / 66.5 ps
clock-pin slew, SS / TT     47.4 / 36.1 ps          47.4 / 36.1 ps
==========================  ======================  ======================

The clock now meets both limits: insertion 567.2 ps and skew 80.9 ps at
SS. Setup misses at 24 endpoints. The worst is a request lane into
``u_slice_1`` (``req_data[350]`` to ``beat_data[94]``, -36.3 ps), then the
hub's ``cfg_ready_reg`` into the ``ready_q`` registers of ``u_slice_7``
(-31.6 ps) and the low data bits of ``u_slice_7`` (-24.2 ps and less). The
top's own timing gives the same lanes +8.2 ps, because it takes each
slice input's setup from the slice's Liberty, written at an ideal slew,
while the flat unit times the slice's input buffer with the slew that
arrives: the configuration wire's last segment still reaches
``u_slice_7`` with 189 ps of slew after its M3 runs moved up. The hold
miss at FF is the scan link between two of the hub's skid registers
(``head_data[3]`` to ``head_data[2]``), which runs from one register
straight to the next.

The cell check passes on these databases: hold buffers 3.31% of the
slice's cell area and 4.23% of the top's (3,552 buffers), SLVT 14.2% and
1.1% of cells, slice utilization 54.94%, channels 8.64 um. The scan shift
flush passes on both final netlists: the slice's 8 chains (5,070 flops)
and the unit's 68 chains (42,670 flops), 0 failures. The bad-input tests
of these scripts were not run on these netlists.

A probe of the routed top at SS (route 11's final database and SPEF)
read the slew at each of the 2,616 slice input pins other than ``clk``:
1,783 are over 60 ps, 645 over 100 ps, 109 over 150 ps and 23 over
200 ps. The worst is ``u_slice_1/req_data[94]`` at 565 ps, the end of the
worst flat path. By port group the medians are 72.6 ps for the request
pins (2,064), 112.0 ps for the acknowledgment pins (368), 113.3 ps for
configuration (96), 95.3 ps for reset (8), 78.8 ps for scan (72) and
42.0 ps for ``rel_ready`` (8). The slice's timing view and budgets assume
an ideal edge at each of them.


Top route 12 in the make signoff of 6b05cf7
-------------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in the clean
build's checkout of ``6b05cf7`` on top route 12 (``daf9aeb``, the slice
views over the input slew) and the slice of ``b6ce365``, and ran the flat
checks from its recipe:

==========================  ==============  ==============  ==============
Figure                      SS              FF              TT
==========================  ==============  ==============  ==============
func setup WNS / TNS        -10.2 / -53.9   +137.4 / 0
func hold                   +24.9           +6.3
shift setup                 +7,205.2        +7,461.6
shift hold                  +28.3           +7.5
insertion delay             584.0           409.0           466.5
skew                        78.5            72.7            64.9
clock-pin slew, worst                                       36.1
==========================  ==============  ==============  ==============

Every figure is in ps; the limits are 0 for slack, 595 ps for insertion,
100 ps for skew and 60 ps for clock-pin slew at TT. Only functional setup
at SS fails, on 12 endpoints: request lanes into the low data bits of
``u_slice_7`` and into ``beat_data[14]`` of ``u_slice_6`` (-10.2 ps), and
two ``second_data`` registers behind them. Hold now passes in both modes,
the scan link of route 11 included. The top's own timing gave the same
lanes +5.4 ps and up, because the slice views left out the 5% derates of
the slice's own input paths and capture clock; views with those derates
read the same endpoints within 0.3 ps of the flat unit
(``runs/slice_views.rst``), and have not yet been through a route.

Insertion rose from 567.2 to 584.0 ps, with the slice ``clk`` pins trimmed
to 281 ps instead of 265 ps. The cell check passes on these databases:
hold buffers 3.31% of the slice's cell area and 3.45% of the top's (2,872
buffers), SLVT 14.2% and 1.0% of cells, slice utilization 54.94%, channels
8.64 um. The scan shift flush passes on both final netlists (8 slice
chains, 5,070 flops; 68 unit chains, 42,670 flops).

The slew probe of route 11, run again on route 12's final database, reads
1,658 slice input pins over 60 ps, 563 over 100 ps, 95 over 150 ps and 16
over 200 ps. The request pins now end at 157.9 ps (median 67.8 ps); the
slowest pins are the hub's acknowledgment and configuration wires into
``u_slice_0`` (up to 306.5 ps, median 110.8 ps over all acknowledgment
pins), driven by the hub's gates, which the views now time at that slew.


Clean rebuild 3: top route 13 on views with the derates' share
--------------------------------------------------------------

``scripts/run_flat_timing.sh`` (``FLAT_JOBS=4 FLAT_THREADS=8``, about
8 minutes) on the final views of clean rebuild 3: the slice of
``7f5f7c7`` and top route 13, both extracted. The shift mode now times
``scan_en``::

   mode   corner     WNS (ps)       TNS (ps)    hold (ps)  verdict
   func   ss              2.7            0.0         24.8     PASS
   func   ff            149.4            0.0          5.2     PASS
   shift  ss           4048.1            0.0         24.8     PASS
   shift  ff           5266.5            0.0          5.2     PASS
   scan_en in shift at ss: 45382 SE pins, 0 untimed, setup 4048.1 ps, hold 53.2 ps
   scan_en in shift at ff: 45382 SE pins, 0 untimed, setup 5266.5 ps, hold 41.9 ps

   corner    sinks   insertion (ps)  skew (ps)  clock slew (ps)  verdict
   ss        42726            589.7       78.6             45.0     PASS
   ff        42726            413.7       70.0             27.9     PASS
   tt        42726            471.1       64.6             33.4     PASS
   run_flat_timing: PASS

The func setup at SS went from -10.2 ps (route 12) to +2.7 ps, the same
figure as the top's own final stage, so the slice views with the derates'
share now stand for the slices. Insertion keeps 5.3 ps to its limit of
595 ps. The self-tests of the flat checks were not run in this pass.
On the same databases the cell check passes at the top (hold buffers
4.91%, SLVT 1.3%, channels 8.64 um) and fails at the slice on utilization
alone (55.08%), with its six bad inputs rejected; the ``scan_en`` check
passes at both levels with its bad input rejected, and the scan shift
flush passes on the top's 68 chains.

Clean rebuild 4: top route 15
-----------------------------

The flat timing and flat clock check ran in the make signoff of
``ab81140`` on clean rebuild 4 (the slice with ``route_area``, top route
15), both levels extracted::

   mode   corner     WNS (ps)       TNS (ps)    hold (ps)  verdict
   func   ss              1.1            0.0         24.9     PASS
   func   ff            143.8            0.0          5.2     PASS
   shift  ss           4208.0            0.0         24.9     PASS
   shift  ff           5390.3            0.0          5.2     PASS
   scan_en in shift at ss: 45382 SE pins, 0 untimed, setup 4208.0 ps, hold 68.7 ps
   scan_en in shift at ff: 45382 SE pins, 0 untimed, setup 5390.3 ps, hold 47.1 ps

   corner    sinks   insertion (ps)  skew (ps)  clock slew (ps)  verdict
   ss        42726            572.0       80.4             47.4     PASS
   ff        42726            397.8       62.1             30.8     PASS
   tt        42726            455.1       65.1             36.1     PASS
   run_flat_timing: PASS

Both bad inputs were rejected (the planted uncertainty took WNS from 1.1
to -998.9 ps, and the loaded leaf net moved a sink to 608.8 ps). The flat
unit passes on the lane that the top's own sign-off fails by 10.8 ps
(``req_data[1844]`` into ``u_slice_7``): the top times the slice by its
view, which carries the derates' share of the slice's input paths, and
the flat run times those paths on the slice's own cells and wires.
Insertion keeps 23.0 ps to its limit.

Clean rebuild 4: top route 17
-----------------------------

The flat timing and flat clock check ran in the make signoff of
``e906f21``, on the slice of clean rebuild 4 and top route 17, both levels
extracted::

   mode   corner     WNS (ps)       TNS (ps)    hold (ps)  verdict
   func   ss              5.7            0.0         24.9     PASS
   func   ff            146.5            0.0          5.1     PASS
   shift  ss           4185.7            0.0         24.9     PASS
   shift  ff           5366.5            0.0          5.1     PASS
   scan_en in shift at ss: 45382 SE pins, 0 untimed, setup 4185.7 ps, hold 65.8 ps
   scan_en in shift at ff: 45382 SE pins, 0 untimed, setup 5366.5 ps, hold 43.3 ps

   corner    sinks   insertion (ps)  skew (ps)  clock slew (ps)  verdict
   ss        42726            591.1       97.3             47.4     PASS
   ff        42726            404.0       66.3             30.8     PASS
   tt        42726            466.5       74.4             36.1     PASS
   run_flat_timing: PASS

Both bad inputs were rejected (the planted uncertainty took WNS from 5.7
to -994.3 ps, and the loaded leaf net moved a sink to 620.3 ps). The
trim stage of route 17 clocks ``u_slice_6`` and ``u_slice_7`` 10 to 18 ps
later than the other slices, so the latest sink, in ``u_slice_7``, came
19.1 ps later than in route 15 and the skew grew by 16.9 ps. Insertion
keeps 3.9 ps to its limit and skew 2.7 ps.
