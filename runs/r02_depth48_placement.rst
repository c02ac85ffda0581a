.. ----------------------------------------------------------------------------
.. r02_depth48_placement.rst
.. Placement at queue depth 48
.. ----------------------------------------------------------------------------

=====================================
Run r02: placement at queue depth 48
=====================================

1 Run
=====

The RTL of commit ca5daa2 (queue depth 48; the egress gives the ports
priority over responses) was built by ``make place`` from the synthesis on,
in 3 minutes 10 seconds at four threads. It gave 71,007 cells, 17,766 of
them registers, and a utilisation of 51.6% after legalisation.

2 Result
========

The table compares placed slack at ss_100C_1v60, ideal clocks, with r01.

.. table:: Placed slack, r01 and r02

   =========================  ==========  ==========
   Figure                     r01         r02
   =========================  ==========  ==========
   clk_core setup, func       -2.093      -0.099
   clk_core TNS, func         -247        -0.16
   clk_tx setup, func         0.175       1.756
   clk_rx0 setup, func        2.740       3.965
   clk_rx1 setup, func        2.507       1.103
   worst hold, func           0.600       0.495
   clk_core setup, shift      14.383      13.869
   =========================  ==========  ==========

Both modes are within the 5% target (clk_core no worse than -0.6 ns, port
clocks no worse than -0.8 ns). The worst clk_core endpoints are still in the
recovery's write-back (``u_hist0`` data input at -0.10 ns,
``u_seq_recovery.last1_a[25]`` at -0.03 ns). The reset distribution to the
receive FIFOs takes 10.2 ns through 40 buffers with ideal clocks and meets
its recovery check by 1.66 ns.

3 Open
======

Thirteen pins exceed the 1.0 ns slew limit after legalisation (worst
2.48 ns, in ``u_rx_fifo1``), and two SRAM address pins reach 1.09 ns; repair
after the clock tree is to take them. No clock tree was built in this run.
