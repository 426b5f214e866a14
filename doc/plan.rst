Germander-WOU implementation plan
=================================

Germander-WOU is the peer write ordering unit of one quadrant of a 64-port GPU
interconnect switch. The switch has four such units of 16 ports each. The unit
is built in ASAP7 for a 1.0 GHz core clock as one hardened ordering slice
(``wou_slice``) placed eight times, and a top level (``wou_top``) that holds
the acknowledgment network, the configuration decoder, the port buffers and
the clock trunk. Each slice serves two ports and holds five SRAM macros, so
the unit holds 40. What is seen at the ports is specified in the Germander-WOU
interface document. This plan gives the architecture, the floorplan and the
clocking, and derives the main sizes and margins.

Function
--------

Each port sends a 128-bit valid/ready request channel that carries 32
ordering streams. Every write gets back a 12-bit epoch tag. A flag write
closes its stream's epoch and is held until every earlier epoch of the stream
has drained, that is until the destinations have acknowledged every ordinary
write of those epochs. The flag then leaves on its slice's 128-bit release
channel in three beats. Destinations return coalesced acknowledgments
(stream, epoch, count) on 16 inputs.

The throughput per cycle is one request beat per port, 16 acknowledgments
(when each cycle's acknowledgments address distinct ports or merge) and one
release per slice every three cycles.

Architecture
------------

=========================  ======================================================
Unit                       Contents
=========================  ======================================================
input buffer (per port)    two-entry beat buffer, ``req_ready``, beat type, port
                           enable
stream state (per port)    open epoch sequence and count, oldest unreleased
                           epoch, drained bit per epoch slot, staging list per
                           stream, staging slot pool; the tagger
counter bank (per port)    ``fakeregfile_128x64``, one-cycle update with
                           forwarding, two-entry close buffer
drain tracker (per port)   eligible stream vector
staging (per port)         header hold, payload hold, ``fakeram7_64x256``
release (per slice)        release arbiter, ``fakeram7_128x64`` header store,
                           release buffer and three-beat output
acknowledgment hub (top)   16 skid buffers, round-robin arbitration and merge
                           per port
configuration decoder      port enables and epoch windows
(top)
=========================  ======================================================

Stream state
~~~~~~~~~~~~

Only the open epoch of each stream is counted in flops (16 bits). Whether an
acknowledgment's epoch is open or closed is decided in the stream lookup
cycle, the same cycle in which a flag head may close that epoch, so an
acknowledgment in the closing cycle is subtracted before the close value is
taken. The close value goes to the counter bank through the close buffer. A
slot is reused only after its flag has been released, so the epoch window
counts the open epoch and every closed epoch not yet released. The window is
2 to 16 because a flag head needs one epoch to close and one to open.

An ordinary write waits while its stream's open count is 65,535, so the count
never wraps and no flag is released with writes outstanding. Flags are never
counted: a destination must not acknowledge them, because a released flag's
slot is reused by a later epoch whose count its acknowledgment would reduce.

Counter bank
~~~~~~~~~~~~

Each port's closed epochs are counted in one ``fakeregfile_128x64``: row
``{stream, epoch[3:2]}``, lane ``epoch[1:0]``, 16 bits per lane. Writes are
lane-masked, so no write needs a read first, and the array is never cleared.
The update takes one cycle after the macro's registered read: read data,
forwarding, a 16-bit minus 13-bit decrement that stops at zero, zero detect
and the masked write-back at the next edge. A read at the same edge as a write
to its row returns the old row, so the last write is forwarded by row and
lane. Acknowledgment write-backs own the write port. Close values wait in a
two-entry close buffer per port and are written in a cycle with no
write-back. An acknowledgment for an epoch in the close buffer updates the
buffered value. A flag head waits while the close buffer is full.

Staging and release
~~~~~~~~~~~~~~~~~~~

A flag takes one of its port's 64 staging slots at its head. Its header waits
in a one-entry hold until the shared header store is free, and its two
payload beats are written to the port's payload store as one 256-bit row. A
flag is eligible when the oldest closed epoch of its stream is drained and its
header and payload have both been written. The release arbiter picks one
eligible flag every three cycles at most, round-robin among the streams of
each port and then between the two ports. The release reads the header store
and the payload store in the same cycle, and header and payload writes wait in
their holds during it.

The release sideband carries the local port, stream, epoch sequence and
staging slot. It carries no write count: an epoch's total has no bound, the
slice keeps only the outstanding count, and no requirement asks for it.

Pipeline and latency
--------------------

======================================  ==============  ======  =====
Path                                    Registers       Cycles  Limit
======================================  ==============  ======  =====
request transferred to tag              input buffer,   2       4
                                        tag
acknowledgment transferred to first     hub input,      10      12
release beat                            arbitrate,
                                        merge, slice
                                        input, bank
                                        read, update,
                                        drain, release
                                        arbitrate,
                                        staging read,
                                        release
======================================  ==============  ======  =====

Every slice has the same depth, and no slice gets an extra pipeline station,
so the floorplan keeps every hub-to-slice and pin-to-slice route within one
cycle.

Memories
--------

=====================  ======================  =========  ============================
Role                   Macro                   Per slice  Access per cycle
=====================  ======================  =========  ============================
counter bank           ``fakeregfile_128x64``  2          one read, one masked write
payload store          ``fakeram7_64x256``     2          one access
header store           ``fakeram7_128x64``     1          one access
=====================  ======================  =========  ============================

The kit's views of these macros are typical only, so their delays carry a
10% derate in every corner. The kit ships no behavioural model that matches
their pins, so the project's own models stand behind the wrappers
(``wou_counter_ram``, ``wou_payload_ram``, ``wou_header_ram``).

Clocks, reset and scan
----------------------

There is one core clock, ``clk``, timed as ``core_clk`` at 1.0 GHz in the
functional mode ``func``, and as ``scan_clk`` at 100 MHz in the scan shift
mode ``shift`` (``scan_en`` high). Nothing is asynchronous.

``rst_n`` is synchronous and resets the whole core clock domain. It is
registered in the top and again in each slice, so the reset reaches every
register within two cycles and its minimum length is two cycles. Clock gates
are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``wou_clock_gate`` with
``SE`` on ``scan_en``. The reset forces every gate's enable, so the gated
registers see the synchronous reset.

A gate's clock arrives ahead of its registers by the gate's own delay, so
its enable has less than a cycle. No gate enable depends on ``req_valid`` or
``rel_ready``, which arrive late at the slice. The input buffer's entry gates
open on ``req_ready`` and the release gates on their state alone. An entry
or buffer loaded without a transfer stays invalid, and the release beat
register holds its value through a select that ``rel_ready`` drives. After
placement the flow splits every gate that drives more than 16 registers into
copies that share its enable, sizes them to ``ICGx2_ASAP7_75t_R`` and builds
no tree below them.

Full scan uses SDFH flip-flops, whose only output is ``QN``, so every chain
inverts between neighbours. There are eight chains per slice and four in the
top, each with its own ``scan_in`` and ``scan_out`` port (68 in all).

Each slice has one clock tree from its ``clk`` pin and publishes one clock
latency. Every slice is placed R0 and its ``clk`` pin is driven by its own
spine buffer beside it, so the input slew and the latency are the same in
all eight placements. The top's tree delivers each slice's ``clk`` pin that
latency ahead of the top's own registers, less a lead of 45 ps at the clock
tree stage. The lead gives the request lanes, the unit's longest paths,
part of the cycle that a slice's early-derated capture clock takes from
them, and it is spent from paths with room: the slices' outputs to the
unit's pins and the hold of the unit's inputs at the slices. The target
insertion delay is
about 450 ps at the slow corner against the 595 ps limit, with skew under
100 ps across the flat domain.

Floorplan
---------

The unit is an L: a west column and a short east arm at the bottom, around
the quadrant's routing-table block, which fills the northeast notch.

==========================  =================================================
Region                      Contents
==========================  =================================================
west column                 eight slices stacked, ``u_slice_0`` at the
                            bottom, all R0
south strip                 request and tag port buffers, in port order,
                            and the turn of every bus to its lane
west strip                  release port buffers
east spine                  clock trunk, acknowledgment and configuration
                            repeaters, reset, scan routing
hub (bottom arm)            acknowledgment network, configuration decoder,
                            top scan chains
notch                       outside the unit
==========================  =================================================

Requests and tags enter on the south edge in port order, releases leave on
the west edge beside their slices, acknowledgments and configuration enter on
the notch's inner edges and the clock at the notch's inner corner.

Slice outline
~~~~~~~~~~~~~

The slice is 192 placement rows tall. An ASAP7 row is 0.27 um, ten fins of
27 nm, so the slice is 51.84 um tall. The payload store is 46.8 um tall and
keeps a halo of (51.84 - 46.8) / 2 = 2.52 um above and below.

The width was first set by the utilization target of 54% (294.192 um), and
global routing then overflowed in the 17.28 um release channel between the
payload stores, whose data pins both face it. The channel is now 34.56 um,
and the outline is fixed at 311.472 x 51.84 um, a die of 16,146.7 um2.
Utilization counts cells, taps and macros over the core, and leaves fill
out.

Slice pitch and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Every slice must sit on the row grid (0.27 um), on the fin grid (0.027 um),
and on the M4 track and strap grid (0.96 um). The least common multiple of
0.27 and 0.96 is 8.64 um, which is also a multiple of 0.027, so the pitch is
a multiple of 8.64 um. A pitch of 60.48 um (7 x 8.64, 224 rows) leaves
channels of 60.48 - 51.84 = 8.64 um, inside the 12 um limit. The first cut's
63.36 um is a multiple of 0.96 um but not of 0.27 um, and would put five of
the eight slices off the fin grid.

The column is 7 x 60.48 + 51.84 = 475.2 um of slices above the south strip.

Request and tag routes
~~~~~~~~~~~~~~~~~~~~~~

Each slice has 286 request and tag wires (two ports of 128 data bits, valid,
ready and a 13-bit tag channel). Every slice is the same, so their pin fields
lie at the same x, and every bus must move sideways somewhere between the
unit's pins, in port order, and its slice's field. An 8.64 um channel has
about 300 horizontal tracks on M4 and M6, so it cannot take a slice's turn,
and no channel carries one.

The slice's field is spread over its whole south edge at a pitch of about
0.9 um (about 14 M7 tracks), off the top's M7 supply pairs. The data bits
of port 0 and then port 1 stand west, and the flag and stream bits, valid,
ready and the tags of both ports stand at the east end, nearest the unit
pins of the upper slices. Every wire has its own M7 lane over the column.
The lane of slice k's wire lies k tracks east of the wire's field pin, so
the eight slices' lanes interleave beside each pin and the drop into a
slice's field is a jog of a few tracks.

The south strip takes every turn from port order to lane order. The unit's
request and tag pins stand two M5 tracks apart, from the column's west edge
to about 250 um. About 1,160 of the 2,288 wires cross the strip's busiest
vertical line, which at 70% of the M4 and M6 tracks (less the M6 straps)
needs about 48 um, so the strip is 51.84 um (6 x 8.64 um) tall and the unit
is 449.28 x 535.68 um. The repeaters stand at most every second channel on
their lanes, and in the strip on their turns, with no segment over
120.96 um. Each chain has the fewest repeaters that meet that limit, placed
so that its stage delay is least. The placement stage moves them there
(``flow/wou_top/lanes.tcl``).

The longest data wire runs from a port 15 pin to the west end of
``u_slice_7``'s field: about 240 um of turn and 475 um of lane. The longest
control or tag wire is about 545 um. The slice's port budgets are derived
from these routes in the budget document.

Layers and power
~~~~~~~~~~~~~~~~

Slices route on M1 to M6 and the top to M7. M8 and M9 carry power only. The
slice grid has M1 rails and M5 and M6 straps, with its power pins on M6 under
the top's M8 straps at the same pitch. The top's M7 straps stand in pairs
(0.288 um, 0.096 um apart) on every 8.64 um grid line over the column,
counted from the core edge, so that stacked vias join every slice M6 pin to
M8 every 8.64 um along the whole overlap. The sign-off command draws a
slice's current at the midpoints of its M6 pins, which lie on such a line,
so one pair stands at every midpoint. M8 straps are 1.16 um wide at the
4.32 um pitch, and M9 pairs stand every 17.28 um. The slice's field keeps
its pins and their lanes out of a 1.3 um column around each pair, so a
pair blocks 13 of the 135 M7 tracks of its 8.64 um and the lanes take the
rest. The 3% static drop limit per rail is split into 1.0% for the slice
and 2.0% for the top. Macro power for drop analysis is 2.5 mW per
``fakeram7_64x256`` and 1.5 mW per 128x64 macro (estimates).

Port budgets
------------

The unit's budgets count from the mean clock arrival at the registers.

==================  =====  ======
Port                Input  Output
==================  =====  ======
``req_*``           450    450
``tag_*``                  500
``rel_*``           400    400
``ack_*``           550    550
``cfg_*``           350    350
``rst_n``           350
==================  =====  ======

All figures are in ps, with minimum delays of 0 ps. The port driver is
``BUFx4_ASAP7_75t_R`` and the load 10 fF. The budget of ``rst_n`` and the
shift-mode budgets of the scan ports are the project's choice. The slice's
budgets are derived from the worst of its eight placements in the budget
document, Germander-WOU port budgets.

Timing targets
--------------

===================================  ==============================
Target                               Value
===================================  ==============================
core clock                           1.0 GHz
uncertainty                          30 ps setup, 8 ps hold
corners                              SS 0.63 V 100 C with OCV; hold
                                     also at FF
on-chip variation                    5% on cells and nets, 10% on
                                     the SRAMs
insertion delay                      at most 595 ps
skew across the flat domain          at most 100 ps
hold buffers                         under 10% of cell area
SLVT cells                           at most 28%
slice utilization                    54%
channels between slices              at most 12 um
static drop                          3% per rail
===================================  ==============================

Size
----

The estimate is 23,000 cells and five macros per slice and about 28,000
synthesized cells in the top. The top's first estimate of 14,000 left out
most of the acknowledgment network's merge adders and pairwise head
comparisons; its synthesis measured 27,953 cells with the function
complete. Port buffers and repeaters add about 16,000 cells to the top in
placement. ``STREAMS``, from 16 to 32, changes the slice's
size most and leaves the throughput unchanged. Its setting and the counts
that chose it are recorded in the runs.

Verification
------------

The ordering protocol and the counter-bank pipeline are model-checked with
Murphi (``make model``). The ordering model has one port with two streams,
three epoch slots, a window of 3 and two staging slots. It checks tags, count
ownership, drain, data, release order and that every flag can still be
released after the requester stops. It leaves out the close buffer, pipeline
timing, the staging holds, the acknowledgment merge, reset and
configuration. The counter-bank model runs the pipeline cycle by cycle with
two streams, four slots in two rows of two lanes and counts up to 2. It checks
every closed epoch's count against writes less acknowledgments, that drained
is set exactly at zero, and that idle cycles always empty the pipeline. It
leaves out the input buffer, tagger, staging and drain tracker, and releases a
drained epoch sooner than the real path. A transaction-level reference model
in Python (``model/wou_model.py``) checks the same rules on random traffic.

The self-checking testbench of the unit is written from the interface
document. The slice is tested where it stands, by that bench.
