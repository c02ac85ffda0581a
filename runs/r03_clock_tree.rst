.. ----------------------------------------------------------------------------
.. r03_clock_tree.rst
.. First clock trunk and trees
.. ----------------------------------------------------------------------------

====================================
Run r03: first clock trunk and trees
====================================

1 Run
=====

The placement of run r02 was taken through the trunk stage and the tree
stage (``flow/clock_trunk.tcl``, ``flow/cts.tcl``) at four threads. The
trunk stage took about 5 seconds and the tree stage 6 minutes 51 seconds,
of which about 2.5 minutes went into reading both modes' constraints again
with the tree built.

2 Result
========

Trunk arrival at ss was 0.85 to 0.94 ns at the G4 and G3 taps and 1.36 to
1.50 ns at the G2 and G1 taps. After repair over func and shift at ss and ff
with estimated wires, the worst setup slack was +0.14 ns and the worst hold
slack +0.07 ns, with no negative TNS; hold repair added 590 buffers, most of
them on shift paths. The table gives the arrival at the flops' clock pins,
func at ss, from the trunk report.

.. table:: clk_core arrival by branch, r03 (ns)

   ======  ==========  ======  =====  =====  =====  =====  ===============
   Region  Branch      Flops   Mean   Min    Max    Skew   From the mean
   ======  ==========  ======  =====  =====  =====  =====  ===============
   G1      gated       5,525   5.161  5.088  5.194  0.106  +0.039
   G1      always-on   564     4.989  4.963  5.037  0.074  -0.133
   G2      gated       1,946   5.021  4.948  5.184  0.236  -0.101
   G2      always-on   17      5.192  5.190  5.195  0.005  +0.070
   G3      gated       961     5.146  5.140  5.161  0.021  +0.024
   G3      always-on   25      5.159  5.083  5.166  0.084  +0.037
   G4      gated       1,001   5.147  5.137  5.157  0.020  +0.025
   G4      always-on   170     5.144  5.141  5.146  0.005  +0.022
   ======  ==========  ======  =====  =====  =====  =====  ===============

Skew meets its limits (0.25 ns at most within a region, 0.247 ns across the
domain), but insertion is about 5.2 ns against the 3.5 ns limit.

3 Diagnosis
===========

The trunk (up to 1.5 ns) and the gate (about 0.5 ns) stay within the plan's
budget. The subtrees do not, because each region's flops are spread over
the die once the regions are dropped before repair in detailed placement:
G2's flops run from x = 122 to 2,785 um, the configuration command FIFO of
G4 lies at x = 2,630 um, and most of G1's always-on flops lie in the south
channel. The tree builder then pads every subtree to the latest one. The
port clocks show the same spread (clk_tx 1.18 to 4.00 ns). The fix belongs
in placement: regions kept compact through legalisation, with the crossing
FIFOs placed beside the regions that own them.

4 Not run
=========

The trunk report ran in this one mode and corner only, and stopped before
its port-register, gate-enable and slew sections. The first global route
after this tree had 387,515 tracks of overflow and still 314,084 after six
rounds; it was stopped as not converging, without a diagnosis.
