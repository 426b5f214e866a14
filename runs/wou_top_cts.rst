Unit top clock tree
===================

``make cts-wou_top`` on the second-placement flow, with the slice views
(LEF, and Liberty at SS, FF and TT, one corner a session) written from an
earlier slice tree than the kept one: that tree fed the RAM buffers from the
clock port's net, and its published latency is 381 ps at SS. The views of
the kept slice tree were not written yet, because they change the top's
floorplan inputs and would have redone its placement.

With the stock tree builder the eight slice clock pins formed a macro tree
in clusters of four over 590 um of wire, and ``u_slice_7``'s pin was clocked
660 ps after the port. Clustering each slice alone and a buffer every
80 um did not change it (664 ps). The flow now takes the slices' pins off
the net, builds the tree over the top's 2,110 registers, and gives each
slice a chain of four BUFx12f stages from the clock port, no stage spanning
more than 100 um. It then delays the register branch by the slices' pin
arrival plus their published latency.

.. code-block:: text

   clock_tree: u_slice_7 on a spine of 4 stages, 4 spread
   clock_tree: block pins 315 ps plus 381 ps inside, registers 275 ps, 19 delay stages on 1 branches

=====================  ==============
Figure                 After the tree
=====================  ==============
cells (taps apart)     44,739
hold buffers           1,269
setup WNS at SS        -148.9 ps
setup TNS at SS        -39,686 ps
hold WNS at FF         -9.0 ps
hold WNS at SS         28.0 ps
=====================  ==============

The worst paths are the tag outputs of ports 14 and 15, which leave
``u_slice_7``. The four spine stages are equal in count but not in wire, so
``u_slice_7``'s pin is about 90 ps later than the median pin, and its tag
paths start late against the mean register arrival that the output budgets
count from. A spine with one tap point for all slices, or a delay on the
lower slices' chains, would close most of it.

Insertion at SS is about 315 ps to the slice pins plus 381 ps inside the
slice, near 700 ps against the 595 ps limit. The top's registers were
delayed to match (19 stages). Both are open. The run used 8 threads. Not
run: flat insertion and skew, extraction.

Balanced spine
--------------

The flat check on the four-stage chains found the slice copies clocked
154 ps apart, because equal stage counts did not mean equal wire. Commit
``bfedfe7`` replaces the chains with a binary tree: one buffer at the
clock port, a trunk up the middle of the east spine to the slices' mean
height, then halves by height down to one buffer 2 um east of each slice's
clock pin. With the slices 60.48 um apart, both branches of every node have
the same length, and each slice pin is six BUFx12f stages from the port. It
was built on the views of the slice's second tree (279.4 ps published).

.. code-block:: text

   clock_tree: u_slice_7 on spine branch root111
   clock_tree: block pins 350 ps plus 279 ps inside, registers 216 ps, 19 delay stages on 1 branches

=====================  ==============  ==============
Figure                 Chains          Balanced spine
=====================  ==============  ==============
cells (taps apart)     44,739          44,353
hold buffers           1,269           1,907
setup WNS at SS        -148.9 ps       -73.8 ps
hold WNS at FF         -9.0 ps         6.8 ps
=====================  ==============  ==============

The worst paths are still ``u_slice_7``'s tag outputs (``tag_data[177]``,
``tag_valid[14]``), which cross the column to the south strip.
