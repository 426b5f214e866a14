Placed unit top at the trial netlist
====================================

``make place-wou_top`` with the slice as a hard macro from its placed
abstract (``build/wou_slice/wou_slice.lef``) and its slow-corner timing model
(``wou_slice_ss.lib``, written in a session with that corner alone). The
unit's bounding rectangle is used as the die, with the notch blocked for
placement and routing. The eight slices stand R0 at a 60.48 um pitch above
the south strip, so the channels are 8.64 um, and the hub sits in the bottom
arm east of the spine.

=====================  ==============
Figure                 This run
=====================  ==============
cells (taps apart)     35,739
taps                   10,443
cell area (um2)        5,187
macro area (um2)       122,007
core area (um2)        216,034
setup WNS at SS        -663.8 ps
setup TNS at SS        -526,408 ps
hold WNS at SS         35.2 ps
SLVT share of cells    17.7%
=====================  ==============

The worst path, from ``place.setup.rpt``:

.. code-block:: text

   Startpoint: req_data[2034] (input port clocked by core_clk)
   Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by core_clk)
        450.0  900.0 ^ input external delay
         52.8  978.4 ^ wire1630/Y (BUFx24_ASAP7_75t_L)
        993.5 1971.9 ^ u_slice_7/req_data[242] (wou_slice)
       -111.9 1308.1   library setup time
                -663.8   slack (VIOLATED)

The request buses to ``u_slice_7`` run about 800 um from the south pins with
one buffer at the pin and none in the channels, so the wire alone takes
nearly a cycle. The plan puts repeaters in every second channel (the port
budget document assumes them), and this placement does not insert them yet.
The same holds, less severely, for the other upper slices. This is open and
listed in signoff/pending. The top is not within 5% of the period.

Not run: clock tree, routing, extraction, flat timing.

Second placement
----------------

The top was synthesized again with the committed script (LVT and RVT only,
27,953 cells) and placed with the wire length limit of one slice pitch on
``repair_design``, which puts repeaters on the buses that cross the column.
The legalizer moves them into the channels and the south strip. The slice
came in by its views from slice placement 4.

=====================  ==============
Figure                 Placement 2
=====================  ==============
cells (taps apart)     44,929
taps                   10,443
cell area (um2)        6,301
utilization            59.4%
setup WNS at SS        -52.7 ps
setup TNS at SS        -21,665 ps
hold WNS at SS         29.5 ps
SLVT share of cells    0%
=====================  ==============

.. code-block:: text

   Startpoint: req_data[1801] (input port clocked by core_clk)
   Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by core_clk)
                      450.0  900.0 ^ input external delay
     1   19.0   79.9   39.6  939.6 ^ req_data[1801] (in)
     ...  nine repeaters up the column  ...
     1   41.3  134.2   58.0 1327.2 ^ wire13047/Y (BUFx4f_ASAP7_75t_L)
               227.3   63.7 1390.9 ^ u_slice_7/req_data[9] (wou_slice)
                      -81.8 1338.2   library setup time
                             -52.7   slack (VIOLATED)

The worst paths are the request buses to the upper slices. The last repeater
stands in the channel below the slice and drives 41 fF over the jog to the
slice's pin field, which costs 120 ps with a BUFx4f. A larger last stage, or a
repeater in the south row of the slice's own pin field, removes most of it,
and timing repair after the clock tree can size it. The top is at 5.3% of
the period, within about 5%.

This placement ran with 8 threads on commit ``d866377``, but with the slice views from slice placement 4, which had the
earlier ``rel_ready`` budget, so its figures are not exactly what the commit
rebuilds. Not run: clock tree, routing, extraction, flat timing.

Third placement
---------------

The top placed again with the slice views of an earlier slice clock tree
(see the top's clock tree record) gave -55.1 ps WNS, -9,429 ps TNS and
7.2 ps of hold at FF with 46,313 cells, 5.5% of the period. The worst paths
are again the request buses to the upper slices.
