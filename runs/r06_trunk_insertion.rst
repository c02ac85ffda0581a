.. ----------------------------------------------------------------------------
.. r06_trunk_insertion.rst
.. clk_core insertion with compact regions
.. ----------------------------------------------------------------------------

=============================================
Run r06: clk_core insertion, compact regions
=============================================

1 Run
=====

Run r03 put the 5.2 ns insertion down to each region's flops being spread
over the die. The placement of r04 keeps every region compact, with the
crossing FIFOs inside the region of their reader, so the trunk report was
run on the tree stage before and after that change (func, ss_100C_1v60,
estimated wires). The RTL was that of b42220c before and of 1f7e7c2 after,
which differ only in the FIFO pointers' reset in test mode. A third tree was then built on the compact
placement with larger sink clusters and a higher slew aim, to find what
does set the insertion.

2 Result
========

The table gives the clk_core arrival over all flops under the four gates
and their twins.

.. table:: clk_core arrival at the flops, func at ss (ns)

   ==================================  =======  =======  =======  ===========
   Tree                                Mean     Min      Max      Max - min
   ==================================  =======  =======  =======  ===========
   r03 placement                       5.541    5.502    5.618    0.117
   compact regions                     5.435    5.379    5.683    0.304
   compact, clusters of 64, 0.25 ns    4.291    4.198    4.355    0.157
   ==================================  =======  =======  =======  ===========

Compact regions moved the insertion by 0.1 ns only. The G3 branch of the
second tree shows where the time goes:

.. code-block:: text

   0.967  clock_trunk_1/X         trunk
   2.964  clock_delay_u_gate_g3_16/X   three delay cells, 2.0 ns
   3.314  u_gate_g3.u_cell/GCLK   gate
   5.651  clkbuf_leaf_6__08368_/X eight levels, 2.3 ns

The G1 subtree (5,531 sinks) has 12 levels and 3.59 to 3.61 ns, and every
other branch is padded to it with delay cells. With clusters of up to 64
sinks and a slew aim of 0.25 ns the same subtree has 5 levels and 2.37 to
2.45 ns, and the whole domain comes down by 1.15 ns. The slew at the
register pins then reaches 0.25 ns at ss.

3 Diagnosis
===========

The insertion is set by the depth of the G1 subtree, not by the spread of
the flops. The tree builder splits in two at each level and aims at a slew
of about 0.16 ns at ss, so 5,531 sinks take 12 levels at about 0.3 ns each,
against the plan's 1.4 ns for a subtree. The trunk (1.5 ns to G1) and the
gate (0.35 ns) are within their budgets.

4 Open
======

The wider clusters are not in the flow. Sign-off holds the clock-pin slew
to 0.15 ns at the typical corner, and the register-pin slew of that tree at
tt was not measured. Even that tree misses the 3.5 ns limit by 0.86 ns, so
the limit needs either a G1 split into two gates or a budget of about
4.4 ns, which is for the architecture to decide.
