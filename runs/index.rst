Runs
====

Each row is one run of the flow or of the sign-off command, with the commit
of its inputs. Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs,
30 ps setup and 8 ps hold uncertainty, and ideal clocks of 450 ps latency
until the clock tree is built. Every figure before extraction is an
estimate. ``runs/signoff.csv`` holds the figures of the last sign-off run
of each level, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - wou_slice synthesis, STREAMS 16 to 32
     - ``894c0e7``
     - synthesis
     -
     -
     -
     -
     -
     - 26,307 to 39,173
     - 3,509 to 5,156
     - streams
   * - wou_slice placement 1
     - ``894c0e7``
     - detailed placement
     - -106.6
     - -20,159
     - -6.6 (FF)
     - not routed
     - not run
     - 27,245
     - 4,102 cells, 18,439 core
     - wou_slice_place
   * - wou_slice placement 2
     - ``0303fc7``
     - detailed placement
     - -58.1
     - -18,440
     - -6.0 (FF)
     - not routed
     - not run
     - 26,849
     - 4,057 cells, 15,070 core
     - wou_slice_place
   * - wou_slice placement 3
     - ``f53c106``
     - detailed placement
     - -57.6 (-30.4 without scan outputs)
     - -593
     - -6.2 (FF)
     - not routed
     - not run
     - 27,219
     - 4,092 cells, 15,070 core
     - wou_slice_place
   * - wou_top placement 1
     - ``0303fc7``
     - detailed placement
     - -663.8
     - -526,408
     - 35.2 (SS)
     - not routed
     - not run
     - 35,739
     - 5,187 cells, 216,034 core
     - wou_top_place
   * - wou_slice placement 4
     - working tree before ``rel_ready`` at 560 ps
     - detailed placement
     - -22.1
     - -182
     - -6.2 (FF)
     - not routed
     - not run
     - 27,284
     - 4,120 cells, 15,070 core
     - wou_slice_place
   * - wou_slice placement 5
     - ``d866377``
     - detailed placement
     - -32.4
     - -2,775
     - -6.2 (FF)
     - not routed
     - not run
     - 27,280
     - 4,118 cells, 15,070 core
     - wou_slice_place
   * - wou_top placement 2
     - ``d866377``, slice views of placement 4
     - detailed placement
     - -52.7
     - -21,665
     - 29.5 (SS)
     - not routed
     - not run
     - 44,929
     - 6,301 cells, 216,034 core
     - wou_top_place
   * - wou_slice placement 6
     - ``319c50d``
     - detailed placement
     - -33.9
     - -1,998
     - -6.0 (FF)
     - not routed
     - not run
     - 27,020
     - 15,070 core, 54.0%
     - wou_slice_place
   * - wou_top placement 3
     - ``bf57f75``, slice views of an earlier slice tree
     - detailed placement
     - -55.1
     - -9,429
     - 7.2 (FF)
     - not routed
     - not run
     - 46,313
     - 216,034 core, 59.5%
     - wou_top_place
   * - wou_slice clock tree
     - ``23a5402``
     - clock tree and repair
     - -42.4
     - -798
     - -3.9 (FF)
     - not routed
     - not run
     - 30,703
     - 4,443 cells, 15,070 core
     - wou_slice_cts
   * - wou_top clock tree
     - ``b77f141``, slice views of an earlier slice tree
     - clock tree and repair
     - -148.9
     - -39,686
     - -9.0 (FF)
     - not routed
     - not run
     - 44,739
     - 6,357 cells, 216,034 core
     - wou_top_cts
   * - wou_slice routing, first attempt
     - ``523d95c``
     - global route
     - -224.9
     - -77,238
     - -96.5 (FF)
     - 24,753
     - not run
     - 30,703
     - 4,443 cells, 15,070 core
     - wou_slice_route
   * - wou_slice placement 7, release channel 34.56 um
     - ``bfedfe7``
     - detailed placement
     - -42.9
     - -1,022
     - -6.2 (FF)
     - 0 at a trial global route
     - not run
     - 26,976
     - 15,956 core, 50.9%
     - wou_slice_route
   * - wou_slice clock tree 2
     - ``bfedfe7``
     - clock tree and repair
     - -75.7
     - -2,818
     - 2.3 (FF)
     - not routed
     - not run
     - 30,677
     - 15,956 core, 53.4%
     - wou_slice_cts
   * - wou_top placement 4
     - ``bfedfe7``, slice views of clock tree 2
     - detailed placement
     - -65.4
     - -25,119
     - 5.8 (FF)
     - not routed
     - not run
     - 45,600
     - 224,684 core, 60.3%
     - wou_top_route
   * - wou_top clock tree 2, balanced spine
     - ``bfedfe7``, slice views of clock tree 2
     - clock tree and repair
     - -73.8
     - -10,275
     - 6.8 (FF)
     - not routed
     - not run
     - 44,353
     - 224,684 core, 60.3%
     - wou_top_cts
   * - flat clock tree databases 2
     - ``bfedfe7``
     - flat timing and clock check
     - -165.8
     - -134,001
     - -3.4 (FF)
     - not routed
     - not run
     -
     -
     - flat_cts
   * - wou_slice route 2
     - ``bfedfe7``
     - global route and repair
     - -175.9
     - -18,370
     - -9.3 (FF)
     - 0
     - not run
     - 31,277
     - 53.9%
     - wou_slice_route
   * - wou_slice route 2
     - ``bfedfe7``
     - detailed route and extraction (GDS)
     - -146.8
     - -13,590
     - -29.9 (FF)
     - 0
     - 0 router violations
     - 31,277
     - 53.9%
     - wou_slice_route
   * - wou_slice repair after routing
     - working tree after ``bfedfe7``
     - stopped in detailed routing
     -
     -
     -
     -
     - 926,097 router violations after the first pass
     -
     -
     - wou_slice_route
   * - wou_slice sign-off 1
     - ``bfedfe7``
     - sign-off command, full
     - -129.2
     - -9,131
     - -29.7 (FF)
     - 0
     - clean (39 of 192 windows)
     - 31,277
     - 4,518 cells
     - signoff_wou_slice
   * - wou_slice route 3
     - ``6828f67``
     - global route and repair
     - -156.9
     - -79,632
     - -16.5 (FF)
     - 0
     - not run
     - 31,044
     - 53.6%
     - wou_slice_route
   * - wou_slice route 3
     - ``6828f67``
     - detailed route and extraction (GDS)
     - -166.1
     - -38,406
     - -13.6 (FF)
     - 0
     - 0 router violations
     - 31,044
     - 53.6%
     - wou_slice_route
   * - wou_slice sign-off 2
     - ``6828f67``
     - sign-off command, full
     - -153.0
     - -33,540
     - -12.3 (FF)
     - 0
     - clean (39 of 192 windows)
     - 31,044
     - 4,524 cells
     - signoff_wou_slice
   * - wou_top route 1
     - ``bfedfe7``
     - global route, stopped
     -
     -
     -
     - 605,620
     - not run
     - 44,353
     -
     - wou_top_route
   * - wou_top pin field trial
     - working tree after ``bfedfe7``, request field spread over 245 um
     - global route, 2 iterations, no clock tree
     - -98.7 (placement)
     - -40,530
     - 5.7 (FF)
     - 468,818 (548,970 without the change)
     - not run
     -
     -
     - wou_top_route
   * - wou_top repeater trial
     - working tree after ``bfedfe7``, repeaters every third channel
     - global route, 2 iterations, no clock tree
     - -7.1 (placement)
     - -32
     - 5.7 (FF)
     - 534,203 (548,970 without the change)
     - not run
     -
     -
     - wou_top_route
   * - wou_top sign-off 1
     - ``bfedfe7``
     - sign-off command, full
     -
     -
     -
     -
     - not run (no routed top)
     -
     -
     - signoff_wou_top
   * - wou_top lane trials
     - ``7e45991``
     - global route (CUGR) on placement 4
     -
     -
     -
     - 17,229 to 221,305 (wire)
     - not run
     -
     -
     - wou_top_route
   * - wou_top placement 5 (lanes)
     - ``5f0c296``
     - detailed placement
     - -86.5
     - -5,246
     - 5.7 (FF)
     - not routed
     - not run
     - 45,638
     - 60.2%
     - wou_top_route
   * - wou_top clock tree 3
     - ``5f0c296``
     - clock tree and repair
     - -87.7
     - -457
     - -14.2 (FF)
     - not routed
     - not run
     - 44,179
     - 60.1%
     - wou_top_route
   * - wou_top route 2
     - ``5f0c296``
     - global route (CUGR) and repair
     - -26.1
     - -86
     - -16.0 (FF)
     - 13,991 (wire)
     - not run
     - 44,207
     - 60.1%
     - wou_top_route
   * - wou_top route 2
     - ``5f0c296``
     - detailed route (4 passes) and extraction (GDS)
     - -2,189.8
     - -134,852
     - -50.4 (FF)
     - 13,125 (wire, second CUGR run)
     - 114 router violations
     - 44,207
     - 60.1%
     - wou_top_route
   * - flat timing, final views
     - slice ``6828f67``, top ``5f0c296``
     - flat timing and clock check, extracted
     - -2,491.1
     - -532,360
     - -12.3 (FF)
     -
     -
     - 292,607 instances
     -
     - flat_final
   * - wou_top sign-off 2
     - ``5f0c296``
     - sign-off command, full
     - -2,191
     - -115,200
     - -41.2 (FF)
     -
     - 14 markers (459 of 2,295 windows)
     - 44,207
     -
     - signoff_wou_top
   * - wou_slice mutants
     - ``0303fc7``
     - bench
     -
     -
     -
     -
     -
     -
     -
     - mutants
   * - wou_top mutants
     - ``0303fc7``
     - bench
     -
     -
     -
     -
     -
     -
     -
     - mutants
   * - wou_top strip trial 1
     - working tree on ``79bdbef``
     - global route (CUGR, no clock tree)
     - -145.6 (before repair)
     - -10,183
     - 34.3 (SS)
     - 29 (wire)
     - not run
     - 40,507 placed
     - 56.5%
     - wou_top_strip
   * - wou_top strip trial 2
     - working tree on ``b08859d``
     - global route (CUGR, no clock tree)
     - -72.8 (before repair)
     - -11,917
     - 10.7 (FF)
     - 10 (wire)
     - not run
     - 37,489 placed
     - 56.3%
     - wou_top_strip
   * - wou_slice route 4
     - ``6c017cf``
     - detailed route and extraction (GDS)
     - -41.0
     - -3,867
     - -19.4 (FF)
     - 0
     - 0 router violations
     - 31,232
     - 53.75%
     - wou_slice_route
   * - wou_slice sign-off 3
     - ``6c017cf``
     - sign-off command, full
     - -41.9
     -
     - -18.1 (FF, func); -43.1 (FF, shift)
     -
     - 0 (39 of 192 windows)
     - 31,232
     -
     - signoff_wou_slice
   * - wou_top route 3
     - ``9fb702b``, early slice views
     - detailed route, clock trim and extraction (GDS)
     - -101.4
     - -9,025
     - -3.8 (FF)
     - 13 (wire)
     - 0 router violations
     - 39,548
     - 56.4%
     - wou_top_route
   * - wou_slice repair trial
     - working tree on ``ac4c6bc``, slice route 4
     - repair on the routed database, extracted again
     - -19.2
     - -225
     - -18.3 (FF)
     -
     - 0 router violations
     - 31,384
     - 53.9%
     - route_eco
   * - wou_top repair trial
     - working tree on ``ac4c6bc``, top route 3
     - repair on the routed database (stopped in routing)
     - -88.8 (before routing, estimate)
     - -9,970
     -
     -
     - not routed
     -
     -
     - route_eco
   * - wou_slice route 5
     - ``909a36c``
     - detailed route, repair stage and extraction (GDS)
     - -20.4
     - -219
     - -12.0 (FF)
     - 0
     - 0 router violations
     - 31,184
     - 53.76%
     - wou_slice_route
   * - wou_slice sign-off 4 and 5
     - ``909a36c`` (run 5 with the shift constraints of ``3de80a8``)
     - sign-off command, full
     - -24.0
     - -316
     - -5.6 (FF, func); -3.3 (FF, shift; -28.3 in run 4)
     -
     - 0 (39 of 192 windows)
     - 31,184
     -
     - signoff_wou_slice
   * - wou_top route 4
     - ``e8d884e``, final slice views
     - detailed route, repair stage, clock trim and extraction (GDS)
     - -18.9
     - -62
     - +1.5 (FF)
     - 4 (wire)
     - 0 router violations
     - 39,278
     - 56.38%
     - wou_top_route
   * - wou_top sign-off 4
     - ``e8d884e``
     - sign-off command, full
     - -17.8
     -
     - passes
     -
     - 0 (486 windows)
     - 39,278
     -
     - signoff_wou_top
   * - flat timing, slice route 5 and top route 4
     - ``909a36c`` and ``e8d884e``
     - flat timing and clock check, extracted
     - -26.4
     - -232
     - +1.1 (FF, func); -0.1 (FF, shift)
     -
     -
     - 288,798 instances
     -
     - flat_final
   * - wou_slice repair stage 6 (slice route 5)
     - ``4f29346``
     - clock branches skewed, new hold budgets, final stage
     - -18.3
     - -66
     - -1.6 (FF)
     -
     - 0 router violations
     - 31,264
     - 53.8%
     - route_eco
   * - wou_slice sign-off 6
     - ``4f29346``
     - sign-off command, full
     - -22.7
     -
     - -1.4 (FF, func and shift)
     -
     - 0 (39 windows)
     - 31,264
     -
     - signoff_wou_slice
   * - wou_slice repair stage 7 (slice route 5)
     - ``ed4af0c``
     - as stage 6, hold padded to 8 ps
     - -18.1
     - -69
     - +3.2 (FF)
     -
     - 0 router violations
     - 31,834
     - 54.06%
     - route_eco
   * - wou_top route 5
     - ``68d807c`` (final stages on the slice views of ``ed4af0c``)
     - global route to final, slew repaired on M2 estimates
     - -50.8
     - -172
     - +1.7 (FF)
     - 3 (wire)
     - 0 router violations
     - 40,051
     - 56.42%
     - wou_top_route
   * - flat timing, slice repair stage 7 and top route 5
     - ``ed4af0c`` and ``68d807c``
     - flat timing and clock check, extracted
     - -57.9
     - -743
     - +1.6 (FF, func and shift)
     -
     -
     -
     -
     - flat_final
   * - wou_top sign-off 5
     - ``68d807c``
     - sign-off command, full
     - -49.6
     - -162
     - passes
     -
     - 0 (486 windows)
     - 40,051
     -
     - signoff_wou_top
   * - wou_slice repair stage 8 (slice route 5)
     - uncommitted trial of ``5d5839b``'s repair stage
     - single registers skewed, no margin
     - +1.1
     - 0
     - -1.3 (FF)
     -
     - 0 router violations
     - 31,887
     - 54.09%
     - route_eco
   * - wou_slice sign-off 8
     - as repair stage 8
     - sign-off command, full
     - -3.7
     - -10.9
     - +4.1 (FF, func and shift)
     -
     - 0 (39 windows)
     - 31,887
     -
     - signoff_wou_slice
   * - wou_slice repair stage 9 (slice route 5)
     - uncommitted trial of ``5d5839b``'s repair stage
     - registers kept within 35 ps of the mean, margin 6 ps
     - -0.4
     - -1.1
     - +1.4 (FF)
     -
     - 0 router violations
     - 31,924
     - 54.12%
     - route_eco
   * - wou_slice sign-off 9
     - as repair stage 9
     - sign-off command, full
     - -2.0
     - -6.0
     - +3.8 (FF, func and shift)
     -
     - 0 (39 windows)
     - 31,924
     -
     - signoff_wou_slice
   * - wou_slice repair stage 10 (slice route 5)
     - uncommitted trial of ``5d5839b``'s repair stage
     - margin 12 ps, final stage only
     - -1.8
     - -6.7
     - +2.7 (FF)
     -
     - 0 router violations
     - 32,097
     - 54.21%
     - route_eco
   * - wou_slice repair stage 11 (slice route 5)
     - ``5d5839b``
     - as stage 9, then flavour swaps on the extracted stage
     - +4.9
     - 0
     - +1.4 (FF)
     -
     - 0 router violations
     - 31,924
     - 54.12%
     - route_eco
   * - wou_slice sign-off 11, SIGNOFF PASS
     - ``5d5839b``
     - sign-off command, full
     - +3.3
     - 0
     - +3.8 (FF, func and shift)
     -
     - 0 (39 windows)
     - 31,924
     -
     - signoff_wou_slice
   * - wou_top route 6
     - ``5d5839b`` (global route of top route 5)
     - detailed routing with lane guides to final
     - -24.8
     - -57
     - +2.2 (FF)
     - 3 (wire)
     - 0 router violations
     - 40,051
     - 56.42%
     - wou_top_route
   * - flat timing, slice repair stage 11 and top route 6
     - ``5d5839b``
     - flat timing and clock check, extracted
     - -34.6
     - -331
     - +2.2 (FF, func and shift)
     -
     -
     -
     -
     - flat_final
   * - wou_top sign-off 6
     - ``5d5839b``
     - sign-off command, full
     - -23.2
     - -51
     - passes
     -
     - 0 (486 windows)
     - 40,051
     -
     - signoff_wou_top
   * - clean rebuild 1, wou_slice
     - ``c799672``
     - repair stage and final stage
     - -32.6
     - -2,134
     - +3.9
     -
     - 283
     - 32,497
     -
     - clean_rebuild
   * - clean rebuild 2, wou_slice, first complete run
     - ``32430e2`` with the repair changes of ``0bf5d86`` in part
     - repair stage (routed again from its guides) and final stage
     - +5.8
     - 0
     - -12.0
     -
     - 0
     - 32,431
     -
     - clean_rebuild
   * - clean rebuild 2, wou_slice, swap margin 30% (not kept)
     - ``8d2f38f`` with a 30% slew margin
     - swap stage and final stage
     - -15.8
     - -30.6
     - -7.2
     -
     - 0
     - 33,829
     -
     - clean_rebuild
   * - clean rebuild 2, wou_slice
     - ``b6ce365``
     - swap stage and final stage
     - +5.5
     - 0
     - +4.9
     -
     - 0
     - 33,666
     -
     - clean_rebuild
   * - wou_slice sign-off on clean rebuild 2 (FAIL: electrical, 14 pins at FF)
     - ``8d2f38f``
     - sign-off command, full
     -
     -
     -
     -
     -
     - 33,660
     -
     - clean_rebuild
   * - wou_slice sign-off on clean rebuild 2 (SIGNOFF PASS, 27 passed; record)
     - ``b6ce365``
     - sign-off command, full
     - +6.3
     - 0
     - +3.8
     -
     - 0
     - 33,666
     -
     - clean_rebuild
   * - top register lead trials 0, 25 and 45 ps (dev slice views)
     - ``a90dfe3`` with the lead set per trial
     - clock tree and global route
     - +40.6, +43.0, +43.0 after repair (-120.3, -89.9, -79.8 before)
     - 0
     - +6.6, +6.8, +5.1
     -
     -
     - 40,487 (45 ps)
     -
     - wou_top_route
   * - top route 8 (stopped), dev slice views
     - ``a555ffd`` on the 45 ps lead trial's global route
     - detailed routing, pass 13
     -
     -
     -
     -
     - 93
     -
     -
     - wou_top_route
   * - layer trial on top route 6 (stopped)
     - ``1aadae2`` with a trial script, not kept
     - detailed routing, pass 6
     -
     -
     -
     -
     - 1,491
     -
     -
     - wou_top_route
   * - clean rebuild 2, wou_top, clock tree and global route
     - ``b6ce365``
     - global route, after repair
     - +42.3
     - 0
     - +5.2
     -
     -
     - 40,730
     -
     - clean_rebuild
   * - flat, clean rebuild 2 clock tree databases
     - ``720d052``
     - clock tree, placement estimates
     - +6.9
     - 0
     - -27.9 (slices' RAM inputs, FF)
     -
     -
     -
     -
     - flat_cts
   * - top route 9, clean rebuild 2
     - ``720d052``
     - detailed route, repair, trim, final
     - +2.7
     - 0
     - -6.1 (10 ends, FF)
     -
     - 0
     - 40,730
     -
     - wou_top_route
   * - flat, clean slice with top route 9
     - ``720d052``
     - final views, extracted
     - -27.4
     - -115.6
     - -4.9 (FF)
     -
     -
     -
     -
     - flat_final
   * - wou_top sign-off on top route 9, scratch checkout (FAIL: electrical, record; open: slack)
     - ``720d052``
     - sign-off command, full
     - +2.7
     - 0
     - -6.5 (FF)
     -
     - 0
     - 40,730
     -
     - signoff_wou_top
   * - top route 11, clean rebuild 2
     - ``774ce72`` (global route ``b54e814``)
     - detailed route, repair, trim, final
     - +8.2
     - 0
     - -2.6 (1 end, FF)
     -
     - 0
     - 41,710
     -
     - wou_top_route
   * - flat, clean slice with top route 11
     - ``774ce72``
     - final views, extracted
     - -36.3
     - -318.9
     - -3.9 (FF)
     -
     -
     -
     -
     - flat_final
   * - top's own timing of route 11 with the slice views' checks over the input slew
     - ``8a2e776`` (route ``774ce72``)
     - final, extracted
     - -18.7
     - -49.2
     - -3.9 (FF)
     -
     -
     -
     -
     - slice_views
   * - top route 12 global route, clean rebuild 2, hold buffers at their receivers
     - ``daf9aeb``
     - global route with repair
     - +38.2
     - 0
     - +15.0 (FF)
     - 10 (CUGR)
     - not routed
     - 41,068
     -
     - wou_top_route
   * - top route 12, clean rebuild 2
     - ``daf9aeb``
     - detailed route, repair, trim, final
     - +4.0
     - 0
     - +10.1 (FF)
     -
     - 0
     - 41,068
     -
     - wou_top_route
   * - flat, clean slice with top route 12 (make signoff of ``6b05cf7``)
     - ``6b05cf7``
     - final views, extracted
     - -10.2
     - -53.9
     - +6.3 (FF)
     -
     -
     -
     -
     - flat_final
   * - wou_slice sign-off in the make signoff of ``6b05cf7`` (PASS)
     - ``6b05cf7``
     - sign-off command, full
     - +6.3
     - 0
     - +3.8 (FF)
     -
     - 0
     - 33,666
     -
     - signoff_wou_slice
   * - wou_top sign-off in the make signoff of ``6b05cf7`` (FAIL: levels only)
     - ``6b05cf7``
     - sign-off command, full
     - +4.0
     - 0
     - +10.5 (FF)
     -
     - 0
     - 41,068
     -
     - signoff_wou_top
   * - top's own timing of route 12 with the slice views' derates added
     - ``98998a3`` (route ``daf9aeb``)
     - final, extracted
     - -9.9
     - -47.0
     - +10.5 (FF)
     -
     -
     -
     -
     - slice_views
   * - wou_top sign-off on top route 12, run after the slice's (PASS)
     - ``6b05cf7``
     - sign-off command, full
     - +4.0
     - 0
     - +10.5 (FF)
     -
     - 0
     - 41,068
     -
     - signoff_wou_top
   * - clean rebuild 3, wou_slice (replaced machine)
     - ``dcb036c``
     - swap stage and final stage
     - +5.6
     - 0
     - +0.4
     -
     - 0
     - 33,845
     -
     - clean_rebuild
   * - wou_slice sign-off on clean rebuild 3 (stopped after its timing checks: FAIL hold at FF)
     - ``9d76aa0``
     - sign-off command, to ``slack``
     -
     -
     - -0.9 (FF)
     -
     -
     - 33,845
     -
     - clean_rebuild
   * - clean rebuild 3, wou_slice, swap stage with 40 ps of room and SE pads
     - ``7f5f7c7``
     - swap stage and final stage
     - +5.6
     - 0
     - +0.4
     -
     - 0
     - 33,865
     -
     - clean_rebuild
   * - wou_slice sign-off on clean rebuild 3 (SIGNOFF PASS, 27 passed; record)
     - ``7f5f7c7``
     - sign-off command, full
     - +4.6
     - 0
     - +0.9 (FF)
     -
     - 0
     - 33,865
     - 4,702.4
     - clean_rebuild
   * - top route 13 on clean rebuild 3's slice
     - ``7f5f7c7``
     - repair stage, trim and final stage
     - +2.7
     - 0
     - +10.6 (FF)
     - wire overflow 4 after the global route stage
     - 0
     - 42,347
     -
     - wou_top_route
   * - flat, clean rebuild 3 (slice ``7f5f7c7``, top route 13)
     - ``7f5f7c7``
     - final views, extracted
     - +2.7
     - 0
     - +5.2 (FF)
     -
     -
     -
     -
     - flat_final
   * - handoff and read-back, clean rebuild 3 (slice ``7f5f7c7``, top route 13)
     - ``f702f32``
     - hand-off views
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - wou_slice sign-off, make signoff of ``f702f32``
     - ``7f5f7c7``
     - sign-off, PASS
     - +4.6
     - 0
     - +0.9 (FF)
     -
     - 0
     - 33,865
     - 4,702
     - clean_rebuild
   * - wou_top sign-off, make signoff of ``f702f32`` (top route 13)
     - ``7f5f7c7``
     - sign-off, PASS
     - +2.7
     - 0
     - +10.8 (FF)
     -
     - 0
     - 42,347
     - 6,164
     - signoff_wou_top
   * - wou_slice route_area, first trial (copy of clean rebuild 3)
     - ``7f5f7c7`` and the stage
     - final, extracted
     - +5.6
     - 0
     - -16.3 (FF)
     -
     - 0
     - 33,466
     -
     - route_area
   * - wou_slice route_area, second trial (copy of clean rebuild 3)
     - ``6557f15``
     - final, extracted
     - +5.6
     - 0
     - +0.4 (FF)
     -
     - 0
     - 33,466
     - 4,673
     - route_area
   * - wou_top route 14 on the slice with route_area
     - ``6557f15``
     - global route, repaired
     - +40.2
     - 0
     - +15.0 (FF)
     - 8
     -
     - 42,506
     - 6,510
     - wou_top_route
   * - wou_slice clean rebuild 4
     - ``ab81140``
     - final, extracted
     - +3.4
     - 0
     - +1.3 (FF)
     -
     - 0
     - 33,581
     - 4,673
     - clean_rebuild
   * - wou_slice sign-off, make signoff of ``ab81140``
     - ``ab81140``
     - sign-off, PASS
     - +3.6
     - 0
     - +4.6 (FF)
     -
     - 0
     - 33,581
     - 4,673
     - signoff_wou_slice
   * - wou_top route 15 (clean rebuild 4)
     - ``ab81140``
     - global route, repaired
     - +36.9
     - 0
     - +15.0 (FF)
     - 6
     -
     - 41,619
     -
     - wou_top_route
   * - wou_top route 15 (clean rebuild 4)
     - ``ab81140``
     - final, extracted
     - -11.1
     - -11.1
     - +5.4 (FF)
     -
     - 1
     - 41,619
     - 6,111
     - wou_top_route
   * - wou_top sign-off, make signoff of ``ab81140``
     - ``ab81140``
     - sign-off, FAIL (slack, routing)
     - -10.8
     - -10.8
     - +5.2 (FF)
     -
     - 1
     - 41,619
     - 6,111
     - signoff_wou_top
   * - wou_top repair trial on route 15
     - trial, not in the flow
     - stopped in detailed routing
     -
     -
     -
     -
     - 93 after pass 0
     -
     -
     - wou_top_route
   * - wou_top lane station trial on clean rebuild 4
     - trial, not in the flow
     - global route, before repair
     - -235.3
     - -13,594
     - +6.1 (FF)
     - 4
     -
     -
     -
     - wou_top_route
   * - wou_top route 16 (clean rebuild 4)
     - ``c16a794``
     - global route, repaired
     - +36.9
     - 0
     - +15.0 (FF)
     - 10
     -
     - 43,356
     -
     - wou_top_route
   * - wou_top route 16 (clean rebuild 4)
     - ``c16a794``
     - final, extracted
     - -18.8
     - -30.2
     - +5.3 (FF)
     -
     - 1
     - 43,356
     -
     - wou_top_route
   * - wou_top route 17 (clean rebuild 4)
     - ``e906f21``
     - global route, repaired
     - +36.9
     - 0
     - +15.0 (FF)
     - 10
     -
     -
     -
     - wou_top_route
   * - wou_top route 17 (clean rebuild 4)
     - ``e906f21``
     - final, extracted
     - +5.7
     - 0
     - +5.3 (FF)
     -
     - 0
     - 42,414
     -
     - wou_top_route
   * - wou_slice sign-off, make signoff of ``e906f21``
     - ``ab81140`` (slice inputs unchanged)
     - sign-off, PASS
     - +3.6
     - 0
     - +4.6 (FF)
     -
     - 0
     - 33,581
     - 4,673
     - signoff_wou_slice
   * - wou_top sign-off, make signoff of ``e906f21``
     - ``e906f21``
     - sign-off, PASS
     - +5.7
     - 0
     - +5.1 (FF)
     -
     - 0
     - 42,414
     - 6,318
     - signoff_wou_top
