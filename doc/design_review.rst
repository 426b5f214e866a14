Germander-WOU design review
===========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and twice more later: once by a second reading of
the plan against the requirements, and once by the protocol models. Each
finding below gives the failing case, its severity, the fix now in the
design or the reason for none, and the test or run that covers it. Bench
cases are named as the testbench prints them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The stream is drained, a flag head is taken, and the requester
       pauses two cycles between payload beats. The flag is eligible and
       the payload store is read before beat 2 is written.
     - serious
     - A flag is eligible only when its header and payload writes have
       landed (not in a hold or still arriving).
     - bench ``dr1_payload_gap``
   * - DR-2
     - An acknowledgment for epoch 5 arrives in the cycle in which a flag
       head closes epoch 5. Both use the old count, so epoch 5 never
       drains or epoch 6 starts at 65,534.
     - serious
     - Open or closed is decided in the stream lookup cycle, and the close
       value is the count less that cycle's acknowledgment.
     - bench ``dr2_ack_at_close``; counter-bank model
   * - DR-3
     - One acknowledgment per cycle for closed epochs holds the single
       write port, so a close write never lands and a later
       acknowledgment reads a stale lane.
     - serious
     - Write-backs own the port. Closes wait in a two-entry close buffer
       per port that matching acknowledgments update. A flag head waits
       while it is full.
     - bench ``dr3_ack_storm``; counter-bank model
   * - DR-4
     - Epochs 4 and 5 share a row. Forwarding the masked write for epoch 4
       by row alone gives the read for epoch 5 a wrong lane.
     - serious
     - Forwarding matches row and lane, from the write-back register and
       the close buffer.
     - bench ``dr4_row_lane``; counter-bank model
   * - DR-5
     - Every write of epoch 0 is acknowledged before the flag arrives, so
       the close writes 0 and no acknowledgment runs the zero detect.
       The stream hangs.
     - serious
     - A close value of zero marks the epoch drained at once.
     - bench ``dr5_zero_close``
   * - DR-6
     - Two inputs present count 400 for one port, stream and epoch. The
       merged 800 is kept in 9 bits as 288 and the epoch never drains.
     - serious
     - The count is 13 bits wide from the merge stage through the slice
       update.
     - bench ``dr6_merge_16``
   * - DR-7
     - With ``rel_ready`` low one stream stages 16 drained flags, and
       epoch 16 reuses slot 0 while flag 0 is still staged.
     - serious
     - A slot is reused only after its flag is released, so the window
       counts open and closed but unreleased epochs.
     - bench ``dr7_window_full``
   * - DR-8
     - A reset of the unit alone between release beats leaves a receiver
       one beat off, and stale acknowledgments after reset underflow a
       fresh count.
     - serious
     - ``rst_n`` resets the whole clock domain with its neighbours, beats in
       flight are dropped, every ready is low in reset, and an
       acknowledgment larger than the count leaves zero.
     - bench ``dr8_reset_flag``, ``dr8_reset_release``,
       ``dr8_first_cycle``, ``dr8_ack_no_count``
   * - DR-9
     - A register behind a closed clock gate does not see the synchronous
       reset and keeps stale state.
     - serious
     - The reset forces every clock gate's enable.
     - bench ``dr9_random_start``; four-state reset simulation
   * - DR-10
     - The 46.8 um payload store in a 50 um slice leaves under 1.7 um of
       halo.
     - serious
     - The slice is 51.84 um (192 rows) tall.
     - floorplan check in CI; design review runs record (closed)
   * - DR-11
     - A 6 um south strip cannot carry ``u_slice_0``'s 286 wires, and a
       west pin field puts ``u_slice_7``'s tag path at 536 ps against
       470 ps.
     - serious
     - A strip of at least 13 um, and a request and tag pin field placed
       to balance both.
     - top placement and clock tree timing of ``u_slice_7``'s tags and
       ``req_ready``, strip overflow at global route; design review runs
       record (open: the tags miss by 74 ps and the top is not routed)
   * - DR-12
     - The acknowledgment-to-release path has 10 registers, not 9, and a
       fixed header schedule could add two.
     - minor
     - Count 10, and let the release read take any cycle.
     - bench ``dr12_latency``
   * - DR-13
     - With 550 ps in and 550 ps out there is no time for a combinational
       valid-to-ready path on the acknowledgment inputs.
     - minor
     - A two-entry skid buffer per input, so ``ack_ready`` comes from a
       register.
     - bench ``dr13_ack_backpressure``
   * - DR-14
     - Sixteen acknowledgments per cycle hold only when each cycle's
       acknowledgments address distinct ports or merge. Uniform traffic
       gives about 10.
     - minor
     - The interface says so. The workload measures both figures.
     - bench ``workload`` (``ack_rate``, ``ack_rate_uniform``)
   * - DR-15
     - Port, stream, sequence and slot fill only part of the 64-bit
       sideband.
     - minor
     - The rest is reserved at zero. The write count that the plan first
       put there is withdrawn (SR-5).
     - bench checks reserved bits in every release
   * - DR-16
     - A 62 um slice pitch misses the M4 tracks and the strap grid in some
       placements.
     - minor
     - The pitch is a multiple of 8.64 um (SR-4), which is also a
       multiple of 0.96 um.
     - floorplan check; channel check; grid and LVS at the top, which
       needs the routed top (open)
   * - DR-17
     - Port buffers and repeaters add about 6,000 cells to the top's
       14,000.
     - minor
     - 14,000 is the synthesized count, and the placed count is reported
       beside it.
     - runs table
   * - DR-18
     - The slice's first clock buffer changes by about 16 ps with its
       input slew.
     - minor
     - Each slice's ``clk`` pin is driven by its own spine buffer, and the
       published latency is checked at all eight pins.
     - flat clock check on the clock tree databases; the same on the
       final views needs the routed top (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A destination counts a released flag in its acknowledgment. Once
       the flag's slot is reused, that acknowledgment reduces the count of
       the later epoch, and the next flag leaves while a write is
       outstanding.
     - serious
     - The interface forbids acknowledging a flag. The slice never
       counts flags.
     - ordering model (flag acknowledgment variant fails); bench
       ``sr1_slot_reuse``
   * - SR-2
     - A window of 1 is full at reset, so the first flag head waits for
       ever.
     - serious
     - The window is 2 to 16. Values 0 and 1 are taken as 2 and values
       above 16 as 16. Only flag heads wait on a full window.
     - bench ``sr2_window_clamp``; ordering model
   * - SR-3
     - The 65,536th outstanding write of an open epoch wraps its 16-bit
       count to zero, so the next flag leaves at once.
     - serious
     - An ordinary write waits while its stream's open count is 65,535.
     - bench ``sr3_count_limit``
   * - SR-4
     - A slice pitch of 63.36 um puts five of the eight slices off the
       27 nm fin grid.
     - serious
     - The pitch is 60.48 um, a multiple of 8.64 um, with channels of
       8.64 um.
     - floorplan check
   * - SR-5
     - The release sideband's write count has no source, no storage and no
       bound.
     - minor
     - Removed. The bits are reserved at zero.
     - bench checks reserved bits in every release

Protocol models
---------------

The ordering model and the counter-bank model found no error in the design
as specified. Each deliberately broken variant (row-only forwarding, no
write-back forwarding, a close value without the same-cycle acknowledgment,
an unmasked write, a stale value in the close-buffer drain, a zero close left
undrained, no stall on a full close buffer, a flag acknowledged, a window of
1, slot reuse after drain, release before staging) fails on the property that
it breaks. Writing the models raised these points.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - The interface said that the number of epochs in use never exceeds
       the window, but a window lowered below the number in use leaves it
       above until releases catch up.
     - minor
     - The interface now says that a flag head is taken only while the
       number in use is below the window.
     - reference model self-test (window changes)
   * - MC-2
     - Counting only undrained epochs in the window lets a slot whose epoch
       is closed but not drained reopen, which overwrites its count and
       drops its acknowledgments.
     - serious
     - Already in the design: slots wait for their flag's release (DR-7).
     - ordering model variant ``REUSE_AFTER_DRAIN``; bench
       ``dr7_window_full``
   * - MC-3
     - An ordinary write and an over-acknowledgment of the same open epoch
       in one cycle had no stated result.
     - minor
     - The interface states count plus one less the acknowledgment,
       stopping at zero.
     - counter-bank model; bench ``mc3_write_over_ack``
   * - MC-4
     - Acknowledgments for closed epochs that are already drained still
       take the bank's write port, so a destination that sends them every
       cycle can hold a full close buffer and a flag head.
     - minor
     - None: a destination that acknowledges only outstanding writes never
       does this. The interface says so.
     - not tested; found by reading

First full pass
---------------

These were found by reading the first routed build of both levels, their
sign-off runs and the flat figures, and then checked against the budgets by
a second reading of the corrected plan. The runs named under "Covered by"
close each finding once they pass. A finding whose run has not passed yet is
marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Every slice has the same 286-pin request and tag field, so each bus
       turned in the 8.64 um channel under its slice, which has about 300
       horizontal tracks. Global routing overflowed there, the router
       detoured wires around the column, and flat setup missed by 2.5 ns.
     - serious
     - The slice's field is spread over its south edge, each wire has an
       M7 lane interleaved beside its pin, and every turn is taken in a
       south strip of 51.84 um.
     - top routes 4 to 6: CUGR overflow 4, 3 and 3 (was 13,125),
       detailed routing with 0 violations, sign-off routing check passes;
       the 25 lane segments that CUGR sent round the column in route 5 run
       on their lanes in route 6 (none over 30 um longer than its pins'
       distance); global route with no overflow at all (open)
   * - R-2
     - With the field spread, a control pin at the far end of
       ``u_slice_7``'s field is about 770 um from its unit pin and misses
       the request budget by about 25 ps.
     - serious
     - Valid, ready, tag, flag and stream pins of both ports stand at the
       field's east end, the data bits take the long runs into input
       registers at their pins, repeaters stand about every second
       channel, and the slice's budgets are derived from these routes.
     - flat timing of top route 6 and slice repair stage 11: the low
       data bits of ``u_slice_7`` and ``u_slice_6`` behind the longest
       turns miss by up to 34.6 ps (57.9 ps with top route 5, 152.3 ps
       before the strip); control and tag wires meet. The top's registers
       now lead the slices' by 45 ps at the clock tree stage, and the
       longest turns run on M6 where their rows keep a free track. Top
       routes 7 and 8 did not finish detailed routing (M7 over capacity
       from the scan wires' guides, now checked). On the clean build, top
       route 12 (hold buffers at their receivers, slice views over the
       input slew) misses flat by 10.2 ps on 12 request lanes into
       ``u_slice_6`` and ``u_slice_7``, from the derates that the slice
       views left out; control and tag wires meet (flat timing in the
       make signoff of ``6b05cf7``) (open)
   * - R-3
     - Restacking the slices so that the end ports' slices are lowest
       moves a slice's release route from about 15 um to about 440 um and
       misses ``rel_ready``.
     - minor
     - None: the stacking and pin orders stay.
     - not run; found by reading
   * - R-4
     - Flat insertion was 678 ps and skew 175 ps. Each slice copy spread
       its sinks over 148 ps, and its 381 ps latency sat on a 315 ps spine
       whose routed branches differed by 27 ps.
     - serious
     - About 270 ps for a balanced slice tree with at most 40 ps of
       spread, and about 270 ps for the top's branch with its routed
       mismatch, trimmed after routing.
     - slice tree: 262.2 ps latency, 70.6 ps skew (over the 40 ps
       target, because the repair stage delays single registers),
       clock-pin slew and port skew pass (slice sign-off run 11); all
       eight ``clk`` pins within 5.0 ps at SS after the trim (top routes 4
       to 6); flat insertion 579.2 ps and skew 82.9/65.3/67.4 ps at
       SS/FF/TT (flat check of top route 6 and slice repair stage 11).
       On the clean build, top route 9 put a 121 um spine run on M5, the
       slice pins spread 22.7 ps after the trim, and flat insertion
       failed at 613.6 ps (skew 99.3 ps). With the branch's long runs
       guided on M7 and M6, top route 11 trims the pins to 4.4 ps, and
       flat insertion is 567.2 ps and skew 80.9/74.1/66.5 ps at SS/FF/TT
       (flat check of the clean slice and top route 11); top route 12:
       slice pins within 2.0 ps after the trim, insertion 584.0 ps, skew
       78.5/72.7/64.9 ps, clock-pin slew 36.1 ps (flat check in the make
       signoff of ``6b05cf7``)
   * - R-5
     - The slice missed setup by 153 ps from ``rel_ready`` to the release
       beat registers while the top missed hold by 41 ps at FF on the same
       port.
     - serious
     - ``rel_ready`` reaches only the final select of the release output
       registers beside the west pins. It keeps 20 ps of hold at the
       slice's registers, derived from the top's routes (the other ports
       from the top's registers keep 40 ps).
     - no ``rel_ready`` setup miss in slice sign-off runs 7 to 11 or in
       flat timing; slice hold passes in sign-off run 11 (with the 40 ps
       margin it missed by 5.6 ps in run 5), and flat hold on it passes
   * - R-6
     - The top dropped 7.6% against 2.0%, worst inside a slice.
     - serious
     - The drop map put 51 of the 53 mV on the slice's M6 pins between
       the sparse stacks and their midpoints. M7 pairs on every 8.64 um
       grid line (one at each pin midpoint), 1.16 um M8 and M9 every
       17.28 um.
     - drop maps before and after (top drop record); ir of top route 6
       0.73% VDD and 0.84% VSS (top sign-off run 6) and of the slice
       0.62% and 0.45% (slice sign-off run 11)
   * - R-7
     - Three mutant survivors had a written argument only.
     - minor
     - A better test each, or a proof of equivalence where no test can
       tell.
     - bench ``release_beside_payload`` kills the ``pending_stream``
       mutant; ``make formal`` proves the head gate mutant equivalent at
       the slice's ports; ``tests/formal/run_equiv.sh header_turn`` proves
       the header-turn mutant equivalent there, in two steps by induction
       (about 11 minutes). Both proofs start after reset at the slice, and
       the step to the top is argued. The three other survivors (slice 17
       and 94, top 18) are proved equivalent there too (mutation record)
   * - R-8
     - The top routed at 15 threads against the Makefile's 8, and
       ``make signoff`` never ran from a clean checkout.
     - minor
     - Closing figures come from one clean run at the pinned thread count.
     - ``make signoff`` of ``ab81140`` rebuilt both levels from an empty
       build folder at 8 threads (clean rebuild 4; clean rebuild record).
       In the same build folder, the make signoff of ``e906f21`` rebuilt
       the top from placement at 8 threads (route 17, new lanes and clock
       trim) and kept the slice, whose inputs had not changed. Both levels
       gave SIGNOFF PASS, and the flat timing, flat clock, scan flush, cell
       and ``scan_en`` checks passed
   * - Hold
     - Hold on the short paths from the top into the slices is the
       specification's known risk (the clock enters at the notch, with
       OCV), and it had not been measured on a clean route.
     - serious
     - Flat hold at FF in both modes with the eight copies' parasitics,
       fixed at the receiving side without giving setup away. The
       top's registers lead the slices' by 45 ps, so the unit's inputs
       into the slices need hold buffers on their lanes; those now stand
       at their receivers, so that the lane repeaters drive the long
       segments (``da74734``). A register that launches a hold miss
       straight into the next one goes to RVT in the trim stage
       (``daf9aeb``).
     - flat hold of the clean build: -4.9 ps at FF on top route 9 (hub
       inputs), -3.9 ps in both modes on route 11 (one hub scan link from
       register to register); on route 12 flat hold passes at FF in both
       modes (+6.3 ps func, +7.5 ps shift) and the top's sign-off slack
       passes (+10.5 ps at FF), flat timing in the make signoff of
       ``6b05cf7``
   * - Slew
     - 56 pins over the slew limit in the slice (scan enable pins of the
       beat registers and signal pins) and 696 in the top.
     - serious
     - Slew repaired in the flow at its cause, with ``scan_en`` free:
       the slice's swap stage sizes up the buffers of slew misses and
       splits the loads of scan enable trees on the routed slice; the
       top repairs slew on M2 estimates with a fanout limit of 32, and
       its lane segments behind hold buffers get the planned lane guide
       (``7e80ec8``) and a lane repeater to drive them (``da74734``).
     - slice sign-off on clean rebuild 2 (electrical passes); top:
       11 pins in the sign-off run on route 9, 7 at route 11's final
       stage, none in the sign-off of route 12 (electrical passes, make
       signoff of ``6b05cf7``)
