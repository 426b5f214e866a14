Hand-off views, trial run
=========================

The hand-off trial built every view of the hand-off folder from the final
database of top route 4 and from a copy of slice route 5's final views
(database, netlist, GDS, SPEF, abstract and Liberty), taken before the
slice's rebuild began. Each script of ``make handoff`` was called directly with
its recipe's settings, because the stage checksums were stale and make would
have rebuilt both levels from their floorplans. The fragment itself was
checked with ``make -n``, every final input marked old. The scripts were not yet committed, and the tree stood at
``345defa`` with other uncommitted changes, as the manifest lists.

The trial wrote 22 files (329.4 MB), listed with their SHA-256 in the
hand-off manifest in this folder. The unit's three Liberty files and its
abstract took 74 s with one thread a corner, the four resolved constraint
files 3 min 6 s, two at a time with one thread each, and the scan chain
files 9 s.

Views
-----

========================  ===================================================
View                      Made by
========================  ===================================================
GDS, netlist, SPEF        copies of each level's final files
slice LEF and Liberty     copies of the slice's views of slice route 5
unit Liberty              one OpenROAD session a corner, on the unit's SPEF
                          with the slice's Liberty of that corner and the
                          functional SDC less its driving cells
unit LEF                  ``write_abstract_lef`` in the SS session, then cut
                          to the L
constraints               each project SDC read on the final database with
                          its SPEF and SS and FF loaded, then ``write_sdc``
slice budgets             table from the slice's two resolved SDC files
scan chains               traced in the final netlists
========================  ===================================================

The raw abstract obstructed the whole bounding rectangle on every layer,
Pad included, because the floorplan blocks the notch on every layer. The
cut leaves 30 obstruction shapes, two for each of M1 to M9 and the six
implant layers, and drops the Pad layer, which the unit does not use. The
kit's technology LEF has its ``OVERLAP`` layer commented out, so a
``LAYER OVERLAP`` polygon would not read, and the L is stated by the
obstructions and a comment in the LEF.

Each level has one SPEF file for all three corners. The kit's extraction
rules hold a single process model (``DensityRate 1 0``), and the flow
extracts each level once, so the corners could only have been copies of one
extraction.

The budgets of the top count from
``u_ack_hub.g_input[0].u_skid.head_data[20]_reg/CLK`` in both modes. Those of
the slice count from ``g_port[0].u_counter_bank.written_key[0]_reg/CLK`` in
functional mode and ``g_port[1].u_drain_tracker.g_stream[2].drained[15]_reg/CLK``
in shift mode. The chain files agree with the scan shift flush's figures in
the integration notes: 8 slice chains of 633 or 634 flops (2 invert), and 68
unit chains of 527 to 634 flops, 42,670 scan flops, of which 18 chains
invert. The flush itself was not run again.

Read-back
---------

``tests/handoff/run_readback.sh`` ran on the trial's views at 4 threads in
9 min 32 s, reusing flat figures that ``tests/handoff/port_timing.tcl`` had made
in three one-thread sessions of 6 to 7 min each. It closed with
``13 passed, 1 failed``.

===================================  ======  ===============================
Check                                Result  Note
===================================  ======  ===============================
abstract, unit                       pass    3,889 pins match the DEF
abstract, slice                      pass    495 pins match the DEF
bad abstract, pin removed            pass    rejected
bad abstract, notch obstructed       pass    rejected
constraints, 4 files                 pass    worst slacks equal
bad constraints, reference renamed   pass    rejected
bad constraints, project file        pass    rejected
wrapper                              pass    25 unit pins timed, 3 corners
bad model, arc removed               pass    rejected
model against flat                   fail    10,169 port checks beyond
                                             10 ps
bad model, setup moved               pass    rejected, -290.7 ps
===================================  ======  ===============================

The unit's signal pins by edge, the same in the LEF and the DEF:

.. code-block:: text

   edge         layer     LEF    DEF
   notch south  M5        386    386
   notch west   M4         36     36
   south        M5       2425   2425
   west         M4       1040   1040
   check_lef: VDD POWER, shapes 26 on M9
   check_lef: VSS GROUND, shapes 26 on M9

Each resolved file gave the worst slacks of the project SDC in a fresh
session, for example::

   sdc_readback: wou_top wou_top.func.sdc at SS, setup -17.89 ps (project -17.89), hold 23.46 ps (project 23.46)
   sdc_readback: wou_slice wou_slice.func.sdc at FF, setup 41.72 ps (project 41.72), hold -7.44 ps (project -7.44)

The wrapper read, linked, placed, routed globally (52 nets, no overflow)
and timed without a warning, with the kit RAM in the notch clear of every
obstruction. Its clock is ideal, so OpenSTA took the unit's clock latency off
the model's arcs as macro clock tree delay, and the wrapper's slacks (593.3
ps setup and 232.9 ps hold at worst at SS) are not figures of the unit. The
detailed placer moved the flops meant for the notch's pins out of the
unit's bounding rectangle, up to 94.5 um away.

Model against flat
------------------

The comparison timed the flat unit and the model with the same plain
constraints (propagated clock at ``clk``, every port 0 ps from its edge) and
took each port's worst slack. Model less flat, without derates, at SS:

==============================  =====  ===============  ===============
Ports                           Count  Setup (ps)       Hold (ps)
==============================  =====  ===============  ===============
inputs to the top's registers   404    0.0              0.0
``req_data`` data bits          1952   +2.0 to +70.1    -50.8 to -1.2
``req_data`` flag, stream       96     +5.1 to +26.3    -17.7 to -3.1
``req_valid``                   16     +5.9 to +17.6    -10.1 to -3.5
``rel_ready``                   8      +7.7 to +9.3     -7.6 to -6.5
``scan_in``                     68     0.0 to +39.4     -37.4 to 0.0
``ack_ready``                   16     -14.0 to -11.9   +81.6 to +129.7
``cfg_ready``                   1      -14.0            +41.4
``rel_data``, ``rel_valid``     1032   -10.4 to +1.0    +22.4 to +39.8
``req_ready``, ``tag_*``        224    -2.0 to -0.2     +28.5 to +32.4
``scan_out``                    68     -14.5 to +0.7    +26.1 to +43.8
==============================  =====  ===============  ===============

A positive figure means that the model is optimistic. FF and TT show the
same pattern, smaller: the request data bits reach +56.6 and +64.4 ps of
setup, and ``ack_ready`` +67.9 and +89.5 ps of hold. With the project's 5%
derates in both sessions, the inputs move a further +28 to +48 ps at SS in
setup and hold alike (the request data bits reach +111.1 ps of setup), while
the outputs move by at most 0.7 ps in setup and 6.5 ps in hold.

The inputs that end at the top's own registers (the acknowledgment,
configuration and reset inputs) match exactly. Three causes make the rest:

* Hold at the outputs. Each output of the model has one delay per edge, and
  the hold check uses it, so the unit's short paths to its outputs are lost.
  Every output's hold is optimistic, the acknowledgment ready bits most.
* The slices' scalar input constraints. The slice's Liberty is written with
  its ports driven at an ideal slew, but the top's lanes reach the slices
  with slow edges. In a probe session on the unit's SPEF at SS, the
  lane of ``req_data[404]`` reaches ``u_slice_1/req_data[148]`` with a
  588.3 ps slew. A probe that wrote the
  slice model again with that input transition moved the pin's setup from
  -150.4 to -101.5 ps (rise) and from -149.9 to -77.7 ps (fall), and its
  hold by -43.9 and -67.8 ps, the size of that bit's +70.1 and -50.8 ps.
* Derates. ``write_timing_model`` sets the derates aside while it measures,
  so the model holds none. A derate in the integrator's constraints acts on
  the model's delay arcs only, which covers the outputs and not the inputs.

Not done or failing
-------------------

* The model against flat check fails, and the model is optimistic by up to
  +70.1 ps of setup on the request inputs and +129.7 ps of hold on the
  outputs at SS. A fix needs the slice's views written with a realistic input
  transition on the request ports, in the slice's own views script, and a
  way to carry the unit's short output paths into the model, which this
  trial did not find in ``write_timing_model``.
* ``make handoff`` and ``make handoff-test`` were not run through make, and
  the trial's slice views were a copy outside the build folder.
* The GDS files were copied and not read back. The wrapper was routed
  globally only, with an ideal clock. The comparison used plain constraints
  in functional mode, not the project's budgets and not shift mode.
* The unit's supply pins are the 26 M9 straps of each net, as the
  integration notes give them. The M8 straps are not pins.
* The integration notes still say, in their opening section, that the flow
  writes no abstract or timing model of the unit.
* The top's timing model session, without the port driving cells, read a
  hold miss of -10.4 ps at FF, which the unit's sign-off constraints with
  their BUFx4 drivers do not show. It was not traced further.

Model from the flat unit
------------------------

The unit's timing model is now written by ``flow/handoff/flat_model.tcl``
(``739601a``), an OpenSTA session a corner that links the eight slices as
``wou_slice`` modules and reads the unit's SPEF and the slice's SPEF
under each instance, so the paths through the slices are timed on their
own cells and wires. The session's constraints leave out
``set_driving_cell`` and ``set_load``. The port load had been counted
twice: a probe gave the model at 0 fF exactly the flat unit's arrival at
10 fF (``ack_ready[2]`` 775.9 ps at SS), and the output tables add the
parent's load again from the pin's own wire. The abstract has its own
OpenROAD session (``top_views.tcl``), and its LEF is byte-identical to the
earlier one.

The comparison's own scripts (``port_timing.tcl`` and ``compare.py``, 10 ps
tolerance) ran by hand on copies of top route 6's and slice repair stage
11's final views, before and after, without derates. ``run_readback.sh``
as a whole was not run on them.

=============================================  ============  ==============  ===============  ===============
Model                                          Checks over   Inputs, SS      Output setup,    Output hold,
                                               10 ps                         SS               SS
=============================================  ============  ==============  ===============  ===============
top SPEF with the slice's Liberty (before)     10,374        -40.3 to +41.8  -14.8 to +1.0    +23.0 to +133.8
flat, port loads kept                          5,140         0.0             -14.8 to -5.1    +31.9 to +133.8
flat, port loads dropped (kept)                4,023         0.0             +0.3 to +1.5     +21.7 to +119.2
=============================================  ============  ==============  ===============  ===============

Every input now agrees with the flat unit within 0.001 ps at SS, FF and
TT, and every output's setup within +0.3 to +1.6 ps. The check still
fails, on output hold alone (1,341 outputs at each of three corners):
``write_timing_model`` writes one delay per edge, from the longest path,
and the hold check uses it. The flat unit's shortest and longest paths to
one output differ by 24.4 to 143.5 ps at SS, the most at ``ack_ready``
(632.4 and 775.9 ps at ``ack_ready[2]``). The model is optimistic in hold
by about that spread.

The derates are not in the model. A model written with the 5% derates in
force was byte-identical to one written after ``unset_timing_derate`` in
the same session, whose worst slack had moved from +3.2 to +55.9 ps. With
5% applied in both sessions the inputs come out 28.7 to 48.5 ps optimistic
at SS. A session takes about 7 minutes and 4.4 GB with one thread at each
corner. The wrapper read-back and the two bad models were run again on
these views and behaved as before (the wrapper passes, both bad models are
rejected), and ``flat_model.tcl`` stopped on a missing SPEF and on a slice
netlist without ``wou_slice``.

Earliest-path outputs and derate shares
---------------------------------------

Since ``38d6472`` the model is a pair of files a corner:
``wou_top_<corner>.lib`` with the latest paths for max analysis and
``wou_top_<corner>_min.lib`` with each output arc moved to its earliest
path for min analysis. Both carry, on each input check, the slack that
the 5% derates take from the unit's own input path, measured at each
model slew as the slice's views do. The comparison with the flat unit
now judges the derated figures too. A single Liberty file with a second
timing group for the min arc was tried first, and OpenSTA kept only the
first group.

Nothing of this has run on a routed unit yet. On the stand-in unit of
``tests/handoff/run_model_test.sh`` (two small slices, 72 s, 8 passed):

=======================================  =====================  ==========================
Model                                    Earlier comparison     Comparison of ``38d6472``
=======================================  =====================  ==========================
latest paths only, no derate shares      FAIL, ``ack_ready``    FAIL, output hold and
                                         hold +277.2 ps only    derated input checks
earliest-path pair, no derate shares     PASS                   FAIL with derates,
                                                                +31.8 ps at ``req_data[0]``
earliest-path pair with derate shares    not run                PASS, ``ack_ready`` hold
                                                                -1.3 ps, inputs 0.0 ps
=======================================  =====================  ==========================

The earliest-path copy shifts each output's delay table by the difference
between the earliest and latest arrival and keeps the latest path's
output transition, which differed by at most 0.2 ps on the stand-in. The
derate share is fixed for 5% and is not scaled when a chip-level run uses
other derates. ``min_arcs.py`` refuses an output with a combinational
arc, and a path from an input through a latch to an output is not
covered. ``write_timing_model`` crashed OpenSTA on a later slack read when
the input delays were unset after it, so the script replaces the budgets
with plain arrivals instead.

Routed unit, clean rebuild 3
----------------------------

``make -j3 handoff NUM_THREADS=2`` and ``make handoff-test
NUM_THREADS=3`` ran in the clean checkout of ``f702f32`` on clean rebuild
3 (slice ``7f5f7c7``, top route 13), the first run of the model pair on a
routed unit. The three model sessions took 1,408 to 1,447 s each, two
threads each; the derate passes add up to 50.9 ps to an input check at
SS. ``min_arcs.py`` moved 2,682 output arcs a corner to their earliest
path; the widest spread between an output's earliest and latest path is
175.2 ps at SS (86.0 ps at FF), at ``ack_ready[2]``, and the earliest
path's output slew differs from the latest's by up to 1.4 ps at SS, at
``cfg_ready``. The read-back took 1,386 s and closed with ``16 passed, 0
failed``.

Model less flat slack at every port, both files of the pair, from
``build/handoff_readback/model_flat.txt`` (a positive figure is a model
more optimistic than the flat unit):

======  ========  ===============  ===============  ===============  ===============
Corner  Derates   Inputs, setup    Inputs, hold     Outputs, setup   Outputs, hold
======  ========  ===============  ===============  ===============  ===============
SS      none      0.0              0.0              +0.3 to +1.4     -1.4 to -0.1
SS      5%        0.0              0.0              +0.3 to +1.5     -1.3 to -0.1
FF      none      0.0              0.0              +0.3 to +1.5     -1.5 to -0.3
FF      5%        0.0              0.0              +0.3 to +1.6     -1.4 to -0.3
TT      none      0.0              0.0              +0.3 to +1.4     -1.4 to -0.2
TT      5%        0.0              0.0              +0.3 to +1.5     -1.3 to -0.2
======  ========  ===============  ===============  ===============  ===============

The comparison passes at its 10 ps limit in every row. The outputs' setup
stays 0.3 to 1.6 ps optimistic, the most at ``tag_data`` and
``req_ready``. The bad inputs behaved as intended on the routed unit:

====================================  ================================================
Bad input                             Rejected by
====================================  ================================================
abstract, pin removed                 pin ``cfg_ready`` of the DEF missing from the LEF
abstract, notch obstructed            M5 obstruction enters the notch
constraints, reference renamed        a pin not found on reading
constraints, project file             ``at_mean_arrival`` still in the file
model, arc removed                    no max path through ``u_unit/cfg_ready`` at SS
model, setup moved                    ``req_data[0]`` setup -300.0 ps at SS
model, no derate correction           352 ``ack_data`` checks beyond 10 ps with derates,
                                      worst +32.7 ps at ``ack_data[11]``
model, latest paths for hold          16 ``ack_ready`` outputs beyond 10 ps, worst
                                      +142.0 ps at ``ack_ready[5]``
====================================  ================================================

The four resolved constraint files gave the project's worst slacks again
(for example the top's functional file: setup +2.73 ps at SS, hold +10.58
ps at FF). The wrapper placed and timed 25 unit pins at three corners. Its
slacks are reported and not judged, as in the trial: the wrapper has an
ideal clock and no hold repair, and its worst hold, -22.1 ps at FF from
``ack_ready[0]`` into a wrapper register, is not a figure of the unit.
The manifest in this folder comes from this run.

Clean rebuild 4: top route 17
-----------------------------

``make -j2 handoff NUM_THREADS=2`` and ``make handoff-test
NUM_THREADS=3`` ran in the clean checkout of ``e906f21`` on clean rebuild
4 with top route 17, beside its make signoff. The read-back passed
(16 passed, 0 failed), every bad input was rejected, and the comparison
found no port check beyond 10 ps with or without derates::

   compare: PASS, 0 port checks beyond 10 ps without derates and 0 with them
   min_arcs: the earliest path's output slew differs by up to 0.8 ps, at cfg_ready rise, and is not modelled

Every input agrees with the flat unit within 0.05 ps. The outputs read
0.3 to 1.7 ps more setup slack and 0.3 to 1.6 ps less hold slack than the
flat unit. The wrapper's worst hold, 3.2 ps at FF, is reported and not
judged, as before. The manifest in this folder comes from this build.
