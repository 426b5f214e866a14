Slice timing views and the input slew
======================================

The top times each slice by its Liberty view, which ``flow/wou_slice/views.tcl``
writes with OpenSTA's ``write_timing_model`` from the routed and extracted
slice, one corner a session. That command gives each setup and hold check
of an input pin one scalar value, timed at the input transition that the
session sets. Until ``8a2e776`` the session set none, so every check was
timed with an ideal edge at the slice's pin.

Sensitivity of the checks to the input slew
-------------------------------------------

Run: the signed-off slice of the clean build (``b6ce365``, final database
and SPEF), the views script at SS with ``set_input_transition`` on every
input but ``clk``, written once for each slew in a scratch folder and
compared check by check with the ideal-edge view. Median change of the
larger of the rise and fall values, in ps (setup grows, hold shrinks):

======================  ======  =======  =======  =======  =======
Pins (per slice)        Check   60 ps    80 ps    100 ps   150 ps
======================  ======  =======  =======  =======  =======
request (258)           setup   +14.0    +17.7    +20.3    +27.1
acknowledgment (46)     setup   +20.0    +25.8    +29.7    +39.6
configuration (10)      setup   +19.6    +24.9    +28.7    +38.1
scan (8)                setup   +20.0    +25.9    +29.8    +39.5
``rst_n``               setup   +14.7    +18.3    +20.9    +27.5
request (258)           hold    -15.0    -18.6    -21.1    -27.6
acknowledgment (46)     hold    -19.7    -25.0    -28.8    -38.3
======================  ======  =======  =======  =======  =======

Top route 11 delivered a median of 72.6 ps on the request pins, 112 ps on
the acknowledgment pins and 113 ps on the configuration pins at SS
(``runs/flat_final.rst``, pin slew probe), so a view with ideal edges read
every one of those paths 15 to 35 ps better than the flat unit.

Checks as tables over the input slew
------------------------------------

Since ``8a2e776`` the views session writes the model at ten input slews (0,
20, 40, 60, 80, 100, 150, 200, 300 and 500 ps) and
``flow/wou_slice/slew_tables.py`` merges the 1,296 setup and hold checks
into tables over ``constrained_pin_transition``. It fails when the models
differ anywhere but in a check value: a pair of SS and FF models failed on
its first line, and the self-test (``make test-slew-tables``, in
``make check``) merges two small models and checks that a pair differing in
one related pin fails. A session takes about 78 s at SS with two threads.

Top route 11's final database (``774ce72``), timed by the top's own scripts
with the SPEF read for each corner, read at SS:

===================================  ==============  ==============
Views                                Setup WNS       Setup TNS
===================================  ==============  ==============
scalar checks, ideal edge            +9.7 ps         0
checks over the input slew           -18.7 ps        -49.2 ps
flat unit (``runs/flat_final.rst``)  -36.3 ps        -318.9 ps
===================================  ==============  ==============

The tables take up about 28 ps of the 46 ps by which the top's own timing
had read better than the flat unit. The rest is on the one pin with 533 ps
of slew (``u_slice_1/req_data[94]``, behind a hold buffer that drove its
lane segment), beyond the table's last slew but one, and in the flat unit
a slow edge also slows the slice's input buffer (79.1 ps there), which the
model carries only through the check. The top now keeps those edges short
(``da74734``, ``runs/wou_top_route.rst``).

Hold checks shrink with a slower edge, so a view timed at one slew above
ideal would have read hold better than it is at a sharper pin; the tables
give each pin its own.

Derates in the input checks
---------------------------

``write_timing_model`` sets the derates aside while it measures: a model
written with the 5% derates in force was byte-identical to one written
without them (``runs/handoff.rst``). The top's derates act on the model's
delay arcs only, so the checks at the slice's inputs left out the 5% on the
slice's own input paths (late) and on its capture clock (early). On top
route 12 of the clean build (``daf9aeb``), whose own timing with the views
over the input slew read +4.0 ps at SS, the flat unit read -10.2 ps on
request lanes into ``u_slice_6`` and ``u_slice_7``.

The views session now takes each input's setup and hold slack from an input
delay of 0 ps at the clock port, with the derates and without them, at each
of the ten input slews, and the merge adds the difference to that input's
checks. The merge fails on an input check without a line, which the
self-test shows. On the signed-off slice the derates add up to 30.1 ps at
SS, 19.2 ps at FF and 23.3 ps at TT to a check (sessions of 105 to 115 s
with two threads).

Route 12's final database timed by the top's own scripts (SPEF read for
each corner), against the flat unit of the same build:

=====================================  =========  =========  ===============
Views                                  Setup SS   TNS        Hold FF
=====================================  =========  =========  ===============
over the input slew (``8a2e776``)      +4.0 ps    0          +10.5 ps
with the derates added                 -9.9 ps    -47.0 ps   +10.5 ps
flat unit                              -10.2 ps   -53.9 ps   +6.3 ps
=====================================  =========  =========  ===============

With the derates the top reads the same endpoints as the flat unit, each
within 0.3 ps of it (``u_slice_6/req_data[14]`` -9.9 ps against -10.2 ps
at ``beat_data[14]``, ``u_slice_7/req_data[1]`` -9.6 ps against -9.9 ps).
Hold at FF is unchanged at the top, because its worst hold path lies in
the hub. These views have not yet been through a route of the top.
