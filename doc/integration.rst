Germander-WOU integration notes
===============================

The unit (``wou_top``) orders the peer writes of one quadrant, 16 of the
switch's 64 ports, on a 1.0 GHz core clock. It contains eight placed copies
of the hardened ordering slice (``u_slice_0`` to ``u_slice_7``, two ports
and five SRAM macros each, so 40 macros in all) and, in its own cells, the
acknowledgment network, the configuration decoder, the port buffers, the
bus repeaters and the clock branch. The unit is an L of 449.28 x 535.68 um
around a notch of 95.04 x 423.36 um at its northeast corner (x = 354.24 to
449.28 um, y = 112.32 to 535.68 um). The notch holds the quadrant's
routing-table block and is not part of the unit, so the L covers
200,434 um2. Coordinates in these notes are in um from the unit's southwest
corner, with the unit as built (R0, notch to the northeast).

The slices stand R0 in a west column at x = 8.64 um and y = 51.84 +
60.48 k um (``u_slice_k``, 311.472 x 51.84 um each). Below them, a south
strip 51.84 um tall holds the request and tag buffers and the turn of every
bus to its M7 lane. An 8.64 um west strip holds the release buffers, the
east spine (x = 328.32 to 354.24 um) the clock trunk, and the hub in the
east arm under the notch the acknowledgment network and the configuration
decoder.

The unit routes its signals on M1 to M7 (the slices on M1 to M6). M8 and M9
carry its supply grid only, and its supply pins are M9 straps. No layer over
the L is left for your signals, and you connect to the unit only at its
edge pins and on its M9 supply pins. The notch is free on every layer. The
hand-off views (``make handoff``) give the unit's GDS, its LEF abstract cut
to the L, a Liberty timing model at SS, FF and TT with its clock latency
(a pair of files a corner, one for max and one for min analysis),
the final netlist, the extracted parasitics, the resolved constraints of
both modes and its scan chains, and the same views of the slice with its
port budgets. The timing model is written from the flat unit, so the paths
through the slices are timed on their own cells and wires. The guide that
comes with the views says what the model leaves out, and the record
Hand-off views, trial run (section Model from the flat unit) compares it
with the flat unit.

Figures below name the run that made them, as listed in the project's runs
table. The unit figures come from clean rebuild 4, whose slice was built
at ``ab81140`` and whose top was built again at ``e906f21`` (route 17).
Both levels give SIGNOFF PASS. Pin positions, outline and grid were first read from the
final database of top route 3 (``9fb702b``). The floorplan stage that sets
them has not changed since, and every signal pin and every M7, M8 and M9
strap stood at the same place in the final database of top route 9.

Pin map
-------

The unit has 3,887 signal pins. Every pin is 0.024 x 0.168 um on M5 on an
edge that runs east and west, or 0.168 x 0.024 um on M4 on an edge that runs
north and south, and touches the unit's boundary. The positions below are
pin centres. Where an M5 pin would fall on one of the unit's M5 supply
straps (every 4.32 um), its row skips ahead to the next free track.

South edge
~~~~~~~~~~

The request and tag pins of port ``p`` stand together on M5, going east in
this order: ``req_valid[p]``, ``req_data[128p]`` to ``req_data[128p+127]``,
``req_ready[p]``, ``tag_valid[p]``, ``tag_data[12p]`` to
``tag_data[12p+11]``. They stand 0.096 um apart (two M5 tracks).

=======  =========  =========  =======  =========  =========
Port     First x    Last x     Port     First x    Last x
=======  =========  =========  =======  =========  =========
0        8.652      23.436     8        129.228    144.012
1        23.532     38.700     9        144.108    159.276
2        38.796     53.580     10       159.372    174.156
3        53.676     68.844     11       174.252    189.420
4        68.940     83.724     12       189.516    204.300
5        83.820     98.988     13       204.396    219.564
6        99.084     113.868    14       219.660    234.444
7        113.964    129.132    15       234.540    249.708
=======  =========  =========  =======  =========  =========

East of port 15 the scan pins stand 0.144 um apart (three M5 tracks):
``scan_en`` at x = 251.724 um, ``scan_in[0]`` to ``scan_in[67]`` from
251.868 to 262.476 um, then ``scan_out[0]`` to ``scan_out[67]`` from
262.620 to 272.844 um.

West edge
~~~~~~~~~

Each slice's release channel leaves on M4 beside that slice, going north
at 0.144 um (three M4 tracks): ``rel_valid[k]``, ``rel_ready[k]``, then
``rel_data[128k]`` to ``rel_data[128k+127]``. The pins of slice ``k`` span
y = 53.82 + 60.48 k to 72.396 + 60.48 k um, starting 1.98 um above the
slice's south edge.

Notch edges
~~~~~~~~~~~

The clock enters at the notch's inner corner (354.24, 112.32). The pins on
the notch's south edge (y = 112.32 um) are on M5 and go east from the
corner at 0.144 um. Those on the notch's west edge (x = 354.24 um) are on
M4 and go north from the corner at 0.144 um.

=================================  =========  ====================
Pins                               Edge       Span (um)
=================================  =========  ====================
``clk``                            south      x = 354.732
``rst_n``                          south      x = 354.876
``ack_valid[0]`` to ``[15]``       south      x = 355.020 to 357.516
``ack_ready[0]`` to ``[15]``       south      x = 357.660 to 359.820
``ack_data[0]`` to ``[351]``       south      x = 359.964 to 414.684
``cfg_data[0]`` to ``[33]``        west       y = 112.812 to 117.564
``cfg_ready``                      west       y = 117.708
``cfg_valid``                      west       y = 117.852
=================================  =========  ====================

Supplies
--------

``VDD`` and ``VSS`` each have 26 pin shapes, the M9 straps of the unit's
grid. They stand in pairs, ``VSS`` west of ``VDD``. The M8 and M7 straps
below them are not pins.

=====  ======  ========  =====  ==============================================
Layer  Width   Gap       Pitch  Position (um)
=====  ======  ========  =====  ==============================================
M9     1.6     0.8       17.28  vertical pairs centred at x = 8.856 + 17.28 k,
                                k = 0 to 25
M8     1.16    1.0       4.32   horizontal, centred at y = 1.206 + 4.32 k
                                (``VSS``) and 3.366 + 4.32 k (``VDD``)
M7     0.288   0.096     8.64   vertical pairs centred at x = 17.496 + 8.64 k,
                                k = 0 to 34, and at 4.536, 337.176, 371.736,
                                406.296 and 440.856
=====  ======  ========  =====  ==============================================

The 20 M9 pairs west of the notch (k up to 19) run from y = 0.261 to
535.419 um. The six pairs over the hub stop at y = 111.32 um, below the
notch. Every M9 pair centre lies 0.216 um (the core margin) east of a
multiple of 8.64 um, the grid on which the slices and the column's M7 pairs
stand.

Your grid must meet the M9 pins at their 17.28 um pitch, with ``VSS`` west
of ``VDD``, and feed them from above along their whole length. The unit's
drop figures assume that every M9 pin is held at its rail along its length,
as the sign-off command feeds it, so M9 itself drops nothing in them. A grid
that feeds the pins only at their ends adds the drop along up to 535 um of
M9, which no run has analysed. The unit uses no layer above M9.

The specification allows a static drop of 3% per rail, and the
implementation plan (section Layers and power) splits it into 1.0% for the
slice and 2.0% for the top. Your grid's own drop comes on top of these.

=====  ======  ==========================================
Level  Limit   Worst static drop
=====  ======  ==========================================
slice  1.0%    0.62% (4.37 mV) on the worse rail
top    2.0%    0.84% (5.91 mV) on the worse rail
=====  ======  ==========================================

Both figures come from the sign-off runs in the make signoff of
``e906f21`` (clean rebuild 4, top route 17). The unit drew 357.3 mW in the top's run,
counting each slice at the 39.27 mW of its own sign-off run. Every one of
these figures rests on the specification's estimates of the RAMs' power.

Clock
-----

``clk`` is the only clock. It is timed as ``core_clk`` at 1.0 GHz in
functional mode and as ``scan_clk`` at 100 MHz in scan shift, and it enters
at the notch's inner corner. Inside the unit, a branch of few strong stages
runs from the clock port up the east spine to a leaf buffer beside each
slice's ``clk`` pin, and a tap from that branch feeds the top's own
registers. The top's registers are clocked ahead of the slices' registers
by a lead of 45 ps, set at the clock tree stage to give the request lanes
part of the cycle. The slices' ``clk`` pins are balanced after routing,
and then the branch above ``u_slice_6`` and ``u_slice_7`` is slowed, so
that those pins are clocked 10 to 18 ps after the others at SS. Their
request lanes are the unit's longest, while the tags that leave them
keep over 20 ps. Nothing in the unit is asynchronous.

No input transition is set on ``clk`` or on any other input. The unit's
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
port with 10 fF, and every figure below assumes that edge at the pin. The
driver accounted for 25 ps of the branch at SS in top route 3's clock trim
stage, and this share has not been measured again. A weaker drive or a
longer wire at the pin delays every sink. The timing model's clock latency
and output delays assume an ideal edge at ``clk``; its setup and hold
checks at the other inputs are tables over the input pin's transition
(0 to 400 ps), so your tool times them at the edge that your driver gives.
The slice's timing view holds its checks the same way (0 to 500 ps). Both modes were built with 30 ps of setup and
8 ps of hold uncertainty and a 5% derate on cells and nets, and the slice's
constraints add 10% on the SRAMs.

Current build
~~~~~~~~~~~~~

This table holds every clock and timing figure that the next route will
change. All figures are in ps, and the limits are the specification's.

=======================================  ==============  ==============  ==============  =======
Figure                                   SS              FF              TT              Limit
=======================================  ==============  ==============  ==============  =======
insertion delay, latest of 42,726 sinks  591.1           404.0           466.5           595
insertion delay, earliest sink           493.8           337.7           392.1
skew across the flat domain              97.3            66.3            74.4            100
clock-pin slew, worst                    47.4            30.8            36.1            60 (TT)
slice ``clk`` pins after the trim        268.2 to 288.6  184.8 to 193.7  214.4 to 227.3
budget reference, clock arrival          545.9
flat setup, functional mode              +5.7            +146.5                          0
flat hold, functional mode               +24.9           +5.1                            0
flat hold, shift mode                    +24.9           +5.1                            0
top's own setup                          +5.7            +154.2                          0
top's own hold                           +34.5           +5.3                            0
=======================================  ==============  ==============  ==============  =======

Every row comes from clean rebuild 4's final views (``e906f21``, top route
17) with extracted parasitics. The insertion, skew, slew and flat rows
come from the flat clock check and flat timing of the whole unit in the
make signoff of ``e906f21``, and the slice ``clk`` pins from route 17's
clock trim stage. The budget reference and the top's own slack come from
route 17's final stage, which times the slices by their timing models
(checks over the input slew, with the share that the slice's derates
take). The earliest sink is the skew subtracted from the latest, and the
skew includes the top's lead. Shift setup passes in the flat unit. Every
row meets its limit, and insertion and skew at SS come within 3.9 ps and
2.7 ps of theirs, because slices 6 and 7 are clocked late (see above).

Port budgets
------------

The budgets count from the clock arrival at one register of the top that
stands at the mean arrival of the top's own registers (the budget reference
in the table above), not from the ``clk`` pin. They hold if the registers
at your end of each channel are clocked at that time. Every budget assumes
a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each port. The
timing model is written without that driver and load, and your tool adds
its own load through the model's output tables. The minimum delay is 0 ps
on every port in both modes, so the unit's hold checks assume that your
side adds no delay.

Functional mode
~~~~~~~~~~~~~~~

=====================================  ===========  ============
Ports                                  Input (ps)   Output (ps)
=====================================  ===========  ============
``req_valid``, ``req_data``            450
``req_ready``                                       450
``tag_valid``, ``tag_data``                         500
``rel_ready``                          400
``rel_valid``, ``rel_data``                         400
``ack_valid``, ``ack_data``            550
``ack_ready``                                       550
``cfg_valid``, ``cfg_data``            350
``cfg_ready``                                       350
``rst_n``                              350
``scan_en``, ``scan_in``               300
``scan_out``                                        100
=====================================  ===========  ============

The channel budgets are those of the implementation plan, section Port
budgets. The budgets of ``rst_n`` and of the scan ports are the project's
choice and stand in the unit's functional constraints. The scan ports carry
nothing in this mode and are constrained only so that no path is left
untimed.

Scan shift mode
~~~~~~~~~~~~~~~

Every port has 2,000 ps in and out against the 10 ns period, which leaves a
tester a fifth of the period for its own skew. The functional ports must be
held still during shift.

Reset
-----

``rst_n`` is active low and synchronous to the rising edge of ``clk``. It
resets the whole core clock domain, and you must reset the requesters,
destinations and release receivers that share it at the same time. Hold it
low for at least two rising edges of ``clk``, because the top registers
``rst_n`` and each slice registers it again.

A reset clears every stream, close buffer, staging hold and slot pool, the
release channels and the acknowledgment buffers, and restores the
configuration registers. Beats, acknowledgments and releases in flight are
dropped, and a release cut by reset is not completed. The memories are not
cleared. The interface specification, section Reset, gives the full
behaviour at the ports.

==================================  ==========================================
Event                               Effect at the ports
==================================  ==========================================
``rst_n`` sampled low               the top is in reset from the next cycle,
                                    the slices one cycle later
in reset                            every ready output, ``tag_valid`` and
                                    ``rel_valid`` low
``rst_n`` first sampled high        ``ack_ready`` and ``cfg_ready`` rise in
                                    the next cycle, ``req_ready`` one cycle
                                    after them
==================================  ==========================================

A transfer in the cycle in which ``rst_n`` is first sampled low, or in the
cycle after it, may still be taken and then dropped. The interface
specification, section Reset, gives the channels on which this can happen.

Configuration
-------------

Configuration packets are write-only. A packet is accepted on ``cfg_valid``
and ``cfg_ready``, and ``cfg_ready`` is high whenever the top is out of
reset. The interface specification, section Configuration, gives the cycle
from which a packet takes effect and the full rules. A packet carries the
register address in ``cfg_data[33:26]`` and the value in ``cfg_data[15:0]``,
and bits 25 to 16 are reserved and ignored.

============  ==============  =======  ========================================
Address       Register        Reset    Meaning
============  ==============  =======  ========================================
0x00          PORT_ENABLE     0xFFFF   bit ``p`` enables port ``p``
0x10 + ``p``  EPOCH_WINDOW    16       ``data[4:0]``, epochs in use per stream
                                       of port ``p``, 2 to 16
other         none                     accepted and ignored
============  ==============  =======  ========================================

A window of 0 or 1 is taken as 2 and a window above 16 as 16. A disabled
port completes the flag write that it is in, and then holds ``req_ready``
low, while its acknowledgments and releases go on.

Scan
----

The unit has 68 full-scan chains, each with its own ``scan_in`` and
``scan_out`` bit. Chains ``8k`` to ``8k+7`` run through ``u_slice_k`` and
chains 64 to 67 through the top's own registers. Shift runs at 100 MHz with
``scan_en`` high, which also opens every clock gate. In functional mode
``scan_en`` must be held at 0, and ``scan_out`` has no meaning.

=============  ======  ==========
Level          Chains  Scan flops
=============  ======  ==========
each slice     8       5,070
top            4       2,110
unit           68      42,670
=============  ======  ==========

The scan shift flush traced all 68 chains on clean rebuild 4's final
netlists (top route 17) in the make signoff of ``e906f21``,
42,670 scan flops with 0 failures, as the scan stitch at placement counts them. Chains
0 to 5 of each slice hold 634 flops and chains 6 and 7 hold 633, and top
chains 64 and 65 hold 528 flops and chains 66 and 67 hold 527.

The scan flops are SDFH cells, whose only output is ``QN``, so every flop
inverts. A pattern shifted through a chain of odd length comes out
inverted. In clean rebuild 2, chains ``8k+6`` and ``8k+7`` of every slice
and top chains 66 and 67 invert, 18 in all, and the other 50 do not. Take
each chain's parity from the scan chain file of the views you receive,
since a rebuild may move a flop between chains.

In shift mode ``scan_en`` is timed to the SE pin of every scan flop and
clock gate against its 2,000 ps budget, so you can change it up to 2,000 ps
after a clock edge and shift from the next edge. In functional mode it is
held at 0. The figures below are the worst paths from ``scan_en`` to an SE
pin, with the slice at its own shift budget of 2,400 ps.

=========================  ==========  ==========  ==============================
Scope                      Setup (ps)  Hold (ps)   Run
=========================  ==========  ==========  ==============================
slice, 5,409 SE pins       +4537.4 SS  +4.6 FF     slice of ``ab81140``
top, own 2,110 SE pins     +6538.0 SS  +39.1 FF    top route 17 on that slice
flat unit, 45,382 SE pins  +4185.7 SS  +43.3 FF    both, flat, extracted
=========================  ==========  ==========  ==============================

Open items
----------

Both levels are signed off. The figures of the current build stand in the
table under Clock, and the project's open items in its pending list.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Item
     - State
     - Effect on you
   * - model's output setup
     - on clean rebuild 4's routed unit (top route 17) the model's outputs
       read 0.3 to 1.7 ps more setup slack than the flat unit, at every
       corner, with and without the derates; every input agrees within
       0.05 ps
     - leave 2 ps on paths that end behind the unit's outputs
   * - clock branch
     - route 17 meets insertion (591.1 ps) with 3.9 ps of room and skew
       (97.3 ps) with 2.7 ps, at SS
     - expect insertion and skew to change by a few ps with any new route
