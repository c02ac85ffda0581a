.. ----------------------------------------------------------------------------
.. r12c_leaf_clusters.rst
.. Regional leaves sized to the clock-pin slew bound
.. ----------------------------------------------------------------------------

=================================================
Run r12c: regional leaves sized to the slew bound
=================================================

1 Reason
========

The regional subtrees of run r11 were built at a slew aim of 0.2 ns at ss,
which the tree builder meets with leaves of 14 to 18 flops and five levels
under G1 (seven under G2). The bound that matters is the clock-pin slew of
150 ps at the typical corner. On the routed layout of run r11 the G1 leaf
slew was 0.185 ns at ss against 0.112 ns at tt, a ratio of about 1.6, so
150 ps at tt allows about 0.24 ns at ss. This run keeps the trunk and lets
the tree builder build every regional subtree alone, at an aim of 0.24 ns
and with leaf clusters of up to 30 sinks, to see whether wider leaves take
a level off G1 and G2 without placed upper levels. It was written down
before the run.

2 Result
========

The wider leaves took G1 from five levels to four, but each level drove
more load (0.50 to 0.63 ns against 0.40 to 0.52 ns), so the subtree gained
only 0.08 ns. The always-on branch of G1, whose inferred gates add a level,
became the latest (4.628 ns at the start of tap balance), and G1 itself
got a clkbuf_1 tap delay of 0.276 ns.

.. table:: Latest G1 branch at ss, tree stage (ns)

   ==========================  ========  ========
   Stage                       r11       r12c
   ==========================  ========  ========
   pin to gate clock pin       1.491     1.769
   regional gate               0.488     0.473
   subtree                     2.266     2.220
   leaf flop arrival           4.245     4.462
   ==========================  ========  ========

Insertion was 4.462, 2.580 and 1.772 ns at ss, tt and ff, region skew
0.144 ns, domain skew 0.167 ns. The worst register clock-pin slew at tt
was 0.155 ns, over the 150 ps of sign-off. The settings were not kept.
