.. ----------------------------------------------------------------------------
.. r07_port_clock_gating.rst
.. Inferred gates on the port clocks
.. ----------------------------------------------------------------------------

==========================================
Run r07: inferred gates on the port clocks
==========================================

1 Run
=====

Synthesis was allowed to infer clock gates on the port-clock registers, but
on commit ba8b158 it inferred none, and the placed design used 40.1% of its
full-load power at idle. The run was built by ``make place`` from the
synthesis on and measured by ``make idle-power`` at four threads.

2 Cause
=======

Every port-clock register was reset through the test-mode multiplexer of
``tsn_reset_sync`` (``test_mode ? rst_in_n : stage2``). Synthesis takes a
reset behind that multiplexer as neither timed nor a reset, and it then
keeps the multiplexer of every enable read from a register with such a
reset. The synthesis log of ba8b158 showed the refusal.

.. code-block:: text

   [SEQ-011] module sugarberry_tsn: 0 clock gates for 0 bits, of which 0 keep
   a multiplexer; no gate for 658 bits in small sets and 256 with a late or
   untimed enable

3 Fix
=====

The multiplexer and the ``test_mode`` port were removed from
``tsn_reset_sync``, so every reset tree is driven by the second synchroniser
stage in both modes. The eight synchroniser flops are left as plain flops by
the scan swap, found by their path ``u_reset_*/stage*``, and the stitching
stage stops if one of them is a scan flop. With the reset pins released,
every reset is then deasserted two edges after release and stays so through
the shift. The scan testbench now pulses the resets and waits those two
edges before it shifts. Without that wait the first two pattern bits met
reset synchronisers that still held x, and seven of the eight chains failed
with 2 of 40 bits wrong. No other asynchronous reset can change during a
shift. The crossing FIFOs' peer chains already drop out of the pointers'
reset in test mode, and the ``clk_tx`` alive chain of the time snapshot
feeds only ``time_valid``.

The first build after this change gated 6,664 port-clock bits, but idle
power was still 32.6% (18.35 of 56.26 mW). The 146 gates of each receive
FIFO's storage stayed open at idle, because synthesis took the single term
``~queue_held[head_index]`` of ``tsn_rx_port`` as their enable, and the
queue's pointer compare was left to the multiplexers. The receive port now
keeps that compare as a register (``queue_filled``). The gates' enable then
includes it and closes on an empty queue.

4 Result
========

The table compares the two builds. The before column is ba8b158 as built
for the diagnosis. Power is at tt_025C_1v80 with wires estimated from
placement, and slack at ss_100C_1v60 with ideal clocks.

.. table:: Port-clock gating, before and after

   ===============================  ============  ============
   Figure                           ba8b158       r07
   ===============================  ============  ============
   inferred gates                   0             628
   port-clock bits behind them      0             6,664 of 7,561
   cells                            71,440        70,002
   area (um2)                       2,520,051     2,505,934
   idle, standard cells (mW)        24.508        8.658
   workload, standard cells (mW)    61.145        49.494
   idle share                       40.1%         17.5%
   clk_core setup, func             1.560         0.285
   clk_tx setup, func               1.229         1.358
   clk_rx0 setup, func              3.524         3.955
   clk_rx1 setup, func              3.713         3.945
   worst hold, func                 0.511         0.470
   worst setup, shift               14.284        14.143
   ===============================  ============  ============

The worst clk_core path after the change runs inside the sequence recovery,
as in r02, and has no port-clock or reset logic on it. The lines of the
reports behind the idle figure are below.

.. code-block:: text

   [SEQ-011] module sugarberry_tsn: 628 clock gates for 6664 bits, of which
   4048 keep a multiplexer; no gate for 150 bits in small sets and 18 with a
   late or untimed enable
   Idle power workload    38.209    11.284   0.00044     5.803    49.494
   Idle power idle         7.664     0.994   0.00039     1.782     8.658
   Idle power FAIL: idle 8.658 mW is 17.5% of workload 49.494 mW (limit 15%)

The scan shift, four-state and gated share checks pass with their bad cases
failing, the equivalence checker proves the stitched netlist equal to the
RTL, and sign-off's lock, design, bench, coverage and mutant groups pass
(lines 97.7%, branches 95.9%, mutants 27 of 30 and control mutants 20 of
20).

5 Open
======

The idle share is still over its 15% limit. Of the 7,561 port-clock flops,
897 have no gate. The largest groups are the PTP time (64 bits) and the
executors' ``time_previous`` (128 bits), which change every cycle, and the
clk_tx settings (178 bits), the freed pointers of the transmit ports and the
receive overflow counts. The enables of those last groups read a crossing
FIFO's peer chain, whose reset comes from the other clock. An enable on the
PTP fraction was tried and gave its 24 bits a gate, but synthesis then left
the 1,600 storage bits of ``u_rx_fifo0`` without gates as late enables, so
it was taken back. The window timer was not moved behind G1. No clock tree
or routing was built, and the power figures rest on estimated wires and the
typical SRAM view.
