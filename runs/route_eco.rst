Repair on the routed databases
==============================

The routed levels missed timing by more than the flow's estimates showed.
The slice's request data bits missed setup by 41.9 ps and hold by 18.1 ps
in its third sign-off run, with 41 pins over the slew limit. The top of top
route 3 read +10.3 ps after global route and -101.4 ps once extracted,
because the flow estimates every signal wire as M7 and the hub's short
wires run on M2 to M4. The scripted repair stage (``make route-eco-<level>``)
works on the routed database. It extracts ``route.odb`` in a session of its
own, because extraction drops the router's patches from the database in
memory, and reads that SPEF at each corner before it repairs.

Trials
------

Both trials ran the stage's script outside the build folder, at 4 threads,
on copies of the routed databases. The slice trial used the slice of slice
route 4 with its constraints before the budget change (0 ps minimum delay on
the request inputs). The top trial used the final database of top route 3
with the slice's final views.

================================  =========================  =========================
Step                              Slice (route 4)            Top (route 3)
================================  =========================  =========================
setup before, SS                  -41.0 ps (TNS -3,867)      -117.3 ps (TNS -8,251)
hold before, FF                   -20.8 ps (TNS -1,428)      -5.0 ps (TNS -68)
slew repair, ``scan_en`` free     13 nets, 13 buffers        36 nets, 53 buffers
setup repair                      712 resized (466 to a      254 resized (249 to a
                                  faster flavour), 52 pin    faster flavour), 1 buffer
                                  swaps; -14.0 ps            -88.8 ps
hold repair                       none inserted (RSZ-0064)   125 buffers
nets routed again                 1,141                      777
detailed routing                  stopped on DRT-1231, then  a tenth of the first pass
                                  0 violations (40 min)      after 16 min, stopped
================================  =========================  =========================

The figures after each repair step read the old parasitics on every net
that the repair touched (EST-0027), so they are optimistic. Extracted
again, the repaired slice read -19.2 ps at SS (TNS -225) and -18.3 ps of
hold at FF, and no pin over the slew limit with ``scan_en`` free. The
remaining setup misses are ``ready_q`` and ``position`` of the input
buffer and the head entry (``beat_data``), all request inputs at their
budgets.

The first detailed routing of the slice stopped after a few minutes with
two scan enable pins that a moved neighbour had left without an access
point::

   [ERROR DRT-1231] Pin u_release.out_payload\[113\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin g_port\[1\].u_staging.first_beat\[76\]_reg/SE does not have access point

The stage now takes the wires off those pins' nets and routes again; the
second attempt ended with 0 violations. Hold repair inserted nothing,
because every hold miss on the request data bits sits on a path whose
setup has less room than a buffer costs at SS. That is the reason for the
new minimum delay on the request inputs in the port budgets.

The top's router visits the whole unit however few nets change, so an
incremental route there takes about as long as the first one (about three
hours). The top's repair after routing therefore only swaps cell flavours,
which keeps every footprint and wire. Its slew, hold and buffering are
repaired before detailed routing, at global route, which now takes a 40 ps
setup margin and may use SLVT cells.

What was not checked: neither trial's result went through the sign-off
command, and the slice trial used the constraints of before the budget
change.

Clock skew in the slice's repair stage
--------------------------------------

Slice route 5 signed off open on slack alone: setup -24.0 ps at SS on the
request entries, hold -5.6 ps at FF from ``rel_ready`` into the release data
registers and -3.3 ps at FF in shift mode on the second entries. Read on
its extracted final database, the tree's 198 branches spread their mean
arrivals from 256.0 to 307.7 ps at SS. The staging and release branches in
the west part, farthest from the clock pin, came 25 ps after the mean, and
the input buffer's branches up to 18 ps before it. A budget counts from the
mean arrival with the late derate, while its register's own clock comes
with the early derate, so every input register sees about 25 ps of OCV on
top of its position in the tree::

   790.0 1065.6 ^ input external delay
   ...
         1238.2 ^ g_port[1].u_input_buffer.ready_q_reg/CLK (SDFHx1_ASAP7_75t_L)
          -30.0 1208.2   clock uncertainty
          -18.0   slack (VIOLATED)

Per branch, the worst setup at the registers' inputs, the worst hold there
and the worst setup on the paths out of them show where the clock may move.
The input buffer's head entries missed setup by 20.4 ps with more than
600 ps on the paths out and about 35 ps of hold, so a later clock fits
them. The ready and position registers missed by 18.0 and 15.1 ps with
9.7 and 17.6 ps on the paths out (``req_ready`` and the head gate's
enable), so they have nowhere to go.

Four trials ran the repair stage's script on the routed slice of slice
route 5 at 4 threads outside the build folder, and the chosen one then ran
in the build at 8 threads (``make route-eco-wou_slice``, repair stage 6).
The final stage's figures read one SPEF for both corners and come out a
few ps worse in hold than the sign-off command's.

====================================  ============  ==============  =========
Trial                                 Setup, SS     Hold, FF        Nets
                                      (TNS)         (TNS)           routed
====================================  ============  ==============  =========
slice route 5 as signed off           -20.4 (-219)  -12.0           315
each tree level delayed to its        -26.4         -7.6 (-332)     1,289
latest member (216 pads)              (-1,748)
request port buffers removed (258)    -41.0 (-621)  -12.5 (-303)    713
control port buffers removed (14),    -12.8 (-20)   -17.0 (-454)    331
branches skewed
branches skewed, new minimum delays   -18.3 (-66)   -1.6 (-11)      386
====================================  ============  ==============  =========

Delaying every level of the tree to its latest member balanced the
branches but moved the mean, and so every budget, 27 ps later: the request
entries then missed by more, and the published latency went from 257.6 to
285.3 ps, which the top's branch would have had to give back. Removing the
request port buffers let the SDC's driving cell (BUFx4) drive each pin's
wire and both entries directly, which was no faster, and cost hold on every
data bit. ``remove_buffers`` given the 258 buffers' names removed 5,704
buffers of the slice, which the stage's own count caught; the stage now
moves the loads by hand where it removes a buffer.

The stage now delays a branch by one SLVT pad buffer (18 ps at SS) a round,
at most twice, where its registers miss setup at their inputs, the paths
out of them keep more than they then would, and the hold of their inputs
from outside the branch keeps 13 ps. In the chosen run it delayed the head
gates of both input buffers, a second-entry branch, the release data gate
and a stream's count gate, 12 pads in all. The hold misses that were left
sit on ports whose minimum delays were tighter than the top delivers, so
the port budgets moved (Germander-WOU slice port budgets, section Hold
margin): the request data bits to 35 ps, ``req_valid`` to 70 ps,
``rel_ready`` to -20 ps, and ``req_ready``'s output budget from 810 to
755 ps. Each move leaves the top the margin that its
fourth sign-off run measured at the slices' pins.

Repair stage 6 (8 threads, 19 min) ended with 0 router violations, 31,264
cells and 53.8% utilization. The published latency moved from 257.6 to
259.2 ps at SS. The misses left at SS are the ready and position registers
of the input buffers (-18.3 and -15.4 ps at port 1) and four head entries
(up to -7.5 ps); at FF, staging registers into five release data registers
(-1.6 ps), behind the delayed release data gate.

Slice sign-off run 6 on this stage missed hold by 1.4 ps at FF on 11 scan
inputs of release data registers, which the stage had left under 3 ps
before their new nets were extracted, and failed the constraint check,
because the flag and stream bits had taken 70 ps in the constraints but
35 ps in the sign-off configuration. Repair stage 7 (``ed4af0c``) keeps
70 ps for ``req_valid`` alone and pads hold to 8 ps: 679 hold buffers
instead of 109, 1,521 nets routed again in 20 min with 0 router
violations, 31,834 cells and 54.06% utilization. Its final stage read
-18.1 ps at SS (TNS -69) and +3.2 ps of hold at FF, and slice sign-off
run 7 passes hold in both modes.

What was not checked: the trials did not go through the sign-off command.
A fifth trial took out the port buffers of ``req_valid`` and the flag and
stream bits as well as padding hold to 8 ps. It took ``ready_q`` from -18.3
to -11.6 ps but ``position[0]`` from -15.4 to -21.3 ps, because the
constraints' BUFx4 driving cell then drives each pin's four loads itself,
so it was not kept.

Single registers skewed, and flavour swaps on the extracted stage
-----------------------------------------------------------------

Slice sign-off run 7 left the input buffers' ready and position registers
at -22.6 ps. Their clock came 24 ps ahead of the mean arrival, which the
input budgets count from, while ``req_ready`` still kept 65 ps after them::

   0.7900    1.0702 ^ input external delay
   ...
   1.2382 ^ g_port[1].u_input_buffer.ready_q_reg/CLK (SDFHx1_ASAP7_75t_L)
   -0.0226   slack (VIOLATED)

Their branch could not move, because it also clocks registers whose inputs
have no setup to give, and the register's own hold from ``cfg_enable``
(14 ps at FF) was under the 13 ps floor once padded. The stage now also
pads single registers at their clock pin, at most twice, where their
inputs still miss setup, the paths out of them keep the pad, and each hold
path under 13 ps from another register has a pin ahead of the register
with 45 ps of setup room. The hold step then pads such a miss on that pin,
following the path gate by gate through the input with the worst hold,
instead of at the register. Reading a path's points after the clock pads
went in stopped OpenROAD with signal 11 twice, which is why the path is
followed by pin slacks.

=======================  ===========  ===========  ===========  ===========
Repair stage             8            9            10           11
=======================  ===========  ===========  ===========  ===========
skew margin              0            6            12           6
register pads            33           64           119          64
hold buffers             699          704          804          704
nets routed again        1,597        1,555        1,830        1,555
flavour swaps            none         none         none         33
cells                    31,887       31,924       32,097       31,924
utilization              54.09%       54.12%       54.21%       54.12%
final stage, setup SS    +1.1         -0.4 (-1.1)  -1.8 (-6.7)  +4.9
(TNS)
final stage, hold FF     -1.3 (-1.9)  +1.4         +2.7         +1.4
sign-off setup SS        -3.7         -2.0         not run      +3.3
(endpoints, TNS)         (6, -10.9)   (4, -6.0)
sign-off port skew       53.4 (fail)  47.7         not run      47.7
=======================  ===========  ===========  ===========  ===========

All figures are in ps; every stage routed its nets again with 0 router
violations in about 20 min at 8 threads, and ``ready_q`` and
``position`` met in each. Repair stage 8 padded ``rel_data[36]_reg``
twice, and sign-off run 8 failed the port skew of that register (53.4 ps
after the mean arrival against 50 ps). From stage 9 on, a register whose
clock already comes 35 ps after the mean gets no pad. Stage 9 skewed
branches and registers until their inputs kept 6 ps, because the sign-off
command had read the request entries up to 5 ps worse than the final stage.
What was left in sign-off run 9 were request entries whose port buffer had
since taken the load of the other entry's hold buffers, and which the
stage had seen with room (``req_data[81]`` to ``beat_data[81]``, -2.0 ps).
A margin of 12 ps (stage 10) padded 119 registers, gave 100 more hold
buffers and moved the misses to other entries, so it was not kept.

The stage is now followed by ``route_swap``: the repaired slice is
extracted in a session of its own, and the cells of every path under 5 ps
at SS move to a faster flavour, as the top's repair stage does on its
routed wires. A flavour keeps the footprint, so no wire changes. Repair
stage 11 (``5d5839b``) is stage 9 built again by ``make`` with the swap
stage after it: its repair log and its timing before the swaps equal stage
9's, and 33 swapped cells (16 of them port buffers of request bits, the
rest their selects and hold buffers) took the final stage from -0.4 to
+4.9 ps. Slice sign-off run 11 passes on it
(``runs/signoff_wou_slice.rst``). Stage 10 went through its final stage
only.
