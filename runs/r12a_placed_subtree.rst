.. ----------------------------------------------------------------------------
.. r12a_placed_subtree.rst
.. Placed root and mid levels under G1 and G2
.. ----------------------------------------------------------------------------

==========================================
Run r12a: placed upper levels of a subtree
==========================================

1 Run
=====

The placement of run r11 was taken through the trunk and tree stages with a
clkbuf_16 root at the centroid of the G1 and G2 sinks and one clkbuf_16 mid
buffer per k-means cluster of about 500 sinks (12 under G1, 4 under G2).
The tree builder was given the mid nets only, with leaves of up to 30
sinks at a slew aim of 0.24 ns. The G1 gate stayed at its tap, 31 um from
the centroid of its flops. It was judged by the trunk report at the tree
stage (func, estimated wires) at three corners. The code is that of commit
"placed root and mid buffers" and was dropped afterwards.

2 Cause and result
==================

The root cannot drive twelve mid buffers spread over 820 x 775 um at ss.
Its stage took 0.911 ns with a 1.003 ns output slew, which breaks the 1.0 ns
limit, and the tree builder still built one to three levels under each mid
to balance them with the slowest, so the subtree got no shorter.

.. code-block:: text

   clock_root_u_gate_g1/X     clkbuf_16   2.818  1.003  0.911
   clock_mid_u_gate_g1_0/X    clkbuf_16   3.406  0.092  0.564
   g1  region  6089  4.249  3.753  4.508  0.756  0.016

The G1 branch at ss is compared with run r11 below (tree stage).

.. table:: Latest G1 branch at ss, tree stage (ns)

   ==========================  ========  ========
   Stage                       r11       r12a
   ==========================  ========  ========
   pin to gate clock pin       1.491     1.491
   regional gate               0.488     0.415
   root and mid (placed)       --        1.500
   builder levels              2.266     1.102
   leaf flop arrival           4.245     4.508
   ==========================  ========  ========

3 Open
======

* Insertion 4.508 ns at ss, G1 skew 0.756 ns and slew 1.005 ns all miss.
* A variant with four mid buffers under G1 was started but not read.
