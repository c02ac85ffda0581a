.. ----------------------------------------------------------------------------
.. r10_idle_and_trees.rst
.. Idle enables, regional subtrees and port-clock balance
.. ----------------------------------------------------------------------------

===================================================
Run r10: idle enables and the clock trees rebuilt
===================================================

1 Run
=====

Run r10 is the layout of the frozen RTL (4fc6a62) with the tree stage of
205e1ad, built by ``make final`` from synthesis on at four threads. It was
timed by sign-off's slack, electrical and clock checks (``--only``), and
measured by ``make trunk-report`` and ``make idle-power POWER_STAGE=final``.
Run r09 (RTL 3f67533) is the reference.

2 Cause and fix
===============

Idle power. On the final layout of run r09 the idle run took 14.47 mW
against 61.20 mW at full load (23.6%), where the placed design had shown
17.5%. By instance, the window timer's 490 flops on ``clk_a1`` took
1.98 mW, the port clocks' own trees 3.82 mW and the tree of ``clk_a1``
1.20 mW. The window timer now holds every register behind one enable while
it is idle, and synthesis infers gates for it and for the snapshot copy on
``clk_a1`` (38 gates). The executors' previous time, the gate-list read
address and the PTP fraction got enables too. Synthesis leaves 163 of the
timer's flops ungated, whose enables arrive late, and it infers no gate
for an enable that reads a crossing FIFO's peer chain (the ``clk_tx``
settings, one staged record per port, the free and overflow counters).

Insertion. The G1 subtree of run r09 had 11 levels of ``buf_1`` to
``buf_16``. The regional subtrees are now built from ``clkbuf_8`` and
``clkbuf_16`` at a slew aim of 0.2 ns, which gave G1 five levels and took
0.7 ns off its branch after the tree. The same setting leaves no tree
buffer at ``buf_1``, which had broken the slew and load limits in run r09.

Port clocks. Sign-off's clock check on run r09 failed the port registers of
all three port clocks, up to 1.07 ns from their clock's mean arrival at ss:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk_rx1: 1.0713 ns (at most 0.5),
        u_rx_port1.inner_rtag$_DFFE_PN0P_/CLK at 3.427, mean 4.498;
        37 of 417 port registers over

The tree builder had built each port clock with its inferred gates in one
call and did not balance the ungated flops against the gated ones. The
inferred gates' trees are now built first, the regional subtrees next and
the port clocks last, so that each tree balances the branches below it.

3 Result
========

Synthesis gave 72,254 cells (2,516,279 um2 with the SRAMs) and 683
inferred gates, 645 on the port clocks. The router and the antenna check
found 0 violations. Sign-off passed slack in every mode and corner (48 of
48 items) and the electrical limits (19 of 20 items, the 20th being the
stale pending row). The table compares the two runs.

.. table:: Runs r09 and r10

   =====================================  ====================  ====================
   Figure                                 r09                   r10
   =====================================  ====================  ====================
   clk_core insertion, ss (max)           5.359 ns              4.693 ns
   clk_core insertion, tt / ff (max)      2.943 / 1.947 ns      2.557 / 1.671 ns
   region skew, ss (worst)                0.289 ns (G1)         0.254 ns (G3)
   domain max minus min, ss               0.323 ns              0.279 ns
   clock-path slew, ss (worst)            1.786 ns              0.471 ns
   port registers off the mean, ss        up to 1.071 ns        0.118 ns after the tree
   idle power, final netlist              14.47 of 61.20 mW     13.75 of 58.97 mW
                                          (23.6%)               (23.3%)
   =====================================  ====================  ====================

The idle power of run r10 by group, from the ``idle`` run on the final
netlist (tt, wires estimated from placement), is listed below.

.. table:: Idle power of run r10 (mW)

   =================================================  =======
   Group                                              Power
   =================================================  =======
   port clocks' own trees (1,018 cells)               5.31
   flops (mostly those with a running clock)          4.47
   inferred gates (683)                               1.38
   trees of ``clk_a1`` to ``clk_a4`` (76 cells)       1.16
   trees under inferred gates, trunk, tap delays      1.14
   other cells                                        0.29
   total                                              13.75
   =================================================  =======

4 Open
======

* Insertion stays over 3.5 ns at ss in every region (design review R19).
* Idle power stays over 15% (design review R18). Balancing the port clocks
  added about 1.5 mW of tree power at idle, which the new enables did not
  recover.
* The clock check was not finished on this layout, which run r11 rebuilds
  with the outline fixed.
