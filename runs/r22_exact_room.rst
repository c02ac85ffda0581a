.. ----------------------------------------------------------------------------
.. r22_exact_room.rst
.. Release 1.6: exact staging room from a freed-word count
.. ----------------------------------------------------------------------------

=======================================================
Run r22: exact staging room from a freed-word count
=======================================================

1 Cause
=======

Release 1.5 returned the freed words of each staging buffer as a Gray
count of 16-word blocks, and the ingress took the freed pointer rounded
down to a block. Words freed in bulk reached the dispatcher within the
lead time, but the room read low by the freed pointer's offset within its
block, up to 15 words, for as long as the oldest frame waited (design
review R82). Two cases showed it:

- A 1,522-byte frame staged in words 15 to 395 and waiting for its launch
  left 131 words free, of which the ingress showed 116, so the next frame
  got one segment before the waiting frame started instead of two, in 4
  of 6 cycles.
- A 240-byte frame that fitted the 64 words free behind a frame held at a
  closed gate was requested only when that frame left, about 14.4 us
  later. Its data then came ahead of the 1,522-byte frames of both ports,
  and port 1's frame started 9 and 14 ``clk_tx`` cycles late in 2 of 6
  cycles.

2 Change
========

Commit c99fa0d. Each transmit port also counts freed words, one per
``clk_tx`` cycle, in a 10-bit Gray count (``free_word_gray``) beside the
block count (``free_block_gray``). The ingress synchronises both on
``clk_a2`` and takes the smaller used figure. Either count alone trails
the freed pointer, so no sample shows more room than is free. The block
count still returns a bulk free within 33 ``clk_tx`` cycles for 512 words,
and the word count makes the room exact once it has caught up. The port's
gate stays open while either count lags. The sign-off configuration names
both counts as synchroniser crossings (Sugarberry-TSN specification,
sections 6, 10, 14.3 and 14.6).

The bench's ``queue`` run gained two tests (commits 5767652 and 2a353aa).
``launch_after_bulk_free`` variant 4 runs the closed-gate case for six
cycles and checks that the 240-byte frame is requested within 1 us of the
last host beat before it, and that every launch of both ports starts
within four ``clk_tx`` cycles. ``next_frame_behind_maximum_frame`` runs
the waiting maximum frame for six cycles, with its start word at a
different offset within its block in each, and checks for two requests of
the next frame before the waiting frame starts. On the RTL of release 1.5
the run failed with 13 lines, among them:

.. code-block:: text

   BENCH FAIL 1507083.000 ns: cycle 1: stream 185 is requested 14376 ns after the last beat of stream 184, at about 49600 ns into the cycle, not within 1,000 ns
   BENCH FAIL 1937083.000 ns: variant 4: port 1 stream 181 launch 303008 ns starts 14 clk_tx cycles after its launch time, over 4
   BENCH FAIL 1937083.000 ns: variant 4: port 1 stream 181 launch 503008 ns starts 9 clk_tx cycles after its launch time, over 4
   BENCH FAIL 2043291.000 ns: cycle 0: requests of stream 188 before stream 187 starts on port 0 is 1 (0x1), expected 2 (0x2)

``make bench-depths`` failed at queue depths 48, 64 and 80 on that RTL.
On the mended RTL the ``queue`` run passes with 812 checks at each depth,
the 240-byte frame is requested 96 ns after the last beat before it in
every cycle, and the whole bench passes (twelve runs, 10.2 s of run time
in all, the ``queue`` run 3.8 s for 2.57 ms simulated).

3 Layouts
=========

The netlist grew by 80 registers (66,097 cells and 17,966 registers
against 65,493 and 17,886), so the layout was built again with ``make
final`` at four threads, about 15 minutes a run.

Run r22a, the flow of release 1.5, met the trunk report at ss but read
156 ps at tt on 13 register clock pins against the 150 ps limit. They all
hung on one clkinv_16 leaf of ``clk_a4`` (the interrupt and watch
registers of ``u_config`` and the G4 gate enable). That leaf's input came
from a clkbuf_16 that the tree builder had left driving nine leaves spread
over 570 um, 0.73 ns at ss on placement estimates and 0.50 ns at tt on the
routed wires, against the tree's aim of 0.3 ns. Every other tree net of
the run stayed at 0.49 ns or less and its leaves under 150 ps. A tree net
whose loads are all clock cells and whose slew is over 0.5 ns is now split
at the widest gap of its loads along its longer side, and the far part
takes a copy of the driver at its centre (commit 62d2c8d). In run r22b
this split that one net into three leaves at 0.256 ns and six at 0.472 ns.

.. table:: Runs r21c, r22a and r22b, clock tree and global route

   =====  =================================  ===========  ==========  ===================  ========
   Run    Change                             Latest flop  Domain      Worst register       Overflow
                                             at ss        skew        clock pin at tt
   =====  =================================  ===========  ==========  ===================  ========
   r21c   release 1.5                        3.276 ns     0.394 ns    144 ps, 0 over       1,052
   r22a   freed-word count                   3.412 ns     0.461 ns    156 ps, 13 over      933
   r22b   tree nets over 0.5 ns split        3.396 ns     0.425 ns    136 ps, 0 over       863
   =====  =================================  ===========  ==========  ===================  ========

Run r22b meets the trunk report at every corner and mode (latest flop
1.893 ns at tt and 1.279 ns at ff, region skew at most 0.377 ns in G1 and
G4, segments routed at 0.994, 1.011 and 1.014 of their course). The tap
trim of the repair stage still took out one delay cell, so no ECO script
of release 1.5 became unneeded.

4 Sign-off
==========

Run r22c is the whole sign-off of r22b with ``--record`` and the
project's scripts (``make signoff SIGNOFF_FLAGS=--record``, 49 minutes).
It gave SIGNOFF PASS with 28 checks passed (lock, frozen, rebuilt, levels,
faults and record not applicable there), and commit 6a89d09 renews
``runs/signoff.csv`` from it. Lines from its report:

.. code-block:: text

   setup/func/ss_100C_1v60 0.73315 ns (at least 0), u_tx_ingress.u_word_sync1.q[8]$_DFF_PN0_/Q to u_dispatch.read_pointer[0]$_DFFE_PN0P_/D
   slew/func/tt_025C_1v80 127.76 ps (at most 150), u_rx_port0.queue_data[0][57]$_DFFE_PP_/CLK; 0 of 17966 pins over
   drop/VPWR 0.26622 % (at most 3), 4.79 mV at u_stream0.u_macro (1541.75, 1671.95)
   all 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF PASS sugarberry_tsn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path now starts at the synchroniser of the new word count
and ends in the dispatcher, through the Gray decode, the two subtractions
and the comparison of the room. It keeps 0.733 ns of slack at ss.

.. table:: Sign-off figures, r21d against r22c

   ==============================  ==============  ==============
   Figure                          r21d            r22c
   ==============================  ==============  ==============
   Setup slack, worst              +1.242 ns       +0.733 ns
   Hold slack, worst               +0.111 ns       +0.122 ns
   Power, workload                 95.81 mW        96.27 mW
   Clock power, workload           20.88 mW        21.75 mW
   IR drop, VPWR                   0.27%           0.27%
   Standard-cell area              1,033,858 um2   1,036,087 um2
   Cells at synthesis              65,485          66,089
   Wire length                     5.636 m         5.684 m
   Host transmit rate, workload    2,666.7 Mb/s    2,667.9 Mb/s
   ==============================  ==============  ==============

Every project script of the target passed. The gated share is 91.4%
(9,367 of 10,250 clk_core flops), idle power 12.8% (8.210 of 64.287 mW),
the clock network 26.29 mW at full load and 5.87 mW at idle, and the hold
buffers 447, 223 of them at scan data inputs (``make hold-buffer-ends``).
The views' timing models read back within 0.0001 ns at every corner. The
mutants that survive are the same two as on r21d, numbered 16 and 21 in
the new draw.

5 Release run
=============

Run r22d: a clean clone of commit 9a0cc41 with the locked limits beside
it, ``make signoff SIGNOFF_FLAGS=--release``, 72 minutes with the layout
and a CI run beside it. Its final DEF equals that of r22b byte for byte
(SHA-256 d72190af...), and it gave SIGNOFF PASS with the release bars and
the figures of r22c:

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
commit passed 22 steps in 15.0 minutes beside the release run.

6 Open items
============

The crossing simulation's ``freed_pointer`` run samples the freed counts
late with G2 held open, and the bench's freed-word cases let G2 shut but
sample every bit at once, so no run combines late sampling with a shut G2.
The whole-bench comparison of the two surviving mutants was made on
release 1.5's bench and not repeated. Clock network power (26.29 mW
against the aim of 21.8 mW) stays over its aim and rose by 0.90 mW with
the new registers and the split tree net.
