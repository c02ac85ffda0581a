.. ----------------------------------------------------------------------------
.. r12b_trunk_segments.rst
.. Trunk in two segments, tree stage and final layout
.. ----------------------------------------------------------------------------

=====================================
Run r12b: trunk in two segments
=====================================

1 Cause and fix
===============

A clkbuf_16 stage on the trunk costs about 0.35 ns before any load, and
the wire adds little, so fewer and longer segments reach the G1 tap
sooner. The course is already the shortest, north 955 um and east
1,991 um to the median of the G1 flops. The trunk stage alone was run for
each choice below, giving the late arrival at the G1 gate clock pin at ss.

.. table:: Trunk choices at ss, trunk stage

   ==============  ===========  ===========  ================
   Segment (um)    Wire width   G1 CLK (ns)  Slew at CLK (ns)
   ==============  ===========  ===========  ================
   982             x2           1.559        0.315
   982             x1           1.592        --
   1,473           x1           1.325        --
   1,473           x2           1.281        0.474
   1,473           x3           1.266        --
   2,946           x2           0.920        0.954
   ==============  ===========  ===========  ================

Two segments at double width were chosen for this run (``trunk_pitch``
1500). The tap balance then needed 15 delay cells instead of 17, and G2
none.

2 Result
========

At the tree stage insertion was 4.090, 2.364 and 1.620 ns at ss, tt and
ff, region skew 0.197 ns, domain skew 0.197 ns, branch means within
-0.074 to +0.070 ns, and enable slack at least 6.912 ns.

.. table:: Latest G1 branch at ss (ns)

   ==========================  ==========  ==========  ==========
   Stage                       r11 tree    r12b tree   r12b routed
   ==========================  ==========  ==========  ==========
   pin to gate clock pin       1.491       1.226       1.537
   regional gate               0.488       0.542       0.644
   subtree, five levels        2.266       2.266       2.407
   leaf flop arrival           4.245       4.034       4.589
   ==========================  ==========  ==========  ==========

The final layout was built with ``make final`` from the trunk stage on.
Routing reported no antenna violation, and global route still reported
2,412 tracks of overflow on 1,492 edges, as in run r10. On extracted wires
at ss the report gave the lines below.

.. code-block:: text

   regional gate      u_gate_g1.u_cell/CLK     1.537  0.783  0.327
   Domain: mean 4.423, max minus min 0.403 ns
   branch means -0.211 (G4) to +0.109 (G1) ns

3 Open
======

* Insertion 4.589 ns at ss still misses 3.5 ns. The routed wire from the
  second trunk buffer to the G1 gate adds 0.33 ns and 0.78 ns of slew,
  against 0.04 ns estimated.
* The branch means leave the 0.1 ns window on the routed layout.
* tt, ff and shift on the routed layout, and the sign-off clock and slack
  checks, were not run.
* The flow scripts keep the trunk of run r11 (``trunk_pitch`` 1000). The
  routed gain of 0.10 ns does not outweigh branch means that leave the
  0.1 ns window (G4 at -0.211 ns against -0.140 ns on run r11) on a layout
  that was not signed off.
