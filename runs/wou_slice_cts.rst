Slice clock tree
================

``make cts-wou_slice`` builds the slice's tree on the placed slice and then
repairs setup and hold at SS and FF. Five trees were built before one was
kept. Each was read from the arrival at every register and RAM clock pin,
not from the tree builder's summary.

First trees
-----------

With the stock tree builder the clock gates were sinks of a macro tree and
each wide gate drove a subtree of its own, so a gate's clock arrived up to
200 ps ahead of the registers. The enables that depend on ``req_valid`` and
``rel_ready`` then missed by 200 to 230 ps before repair, although both had
met after placement with ideal clocks. Three changes came out of it:

* The flow splits every gate that drives more than 16 registers into copies
  that share its enable, sizes those to ``ICGx2_ASAP7_75t_R`` and gives only
  the root net to the tree builder, so no tree is built below a gate.
* The input buffer's and the release's gates open without ``req_valid`` and
  ``rel_ready`` (commit ``319c50d``). The bench passes unchanged.
* The RAMs' clock pins are taken off the net before the tree is built and
  get a buffer of their own afterwards. Each RAM clock pin loads 25 fF, and
  on a shared leaf the payload RAM saw 640 ps of slew. The payload and header
  RAMs are fed from up to eight buffers above their nearest leaf, so that
  they lead the registers that write them by more than their 50 ps of input
  hold. One tree fed them from the clock port's own net, which loaded the
  port with 69 fF and delayed every register by 100 ps. The flow now stops
  below the root buffer.

Kept tree
---------

Arrivals at SS from the slice's clock pin (placement parasitics, clock
wires at M5's resistance), on the flow of commit ``23a5402``:

==========================  ======  =====  ======  =====
Sinks                       Count   Min    Median  Max
==========================  ======  =====  ======  =====
registers on the root tree  1,074   351    377     392
registers behind a gate     3,996   306    342     409
clock gates                 378     261    282     304
RAM clock pins              5       285    296     345
==========================  ======  =====  ======  =====

The registers span 103 ps, 3 ps over the 100 ps skew target, with the
gated registers ahead of the free ones by 35 ps at the median. The flow's
step that would delay the free branch (``balance_gated_branches``) found
the free registers later and inserted nothing.

After repair:

=====================  ==============
Figure                 After the tree
=====================  ==============
cells (taps apart)     30,703
hold buffers           3,158
utilization            56.3%
setup WNS at SS        -42.4 ps
setup TNS at SS        -798 ps
hold WNS at FF         -3.9 ps
hold WNS at SS         -1.9 ps
SLVT share of cells    13.3%
=====================  ==============

The worst setup endpoints are the input buffer's ``ready_q`` and state
registers behind ``req_valid``, whose budget leaves the slice 200 ps, and
the drain tracker's ``head_space`` registers. Hold repair needed 3,158
buffers, most of them on the scan links between neighbouring registers
that sit on different leaves, on ``req_data`` into the input buffer (its
minimum input delay is 0) and on the RAMs' write data. The first try of
the final legalization failed on 15 staging registers beside the payload
RAMs, and the legalizer is now allowed to move cells up to 2,000 sites.

The slice's registers arrive up to 409 ps after its clock pin. The plan
expects about 450 ps from the unit's clock pin to every register, and the
top's spine alone takes about 300 ps at SS, so the unit will miss the
595 ps insertion limit with this tree. This is open. Not run here:
extraction and the flat figures.

Second tree, on the wider floorplan
-----------------------------------

The flat clock check on the kept tree found 13,248 clock pins over the
60 ps slew limit at TT, nearly all behind the split gates. ``ICGx1`` and
``ICGx2`` share one output stage in the kit's Liberty (53 ps at 11.5 fF for
both), so sizing to ``ICGx2`` had gained nothing. The tree of commit
``bfedfe7`` sizes every gate that drives more than one register to
``ICGx5_ASAP7_75t_R`` (26 ps at 11.5 fF, same clock pin capacitance) and
splits gates above 12 registers. The RAMs' clock wires, which ran up to
231 um from a trunk buffer and reached 338 ps of slew at TT, get a repeater
every 40 um. It was built on placement 7 (release channel 34.56 um).

Arrivals from the slice's clock pin, read by a probe script with one corner
loaded (placement parasitics):

==========================  =====  ================  ================
Sinks                       Count  SS min to max     TT slew max
==========================  =====  ================  ================
registers on the root tree  1,074  321 to 356        54 ps
registers behind a gate     3,996  309 to 372        67 ps (17 over)
clock gates                 482    269 to 319        31 ps
RAM clock pins              5      269 to 342        35 ps
==========================  =====  ================  ================

The gated and free registers now meet at the median (334 and 338 ps), so
no delay stage was added, and the latest sink is 37 ps earlier than on the
kept tree. The view written from this tree publishes 279.4 ps at SS from an
ideal clock pin.

==========================  ==============  ==============
Figure                      Kept tree       Second tree
==========================  ==============  ==============
cells (taps apart)          30,703          30,677
utilization                 56.3%           53.4%
setup WNS at SS             -42.4 ps        -75.7 ps
hold WNS at FF              -3.9 ps         2.3 ps
sinks over 60 ps at TT      1,656           17
==========================  ==============  ==============

Setup is worse: the worst paths run from ``rel_ready`` to the release beat
register, which on the wider floorplan lies further from the west pins, and
whose gated clock arrives 51 ps before the mean arrival that the port budget
counts from. The stage's log was overwritten by a restarted run that was
stopped, so the hold buffer count of this tree is not recorded here.

Third run, with the scan enable free during repair
--------------------------------------------------

Sign-off found the scan enable nets of the split clock gates at 631 ps of
slew (limit 320 ps), because the flow's constraints hold ``scan_en`` at 0
and ``repair_design`` skips a net under case analysis. The tree stage now
frees ``scan_en`` around its ``repair_design`` (as the top's placement
already did), and the global-route stage does the same. Rerun from the
floorplan on the flow of the last commit, the stage repaired three nets
that the second run had left (7 buffers) and otherwise gave the same
figures: -75.7 ps setup at SS, 2.3 ps hold at FF, 3,048 hold buffers.

A probe with ``scan_en`` free and placement estimates reads the worst scan
enable slew at 252.8 ps with no pin over 320 ps, against 349.3 ps and 18
pins on the routed slice of the second run. Sign-off's extracted figure on
that slice was 631 ps, 1.8 times the estimate, so whether this is enough
is known only once the slice is routed and signed off again. That has not
been run.
