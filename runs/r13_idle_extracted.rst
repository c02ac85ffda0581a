.. ----------------------------------------------------------------------------
.. r13_idle_extracted.rst
.. Idle power of run r11 on extracted wires
.. ----------------------------------------------------------------------------

=============================================
Run r13: idle power of run r11, extracted
=============================================

1 Measurement
=============

The idle-power check read wires estimated from placement until now. It now
reads the typical extraction of the routed wires of the final layout
(``make signoff`` passes ``POWER_SPEF``), and prints the power of each
clock-tree group for both runs (``scripts/idle_groups.tcl``, which walks
each clock from its port through buffers and gates). The layout is that of
run r11, unchanged. Extracted wires raise both runs, the idle run more.

.. code-block:: text

   Idle power workload    47.729    19.282   0.00042    27.251    67.010    21.888       0   0.00%
   Idle power idle        11.249     5.509   0.00040    12.023    16.758     5.945       0   0.00%
   Idle power FAIL: idle 16.758 mW is 25.0% of workload 67.010 mW (limit 15%)

The table below gives the two parasitic sources on the same layout.

.. table:: Idle share of run r11

   ==============================  ==================  ==================
   Figure                          Estimated wires     Extracted wires
   ==============================  ==================  ==================
   workload (mW)                   58.97               67.01
   idle (mW)                       13.75               16.76
   idle share                      23.3%               25.0%
   ==============================  ==================  ==================

The idle run by group is listed below (tt, extracted wires, mW).

.. table:: Idle power of run r11 by group

   ================================================  =======  =======
   Group                                             Cells    Idle
   ================================================  =======  =======
   port clocks, ungated tree cells                   1,018    7.291
   port clocks, ungated flops                        745      2.249
   port clocks, inferred gates                       645      1.286
   port clocks, tree cells under inferred gates      1,113    1.242
   port clocks, flops under inferred gates           6,816    0.604
   clk_core, always-on tree cells                    76       1.636
   clk_core, always-on flops                         390      1.569
   clk_core, trunk and tap delays                    20       0.297
   clk_core, inferred gates on always-on branches    38       0.101
   clk_core, under inferred gates (trees, flops)     452      0.147
   clk_core, regional gates                          8        0.068
   clk_core, regional branches (trees, flops)        10,101   0.003
   other cells                                       500,452  0.265
   ================================================  =======  =======

The "other cells" count includes fill and tap cells, which draw no power
here.

2 Open
======

* The port clocks draw 12.7 of the 16.8 mW at idle, 7.3 mW of it in their
  ungated trees. Only coarse gates at the port clocks' entry can remove
  it. The change was specified and reviewed (design review R21 to R29),
  and is not in the RTL.
* The cell counts by group were read from one walk of the clock nets, and
  no group was checked against the tree stage's own counts.
