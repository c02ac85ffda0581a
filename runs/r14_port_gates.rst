.. ----------------------------------------------------------------------------
.. r14_port_gates.rst
.. Port clock gates, idle power on the final layout
.. ----------------------------------------------------------------------------

====================================
Run r14: port clock gates
====================================

1 Cause and fix
===============

On run r13 the idle run took 25.0% of full load (16.76 of 67.01 mW, tt,
final layout of r11 with extracted wires), and the port clocks' ungated
trees alone took 7.29 mW. Gates inferred by synthesis stop only the last
levels of a tree, so each transmit and receive port got a coarse gate of
its own next to its clock's root (``u_gate_tx0``, ``u_gate_tx1``,
``u_gate_rx0``, ``u_gate_rx1``), with always-on twins for what must see
edges at idle. The change follows design review rows R21 to R29 and the
Sugarberry-TSN specification, section 10. Three layouts were built with
``make final`` at four threads and measured with ``make idle-power`` on
the typical extraction of the routed wires (``eco/tt_025C_1v80.spef``).

r14a (commits 81171c0 to 467a211). Port gates, twins, receive capture
stage, PTP upper bits loaded on carry. Idle power fell by 6.2 mW, but full
load rose by 12.2 mW:

.. code-block:: text

   Idle power workload    57.654    21.578   0.00041    33.510    79.233    21.870       0   0.00%
   Idle power idle         7.188     3.347   0.00038     7.460    10.536     2.492       0   0.00%
   Idle power PASS: idle 10.536 mW is 13.3% of workload 79.233 mW (limit 15%)

The pass was not taken. The synthesis report showed why full load rose:

.. code-block:: text

   [SEQ-011] ... no gate for 178 bits in small sets and 3353 with a late or untimed enable

Behind a port gate, synthesis inferred no gate for the receive FIFOs'
3,200 storage flops (146 gates each on r11), whose write enable enters the
FIFO by a port. A synthesis with the write side's synchronisers moved back
onto the gated clock gave the same count, so the synchronisers were not the
cause. Each storage word now has its own ``tsn_clock_gate``
(``WORD_GATES``); 153 bits are left with a late or untimed enable.

r14b (commit 6545b94; a72adaa then kept each word as a register of its
own, for the mutant prover, with the same cell count). Full load came back to 65.09 mW and idle to 10.15 mW, 15.6%, over
the limit. By group, the always-on branch of ``clk_tx`` drove 233 tree
cells (4.09 mW) and 365 flops (1.11 mW). Of its sinks, 244 were flops of
``u_ptp_clock``, 178 of them settings loaded only by a command, whose valid
comes from the command FIFO, which synthesis cannot time. On ``clk_a1``,
163 flops of the window timer were ungated for a late enable. Both groups
already load only with their enable, so each got an explicit gate opened
by that enable or by its reset (commit c16204d). A fourth build of the
renamed words alone was stopped once this cause was found.

r14c (commit 791a2a5, layout from c16204d on). Idle power met (below),
but two faults showed on the final layout. The trunk report at ss put the
window timer's flops, behind its explicit gate and the gates inferred
below it, up to 0.4 ns after the rest of ``clk_a1``:

.. code-block:: text

   g1     region        6089    4.808    4.329    5.159    0.830     0.023
   FAIL g1 skew 0.830 ns over 0.500
   Domain: 10216 flops, mean 4.785, min 4.329, max 5.159, max minus min 0.830 ns
   FAIL domain skew 0.830 ns over 0.700

The nested gates had been built in one call with their parent, so the tree
stage now builds them one nesting level at a time, innermost first
(commit 4039414). A whole sign-off run of r14c, stopped once the fix was
under way, had passed 20 checks and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 1531 s
           fail slew/func/ss_100C_1v60: 15 pins over; worst antbuf34924/A 2.561 ns (at most 1), rebuffer26274/Y 2.47 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst rebuffer26274/Y 345.3 fF (at most 209.7), load_slew35115/X 364.5 fF (at most 353.4)

The ECO stage inserted 2,787 hold buffers after its limit repair, and their
routing loaded nets that it had already passed.

r14d (tree fix). The trunk report at ss gave region skew 0.162 to 0.179
ns, domain skew 0.283 ns and branch means 0.023 ns before to 0.081 ns after
the domain mean, so skew and balance meet their limits again. Insertion
rose to 4.967 ns (G2). A repair of the limits after the hold buffers, on
the first extraction, found nothing, and 6 pins were left over the slew
limit (1.67 ns at ss).

r14e. A second ECO round repairs the limits on an extraction of the routed
wires and routes again (5 violations found and mended), after which 3
pins were left over (1.62 ns), on wires that the round itself had routed.

r14f. With a 30% slew margin the second round found 130 violations,
inserted 62 buffers in 52 nets and left 13 pins over (1.78 ns), so the
margin was reverted (commit d898416) and the flow stands at r14e.

2 Result
========

.. code-block:: text

   Idle power workload    47.644    19.520   0.00041    29.216    67.164    21.884       0   0.00%
   Idle power idle         5.482     2.719   0.00039     6.330     8.202     2.492       0   0.00%
   Idle power PASS: idle 8.202 mW is 12.2% of workload 67.164 mW (limit 15%), parasitics extracted

The idle run by group is given below against run r13 (tt, extracted wires,
mW). Group names are those of ``scripts/idle_groups.tcl``, which now tells
the port gates' twins from the gates.

.. table:: Idle power by group, r13 and r14c

   ================================================  =========  =========
   Group                                             r13        r14c
   ================================================  =========  =========
   port clocks, tree cells above the port gates      7.291      0.392
   port clocks, tree cells under always-on twins     --         3.974
   port clocks, flops on always-on twins             2.249      0.582
   port clocks, inferred gates                       1.286      0.234
   port clocks, tree cells under inferred gates      1.242      0.111
   port clocks, flops under inferred gates           0.604      0.064
   port clocks, port gates                           --         0.045
   clk_core, always-on tree cells                    1.636      1.107
   clk_core, always-on flops                         1.569      0.912
   clk_core, trunk and tap delays                    0.297      0.303
   clk_core, inferred gates on always-on branches    0.101      0.029
   clk_core, under inferred gates                    0.147      0.125
   clk_core, regional gates and branches             0.071      0.057
   other cells                                       0.265      0.266
   total                                             16.758     8.202
   ================================================  =========  =========

The r13 groups had no twins, so its port-clock rows count every tree cell
and flop above an inferred gate as ungated. On r14c, 386 flops and 376 tree
cells under the port gates and 7,034 flops under inferred gates draw no
power at idle. The largest remainder is the always-on tree of the port
clocks, 263 cells for 3.97 mW, which reaches the executors by the
gate-list SRAMs in the south row and the PTP clock.

The layout of r14c, from the main build and rebuilt in a fresh clone for
the whole sign-off run below:

.. table:: Layout of r14c

   ==================================  ===================================
   Figure                              r14c
   ==================================  ===================================
   cells (synthesis)                   67,915, 17,823 registers
   area (synthesis, SRAMs included)    2,478,387 um2
   setup slack, ss, func               +0.471 ns (clk_tx), +0.663 (clk_core)
   hold slack, ff                      +0.134 ns (clk_core)
   global-route overflow               4,668 tracks on 1,786 gcell edges
   router violations, antennas         0, 0
   port registers from clock mean      -0.481 ns (clk_tx), 0.281 (clk_rx1)
   delay cells at the taps             17
   ==================================  ===================================

Slacks are from ``make routed-timing`` on the eco stage with its
extraction, every mode and corner. The bench, coverage and mutants pass
on the RTL (sign-off ``--only lock,design,bench,coverage,mutants``):
coverage 3 of 3 items, mutants 27 of 30 and 20 of 20 (survivors 11, 17
and 21; 97 set aside by rule), with the new idle-port cases of the bench.

3 Whole sign-off of r14e
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on the main build at commit
24b4c26. A fresh clone had rebuilt r14c to the same final DEF byte for
byte, and rerunning the ECO of r14e gave the same three slew pins in the
flow's timing. The pending list held only the insertion row then. Lines from the report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 293 s
   PASS  crossings    7 of 7 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   OPEN  electrical   15 of 19 items passed, 1714 s
           fail slew/func/ss_100C_1v60: 15 pins over; worst load_slew38378/A 2.046 ns (at most 1)
   PASS  slack        48 of 48 items passed, 1728 s
   FAIL  clocks       27 of 28 items passed, 2273 s
           fail port_skew/func/ss_100C_1v60/clk_tx: 0.57494 ns (at most 0.5), u_tx_port0.fifo_count[0]$_DFF_PN0_/CLK at 6.206, mean 6.781; 3 of 90 port registers over
   PASS  ir           2 of 2 items passed, 2388 s
   PASS  routing      6 of 6 items passed, 2649 s
   PASS  lvs          11 of 11 items passed, 3215 s

Sign-off's extraction finds 15 pins over the slew limit where the flow's
own finds 3, and both ECO rounds were judged on the flow's. The port
registers of ``clk_tx`` lay within 0.482 ns of the mean at the tree stage
on estimated wires. Both are pending rows now. Idle power on r14e is 12.0%
(8.06 of 67.37 mW) and the gated share 92.3%. The run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5324 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL sugarberry_tsn (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after it, on the same
layout:

.. code-block:: text

   Trunk func ss_100C_1v60: 12 failures        (insertion only, pending)
   Scan shift PASS: all 8 chains, 17815 flops
   Gated share PASS: 9433 of 10216 clk_core flops behind a regional gate (92.3%, limit 90%)
   Idle power PASS: idle 8.064 mW is 12.0% of workload 67.373 mW (limit 15%), parasitics extracted
   Utilisation cells: 89702 standard cells 1074169 um2, macros 1713352 um2, 49.8% of the core
   Timing model PASS ss_100C_1v60: 568 port slacks within 0.010 ns, worst difference 0.0083 ns
   SDC PASS func: func.sdc, 900 commands, 304 objects, none unmatched

The four-state simulation found no unknown control output on the RTL or
the netlist, and the abstract and GDS read-backs passed.

``runs/signoff.csv`` was renewed by this run. The port skew row was added
to the pending list after it, and no run was made with it listed.

4 Left open
===========

* Global route still overflows (4,668 tracks, about twice r11's), and
  detailed routing still ends clean. The cause was not looked into.
* The port registers of ``clk_tx`` lie 0.575 ns before the clock's mean in
  sign-off at ss. The tree stage balances the port gates' branches by
  their means only, so the transmit ports' own registers were not pulled
  towards the mean.
* Fifteen signal pins exceed the slew limit in sign-off. The ECO repairs
  on the flow's extraction, which reads fewer of them.
* The always-on tree of the port clocks was not clustered. Placing the
  PTP clock and the executors together would shorten it.
* The idle figure rests on the bench's ``idle`` run, with the gate lists
  at length 0. With an operating list the executors' inferred gates open
  on each entry change; that case was not measured.
