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
