.. ----------------------------------------------------------------------------
.. r21_bulk_free.rst
.. Release 1.5: freed staging words returned in blocks on clk_a2
.. ----------------------------------------------------------------------------

=====================================================================
Run r21: freed staging words returned in blocks on clk_a2
=====================================================================

1 Cause
=======

Release 1.3 returned the freed words of each staging buffer as a Gray
count that followed the port's freed pointer by one word per ``clk_tx``
cycle, so that no sample in the core could show more room than was free
(design review R79). The port held its last event until the count had
caught up, and G2, whose branch clocked the count's synchroniser, shut
whenever the ingress had nothing pending. Words freed in bulk (a drop or
flush, a frame given up at its drop limit, or the departure of a frame
that younger frames had passed at a closed gate) therefore reached the
dispatcher only when the held event opened G2, up to 512 ``clk_tx``
cycles (8.2 us) later. With ``LEAD_TIME`` 20,000 ns and a DMA latency of
10,392 ns, a 1,522-byte frame dispatched just after such a free started
2.9 us late in every cycle, or was dropped with a ``DROP_LIMIT`` of 1 us
(design review R81).

2 Change
========

Commit e9907d1. The port counts freed 16-word blocks towards its freed
pointer rounded down, one block per ``clk_tx`` cycle, so a sample is still
the old or the new count and 512 words return in 32 cycles. The ingress
synchronises the count on ``clk_a2``, G2's always-on branch, so the room
that it reports follows the count while G2 is shut. Events no longer wait
for the count, and the ingress's settle counter is gone. The room that the
dispatcher sees is low by less than 16 words (Sugarberry-TSN
specification, sections 6, 10, 14.3 and 14.6).

The bench's ``queue`` run now drives the three cases of the fault
(``launch_after_bulk_free``, variants 1 to 3), and ``make bench-depths``
runs it at queue depths 48, 64 and 80 on a copy of the top level whose
parameter default is changed. On the RTL of release 1.4 it failed at
every depth with the same lines:

.. code-block:: text

   BENCH FAIL 856683.000 ns: variant 1: port 0 stream 180 launch 103000 ns starts 185 clk_tx cycles after its launch time, over 4
   BENCH FAIL 1083819.000 ns: variant 2: port 0 stream 180 launch 103000 ns starts 178 clk_tx cycles after its launch time, over 4
   BENCH FAIL 1309947.000 ns: variant 3: frames sent on port 0 is 0 (0x0), expected 2 (0x2)
   BENCH FAIL 1310551.400 ns: variant 3: TX_DROPPED_0 is 6 (0x6), expected 4 (0x4)

On the mended RTL the run passes at every depth (563 checks, 0 errors).
The ``review`` run then failed once: the cycle-2 frame of stream 255, a
replicated frame held back by port 1's backlog at a closed gate, started
5.9 us after its launch time while the run polled the drop counters, and
the launch-latency check had taken port 0's long idle time as a promise
of an on-time start. On release 1.4's RTL the same frame was not yet sent
when the run moved on. A replicated frame is staged in both buffers, so
the check now takes it as idle only when both ports have been idle for
long enough (commit e6fbb4c).

3 Layouts
=========

The RTL changes the netlist throughout (65,493 cells against 66,178,
17,886 registers against 17,920), so the layout was built again with
``make final`` at four threads, about 13 minutes a run.

Run r21a, the flow of release 1.4 on the new netlist, failed the trunk
report: every clk_core branch came out 3.8 to 4.06 ns at ss against the
3.5 ns limit. Nine dispatcher registers (the stream table's
initialisation counter and its done flag) had been placed above the north
SRAM row, beside the table's far-side pins, and the G1 clusters took them
into the cluster of ``u_gate_g1``'s copy 3, whose tree then spanned
1,239 to 1,900 um in y. Its branch midpoint on global routes came to
4.27 ns against 3.1 to 3.4 ns for its siblings, and the balance brought
every branch of the domain up to it. Registers that placement leaves
beyond a macro row now take a gate copy of their own per side, at their
centroid, as the SRAM clock pins already did (commit 171d09a).

Run r21b met the trunk report but read 179 ps at tt on 18 register clock
pins against the 150 ps limit: a copy of ``u_gate_tx_on`` took 18
crossing registers spread over 380 um in x, and with no more flops than a
leaf takes it got one clkbuf_16 leaf for all of them. A port-spine group
that one leaf serves is now split at its widest gap in x when it spans
more than 250 um (commit 0471d9f). In run r21c this split a copy of
``u_gate_tx_on`` at a gap of 285 um and a copy of ``u_gate_rx0_on`` at
329 um.

.. table:: Runs r21a to r21c, clk_core at ss and clock pins at tt

   =====  ==============================  ===========  ==========  ===================
   Run    Change                          Latest flop  Domain      Worst register
                                                       skew        clock pin at tt
   =====  ==============================  ===========  ==========  ===================
   r21a   flow of release 1.4             4.060 ns     0.381 ns    178 ps, 18 over
   r21b   registers beyond a macro row    3.212 ns     0.360 ns    179 ps, 18 over
   r21c   spine groups of one leaf split  3.276 ns     0.394 ns    144 ps, 0 over
   =====  ==============================  ===========  ==========  ===================

Run r21c meets the trunk report at every corner and mode (segments routed
at 0.994, 1.012 and 1.017 of their course), and its global route
overflowed by 1,052 tracks (1,229 on r19d).

4 Sign-off
==========

Run r21d is the whole sign-off of r21c with ``--record`` and the
project's scripts (``make signoff SIGNOFF_FLAGS=--record``, 45 minutes).
It gave SIGNOFF PASS with 28 checks passed (lock, frozen, rebuilt, levels,
faults and record not applicable there), and commit 9841c34 renews
``runs/signoff.csv`` from it. Lines from its report:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   slew/func/tt_025C_1v80 137.48 ps (at most 150), u_txcmd_fifo.mem[2][1]$_DFFE_PP_/CLK; 0 of 17886 pins over
   drop/VPWR 0.26561 % (at most 3), 4.78 mV at u_stream0.u_macro (1541.75, 1671.95)
   all 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF PASS sugarberry_tsn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures, r19d against r21d

   ==============================  ==============  ==============
   Figure                          r19d            r21d
   ==============================  ==============  ==============
   Setup slack, worst              +1.207 ns       +1.242 ns
   Hold slack, worst               +0.095 ns       +0.111 ns
   Power, workload                 96.58 mW        95.81 mW
   Clock power, workload           21.41 mW        20.88 mW
   IR drop, VPWR                   0.27%           0.27%
   Standard-cell area              1,037,500 um2   1,033,858 um2
   Cells at synthesis              66,170          65,485
   Wire length                     5.691 m         5.636 m
   Host transmit rate, workload    2,669.2 Mb/s    2,666.7 Mb/s
   ==============================  ==============  ==============

Every project script of the target passed but the tree-stage equivalence
bad case. Its proof found the swapped gate and named
``u_config._2541_`` as the suspect, but the gate's escaped name in the
netlist kept its backslash and the target looked for that form in the
log. ``swap_gate.py`` now prints names as the checker does (commit
b79bb84), and the bad case passed on the same build. The gated share is
91.7% (9,367 of 10,210 clk_core flops), idle power 11.7% (7.516 of
63.980 mW), the clock network 25.39 mW at full load and 5.29 mW at idle,
and the hold buffers 468, 281 of them at scan data inputs. The views'
timing models read back within 0.0006 ns at ss, 0.0001 ns at tt and
0.0014 ns at ff.

5 Release run
=============

Run r21e: a clean clone of commit 51ee26a with the locked limits beside
it, ``make signoff SIGNOFF_FLAGS=--release``, 58 minutes with the layout.
Its final DEF equals that of r21c byte for byte (SHA-256 0a66b70e...), and
it gave SIGNOFF PASS with the release bars and the figures of r21d:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sugarberry_tsn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script of the target passed: the trunk report in both
modes at every corner, the tree stage's equivalence and its bad case, the
scan shift of all eight chains, also with the gates closed and on its
three bad cases, the gate copy check and its bad case, the four-state
simulation, the crossing simulation, the gated share, idle power, the
utilisation and the views' read-back. CI on a clean clone of the same
commit passed 22 steps in 11.5 minutes beside the release run.

6 Open items
============

The crossing simulation's ``freed_pointer`` run samples the freed counts
late with G2 held open, and the bench's bulk-free cases let G2 shut but
sample every bit at once, so no run combines late sampling with a shut G2.
The launch-latency check now loosens its idle rule for replicated frames
(section 2). Clock network power (25.39 mW against the aim of 21.8 mW) and
the hold buffers at scan data inputs (281 against 267) stay over their
aims.
