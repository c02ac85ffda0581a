.. ----------------------------------------------------------------------------
.. r23_freed_handshake.rst
.. Release 1.7: freed pointer returned by handshake
.. ----------------------------------------------------------------------------

=================================================
Run r23: freed pointer returned by handshake
=================================================

1 Cause
=======

Release 1.6 returned the freed words of each staging buffer through two
Gray counts, one in 16-word blocks and one in words, and the ingress took
the smaller used figure, each formed modulo the 10-bit pointers. The word
count gained one word per ``clk_tx`` cycle (62.5 M words/s), while the
ingress writes up to one word per ``clk_core`` cycle (83.3 M words/s). For
as long as frames were dropped or flushed in bulk faster than one word per
``clk_tx`` cycle, the word count trailed the freed pointer further and
further. Once the write pointer led it by 1,024 words, the word used
figure wrapped to near zero, and the ingress took it as the smaller one
(design review R83).

The case that showed it drives port 0 alone with a 200 us cycle, a gate
that keeps class 0 closed, and 29 class 0 frames of 1,522 bytes, one every
5.6 us, each dropped 1 us after its launch: 381 words freed at once every
350 ``clk_tx`` cycles, 1.09 words per cycle. A class 1 frame of 1,522
bytes (stream 15) waits in the buffer for its launch at 92 us, and nine
60-byte class 1 frames leave between the drops. At 86.7 us into the first
cycle the ingress showed 512 words of room, and the next two frames were
requested into the buffer that stream 15 still held.

2 Change
========

Commit f99d02d. Each transmit port passes its exact freed pointer across
by a request and acknowledge toggle handshake. The port loads the pointer
into ``free_held`` and toggles ``free_request``; the ingress synchronises
the request on ``clk_a2``, copies the held pointer into ``freed_pointer``
while the synchronised request differs from its acknowledge, and returns
the acknowledge, which the port synchronises on its own clock before it
sends the next value. The room is the write pointer less the copy, exact
and with no wrap, for frees at any rate. Both Gray counts and their four
synchronisers are gone, and a free reaches the dispatcher within 5
``clk_tx`` and 3 ``clk_core`` cycles (116 ns), against 246 ns in the
lead-time budget. The sign-off configuration names the toggles as
synchroniser crossings and the held pointers as qualified data
(Sugarberry-TSN specification, sections 6, 10, 14.3 and 14.6).

The bench's ``queue`` run gained ``room_after_drops_faster_than_clk_tx``
(commit f8b456a), which drives the case above for two cycles. A monitor
counts the words staged or requested for port 0 and frees a frame's words
no earlier than the block can, at its launch time with its gate open or
else at its drop time, so every request must find its segment within the
512 words. The frame that starts at stream 15's launch is compared byte
for byte with what DMA served, stream 15 and the short frames before it
must start within four ``clk_tx`` cycles, and ``TX_DROPPED_0`` must count
every class 0 frame. Stream 15 holds the buffer until about 104 us, and the
frames behind it cannot be fetched before two of the later 60-byte frames
pass their drop time, with the RTL of release 1.5 too, so the case lets the
class 1 frames after stream 15 be late or dropped and counts them in
``TX_DROPPED_0``. On the RTL of release 1.6 the run failed at queue depths
48 and 80 with 34 errors, among them:

.. code-block:: text

   BENCH FAIL 2702923.400 ns: port 0: segment 2 of stream 16 requested with 573 words staged or requested of 512, 86784 ns into cycle 0
   BENCH FAIL 2704243.400 ns: port 0: segment 0 of stream 17 requested with 826 words staged or requested of 512, 88096 ns into cycle 0
   BENCH FAIL 3001399.400 ns: port 0 stream 15 launch 132000 ns: 1522 bytes sent, 1522 served by DMA; byte 4 is [82 89 90 97 ] expected [00 01 02 a0 ]
   BENCH FAIL 3001399.400 ns: port 0: 85 requests without room for their segment

On the mended RTL the ``queue`` run passes with 1,336 checks at depths
48, 64 and 80 (``make bench-depths``), and the 240-byte frame of
``launch_after_bulk_free`` variant 4 is requested 96 ns after the last
beat before it in each of six cycles, as on release 1.6. The whole bench
passes, and so does the crossing simulation (``freed_pointer`` with 14,854
checks, ``peer_reset`` with 723). A probe bound into the top level for
these runs only, which time-stamped each change of a port's freed pointer
and the ingress copy that first reached it, measured at most 104.4 ns over
19,148 frees of the ``queue`` run and 140.0 ns over 175,475 frees of the
``freed_pointer`` run, against the 116 ns bound without late samples and
160 ns with them. It left out changes to 0, which are resets.

3 Layout
========

The netlist has 66,192 cells and 17,890 registers (66,097 and 17,966 on
release 1.6): the 128 flops of the two Gray counts and their synchronisers
went, and the 52 of the two handshakes came. The layout was built again with
``make final`` at four threads on the flow of release 1.6 unchanged (run
r23a). The same flow rebuilt release 1.6's layout on this machine with a
final DEF byte-identical to that of run r22b.

.. table:: Runs r22b and r23a, clock tree and global route

   =====  =================================  ===========  ==========  ===================  ========
   Run    Change                             Latest flop  Domain      Worst register       Overflow
                                             at ss        skew        clock pin at tt
   =====  =================================  ===========  ==========  ===================  ========
   r22b   release 1.6                        3.396 ns     0.425 ns    136 ps, 0 over       863
   r23a   freed-pointer handshake            3.482 ns     0.342 ns    132 ps, 0 over       811
   =====  =================================  ===========  ==========  ===================  ========

Run r23a meets the trunk report at every corner and mode (latest flop
1.967 ns at tt and 1.332 ns at ff, region skew at most 0.321 ns in G1,
segments routed at 0.994, 1.010 and 1.005 of their course). The latest
flop lies 18 ps inside the 3.5 ns limit, on the always-on branch of G3
(``u_rx_fifo1.rd_peer_alive``). The tap trim of the repair stage took out
one delay cell, on ``u_gate_a4``, so no ECO script of release 1.6 became
unneeded.

4 Sign-off
==========

Run r23b is the whole sign-off of r23a with ``--record`` and the
project's scripts (``make signoff SIGNOFF_FLAGS=--record``, 63 minutes,
part of it beside a CI run). It gave SIGNOFF PASS with 28 checks passed
(lock, frozen, rebuilt, levels, faults and record not applicable there),
and commit d2c522e renews ``runs/signoff.csv`` from it. Lines from its
report:

.. code-block:: text

   setup/func/ss_100C_1v60 0.95474 ns (at least 0), u_tx_ingress.seg_read[2]$_DFFE_PN0P_/Q to u_tx_ingress.oversize_count[31]$_DFFE_PN0P_/D
   slew/func/tt_025C_1v80 128.72 ps (at most 150), u_config.resp_data[57]$_DFFE_PN0P_/CLK; 0 of 17890 pins over
   drop/VPWR 0.26661 % (at most 3), 4.8 mV at u_stream0.u_macro (1541.75, 1671.95)
   all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF PASS sugarberry_tsn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The room path no longer limits setup: the worst path now runs inside the
ingress, from the segment read pointer to the oversize counter, with
0.955 ns of slack at ss.

.. table:: Sign-off figures, r22c against r23b

   ==============================  ==============  ==============
   Figure                          r22c            r23b
   ==============================  ==============  ==============
   Setup slack, worst              +0.733 ns       +0.955 ns
   Hold slack, worst               +0.122 ns       +0.126 ns
   Power, workload                 96.27 mW        96.29 mW
   Clock power, workload           21.75 mW        21.46 mW
   IR drop, VPWR                   0.27%           0.27%
   Standard-cell area              1,036,087 um2   1,032,395 um2
   Cells at synthesis              66,089          66,184
   Wire length                     5.684 m         5.757 m
   Host transmit rate, workload    2,667.9 Mb/s    2,667.9 Mb/s
   ==============================  ==============  ==============

Every project script of the target passed. The gated share is 91.7%
(9,367 of 10,212 ``clk_core`` flops), idle power 12.0% (7.766 of
64.732 mW), and the clock network 26.15 mW at full load and 5.53 mW at
idle. The views' timing models read back within 0.0001 ns at every
corner. The hold buffers came to 612, 326 of them at scan data inputs
(``make hold-buffer-ends``), against 447 and 223 on r22b, so the aim of
267 at scan data inputs is missed again. The tree stage's restitch left 3
scan links under the 0.1 ns repair margin at ff on its estimate, as on
earlier runs, and the rest are added by the repair on extracted wires.

Mutants 16 and 21 survive as before, and the new draw adds mutant 20, the
reset of the operating-bank synchroniser's second stage, which changes no
output (``doc/mutant_survivors.rst``).

5 Release run
=============

Run r23c is ``make signoff SIGNOFF_FLAGS=--release`` once in a clean
clone of commit 2522a1f, with the locked limits beside it, layout
included (67 minutes). It gave SIGNOFF PASS with the release bars and 30
checks passed, the lock and the record among them, and every project
script of the target passed. Its final DEF is byte-identical to that of
r23a, and its figures equal those of r23b.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sugarberry_tsn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Left open: the hold buffers at scan data inputs (326 against the aim of
267) and the clock network power (26.15 against 21.8 mW at full load).
The output comparison of the new survivor, mutant 20, was not made.
