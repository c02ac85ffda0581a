.. ----------------------------------------------------------------------------
.. r11_frozen_signoff.rst
.. Whole sign-off of the frozen RTL on the fixed outline
.. ----------------------------------------------------------------------------

=========================================
Run r11: whole sign-off of the frozen RTL
=========================================

1 Run
=====

Run r11 is the layout of the frozen RTL (4fc6a62) on the outline fixed at
freeze, built by ``make final`` from synthesis on at four threads in 20
minutes. Its final DEF is the same byte for byte as that of run r10,
whose figures therefore stand for it. ``signoff run
signoff/sugarberry_tsn.toml --record`` ran every check in both modes on
it, with the feed points at the met5 strap ends and the workload's
activity for power and IR drop. The project's own checks ran on the same
build. In a fresh clone, after the CI run had built it through stitching,
``make final`` gave the same final DEF in 17.5 minutes.

The first whole run (commit e15fb8d) failed one check, because the
configuration listed no clock-domain crossing:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 493 s
           fail unlisted/func: 56322 crossings with no [[crossing]] entry:
           rst_core_n (asynchronous) to u_reset_core.stage2 (clk_core), ...

The entries that the design's schemes need were added (75c39b1), and the
crossing check alone then passed 7 of 7 items. That first run was stopped
in its rule deck, 55 minutes in, so that a second whole run on the same
layout could have the memory. Every other check that it had finished
passed, and drc, goals and record had not run. The
second whole run (commit ffd22fd) is the one recorded in
``runs/signoff.csv``, which ``signoff run --record`` writes.

2 Result
========

The report of the recorded run ends as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  bench        18 of 18 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  placement    4 of 4 items passed, 492 s
   PASS  grid         7 of 7 items passed, 570 s
   PASS  antenna      1 of 1 items passed, 842 s
   PASS  crossings    7 of 7 items passed, 884 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  macros       11 of 11 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1229 s
   PASS  parasitics   3 of 3 items passed, 1554 s
   PASS  electrical   19 of 19 items passed, 1556 s
   PASS  slack        48 of 48 items passed, 1576 s
   PASS  power        6 of 6 items passed, 1593 s
   PASS  corners      12 of 12 items passed, 1598 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  rtl          6 of 6 items passed, 1911 s
   PASS  exceptions   3 of 3 items passed, 2109 s
   PASS  clocks       28 of 28 items passed, 2112 s
   PASS  constrained  19 of 19 items passed, 2112 s
   PASS  sdc          23 of 23 items passed, 2113 s
   PASS  ir           2 of 2 items passed, 2126 s
   PASS  lvs          11 of 11 items passed, 3175 s
   PASS  drc          3 of 3 items passed, 4910 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_host_tx_mbps=2669.2 bench_host_rx_mbps=2666.7 synth_cells=72246
            die_area_um2=5.6177e+06 core_area_um2=5.5931e+06 power_mw=102.06
            setup_slack_ns=0.59559 hold_slack_ns=0.15444
   SIGNOFF PASS sugarberry_tsn: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The run took 83 minutes. Frozen, rebuilt, levels and faults have nothing to
judge in this configuration. The record check had no earlier figures to
compare with, and ``runs/signoff.csv`` holds the figures that this run
wrote. The rule deck saw the SRAMs as black boxes and did not check
density, and LVS took them as the kit's black boxes. Power and IR drop
count the SRAMs at the 3 mW each that the limits give.

Static IR drop at the typical corner was 0.26% on VGND and 0.27% on VPWR
(4.70 and 4.84 mV worst) at 102 mW, fed at the 142 strap ends of each
rail. Gate-level simulation passed on the synthesized and the final
netlist from three random starts and from all ones. The mutant survivors
are 10, 17 and 19 of the draw over all modules, as before.

The project's own checks on the same build are listed below.

.. table:: Own checks of run r11

   ====================  ========  ==================================================
   Check                 Verdict   Figure
   ====================  ========  ==================================================
   trunk report          fail      insertion 4.693 ns at ss against 3.5 ns (tt, ff
                                   pass); skew 0.254 ns in a region, 0.279 ns across
                                   the domain; gate-enable slack at least 6.79 ns
   scan shift            pass      all eight chains of the final netlist, 17,769 flops
   four-state            pass      18 control outputs known after reset, RTL and
                                   netlist
   gated share           pass      92.3% (9,433 of 10,216 clk_core flops)
   idle power            fail      23.3% (13.75 of 58.97 mW) against 15%
   utilisation           pass      49.9% of the frozen core, outline unchanged
   ====================  ========  ==================================================

3 Open
======

* Sign-off passes, but two targets of the requirements are not met:
  insertion at ss and idle power, as in run r10 (design review R18, R19).
  They stand in ``signoff/pending`` under the project's own keys.
* The rule deck sees the SRAMs as black boxes, and the deck's density
  rules were not run.
