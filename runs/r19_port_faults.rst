.. ----------------------------------------------------------------------------
.. r19_port_faults.rst
.. Release 1.3: port and crossing faults mended
.. ----------------------------------------------------------------------------

=====================================================================
Run r19: port and crossing faults
=====================================================================

1 Cause
=======

Eight faults of the RTL of release 1.2 were found at the block's ports and
in its clock crossings. The design review table, section 8, gives each
with its failing case (R73 to R80). In short:

- a frame of an open class waited behind frames at a closed gate, because
  a transmit port freed a slot only at the head of its ring (R73);
- one MAC client that held ``tready`` low stopped transmission on both
  ports, because the frame presented to it never ended and the frames
  behind it kept their slots (R74);
- a ``clk_tx`` reset while a frame waited for staging room stopped the
  transmit path until the next ``clk_tx`` reset (R75);
- an abort changed the beat that waited on a stalled client (R76);
- a receive reset set ``IRQ_STATUS`` bit 5 or 6 with nothing received
  (R77);
- ``tlast`` before a frame's last segment was not counted, and the ingress
  matched later data to the frame's remaining segment records (R78);
- the staging freed pointer crossed to the core as a Gray code that jumped
  a whole frame in one edge, so a sample taken bit by bit could show more
  room than was free (R79);
- peer-alive flops cleared by another domain's reset fed logic of their
  own side directly, so that two flops could take the reset on different
  edges (R80).

2 Changes
=========

RTL. The transmit port frees a slot as soon as its frame is sent, dropped
or flushed, in any order, and still returns words in staging order. A
started frame whose beat waits on ``tready`` past its launch time plus
``DROP_LIMIT`` is given up, with the waiting beat kept and ``tlast`` and
``tuser`` on the next one. The port returns its freed words to the core
as a Gray count that follows the freed pointer by one word per ``clk_tx``
cycle. The ingress marks every frame in progress flushed while ``clk_tx``
is in reset, and ends a frame at an early ``tlast``, removing the frame's
remaining segment records. The configuration block sets ``IRQ_STATUS``
bits 5 and 6 only while the receive FIFO's alive flag is high, and the
receive count registers read 0 while it is low. Every crossing FIFO and
the time snapshot now end their peer chain in a third flop of the side's
own clock, which drives all of that side's logic, the pointer clears
included. Pointer clears kept on the asynchronously cleared flop would
still let ``rd_valid`` and ``rd_data`` change between edges (a structural
check of the elaborated RTL traced the receive FIFO's read pointers into
the forwarding logic and the history SRAMs), so the clears take the third
flop too. The specification,
sections 1.3, 2.2, 6, 7, 9 and 10, and the interface description,
sections 2.1, 2.2, 6, 8 and 9, give the new behaviour.

Tests. Each fault has a test that failed on the RTL of release 1.2 and
passes now. Faults 1 to 6 are tested in the bench's runs ``gates``,
``further``, ``resets``, ``timestep``, ``listener`` and ``review``, and a
stability check of the MAC transmit beats (``tdata``, ``tkeep``, ``tlast``
and ``tuser`` held while ``tready`` is low) now runs in every run. Faults 7
and 8 cannot show in a simulation that samples every bit of a
synchroniser at once. ``make crossing-sim`` therefore runs two tests of
the bench in which changing bits are taken late at random, bit by bit and
seeded: ``freed_pointer`` on the RTL, with a model of ``tsn_sync`` whose
first stage takes a bit that changed within 8 ns of the edge one edge
late, under a load that keeps the staging buffers at their room; and
``peer_reset`` on the synthesized netlist, with flip-flop models that do
the same for any input, while core resets and receive resets are asserted
a fraction of a cycle before an edge of the far clock. The window stays
below the shortest period less the models' 1 ns clock-to-output, so that
no change on a flop's own clock falls in it. The target runs in CI and in
``make signoff``.

Two checks of the bench were written for the old behaviour and were
changed: the ``further`` run's client that holds ``tready`` low through
cycle 1 now expects its presented frame to be given up (specification,
section 7: one blocked port holds its buffer for at most the drop limit),
and the ``review`` run now expects cycle 1's frame of stream 73, which
arrives after its drop time, to be dropped on both ports.

Flow. The first layout of the mended RTL (r19b) failed sign-off's slew
limit at 9 pins: the enable pins of ``u_gate_tx_on``'s seven port copies,
up to 1.482 ns at ss. Their shared tie net ran 2.5 mm between the copies,
and the repair stage had put a long-route repeater on it. The trunk and
tree stages now give each gate copy on a constant enable a tie cell of its
own beside it (commit ca9ac81), and the gate copy check counts a tied
enable by its value.

3 Tests before and after
========================

The table gives the first failure that each test printed on the RTL of
release 1.2, with the bench or crossing simulation built from it. Every
test passes on commit ca9ac81.

.. table:: Fault tests on the RTL of release 1.2

   =====  =====================================  =================================================================
   Fault  Test                                   Release 1.2
   =====  =====================================  =================================================================
   1      ``gates``, open class behind a         class 1 frame E starts 1,742 ``clk_tx`` edges after its launch
          closed gate                            time, over 4
   2      ``further``, client holds ``tready``   ``TX_DROPPED_0`` reads 0 41.7 us after MAC 0 stopped; port 1
          low                                    launches not sent, one 1,728 edges late
   3      ``resets``, ``clk_tx`` reset while a   launches of streams 34 and 35 never sent, ``TX_FRAMES_0`` 0
          frame waits for room                   against 2
   4      ``timestep``, abort on a stalled       tkeep, tlast, tuser changed from 11, 0, 0 to 11, 1, 1 while
          client                                 tvalid waited for tready
   5      ``listener``, receive reset after      ``IRQ_STATUS`` reads 0x20 3 us after ``rst_rx0_n``, 0x60 after
          odd counts                             ``rst_rx1_n``
   6      ``review``, early ``tlast``            ``FORMAT_ERRORS`` 0 3 us after the beat; later frames of
                                                 streams 0 and 1 never sent
   7      ``crossing-sim``, ``freed_pointer``    19 failures, frames of streams that no launch explains
                                                 (a new frame's words over a staged one)
   8      ``crossing-sim``, ``peer_reset``       31 failures: the frame cut by a core reset ends without
                                                 ``tuser``, port 1 frames lost after a port 0 reset
   =====  =====================================  =================================================================

With the mended RTL the bench passes all twelve runs (18 of 18 items) and
coverage passes. The mutants passed their bars with 27 of 30 and 20 of 20
caught, but a new survivor, 28 (``slot_state[i] != SLOT_FREED`` stuck at 0
for slot 2 of ``u_tx_port1``'s freed-word search), was answered by a test
of the ``queue`` run (section 5). ``make crossing-sim`` passes with 14,855
checks on ``freed_pointer`` and 723 on ``peer_reset``.

4 Layouts
=========

Run r19a rebuilt commit 0228e2a, the last commit of release 1.2, on this
machine with ``make final`` (15 minutes at four threads). Its global route
overflowed on 1,128 tracks as r18d's did, and its repair stage read
+0.66 ns of setup slack (r18d +0.655 ns).

.. table:: Layouts of the mended RTL

   ====================================  ==============  ==============  ==============  ==============
   Figure                                r18d            r19b            r19c            r19d
   ====================================  ==============  ==============  ==============  ==============
   RTL and flow of commit                e9a4c1f         12dcded         ca9ac81         2bf1fd0
   cells at synthesis                    68,171          66,178          66,178          66,178
   registers at synthesis                17,823          17,920          17,920          17,920
   global-route overflow (tracks)        1,128           1,497           1,374           1,229
   latest ``clk_core`` flop, ss (ns)     3.222           3.274           3.272           3.248
   domain skew, ss (ns)                  0.385           0.371           0.326           0.298
   lock-up latches                       0               --              2               0
   sign-off slew, ss                     pass            9 pins over     pass            pass
   sign-off setup slack (ns)             +0.856          +1.171          +0.982          +1.207
   sign-off hold slack (ns)              +0.128          +0.109          +0.091          +0.095
   ====================================  ==============  ==============  ==============  ==============

The figures of r19b and r19c come from ``signoff run --only`` on their
layouts (r19b: crossings, slack, electrical, clocks; r19c: electrical,
slack, clocks), the latest flop and skew from the trunk report at ss.
Run r19c's structure check then failed in its whole sign-off, which was
stopped: the tree stage had placed two lock-up latches, on links of chains
5 and 6 that rose by 0.100 and 0.090 ns at ff, just over the shift hold
margin of 0.084 ns. A latch needs the sign-off's latch allowance, and run
r18e had shown that the tree stage's register-by-register proof does not
pair one. From commit 2bf1fd0 a link that rises by the margin but by less
than 0.2 ns is left to hold repair (Sugarberry-TSN specification, section
12), and r19d placed no latch.

The trunk report passed on r19b, r19c and r19d in both modes at every
corner. On r19d its segments routed at 0.994, 1.003 and 1.029 of their
course, the worst region skew at ss was 0.298 ns (G1), and no clock pin
was over 150 ps at tt (worst 0.139 ns).

5 Sign-off of r19c
==================

The whole sign-off of r19d ran once with ``--record`` (``signoff run``,
40 minutes here) and gave SIGNOFF PASS with 28 checks. Lines from its
report:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 46 s
   PASS  crossings    7 of 7 items passed, 220 s
   PASS  bench        18 of 18 items passed, 336 s
   PASS  electrical   19 of 19 items passed, 750 s
   PASS  slack        48 of 48 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 886 s
   PASS  clocks       28 of 28 items passed, 993 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  lvs          11 of 11 items passed, 1440 s
   PASS  drc          3 of 3 items passed, 2349 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sugarberry_tsn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures: setup slack +1.207 ns (``func``, ss) and hold +0.095 ns,
over both modes and every corner; clock pins at tt at most 139.41 ps, none
of 17,920 over 150 ps; port register skew at ss 0.115 ns on ``clk_core``,
0.202 ns on ``clk_tx``, 0.087 and 0.100 ns on the receive clocks; total
power 96.58 mW on the workload at tt, of which the clock network 21.41 mW
(r18d 93.51 and 19.99 mW); IR drop 0.267%; wire 5,690,980 um; standard-cell
area 1,037,494 um2; 0 router, antenna and DRC violations; coverage 98.7% of
lines and 96.7% of branches; mutants 27 of 30 and 20 of 20 caught.

A clean clone of commit e9bdd87 ran ``make signoff SIGNOFF_FLAGS=--release``
once, with the locked limits beside it (run r19e, 68 minutes at four
threads, layout included). Its final DEF equals that of r19d byte for
byte. Sign-off gave ``SIGNOFF PASS sugarberry_tsn: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, the record within its
bounds. Of the project scripts of the target, the trunk report (latest
flop 3.248 ns at ss, no clock pin over 150 ps at tt), the tree stage's
equivalence and its bad case, the scan shift of 17,912 flops on 8 chains,
also with 27 regional, 23 port and 605 other gate cells closed, and its
three bad cases, the gate copy check (293 copies) and its bad case, the
four-state run, the crossing simulation, the gated share (92.0%), idle
power (11.9%, 7.701 of 64.726 mW) and the utilisation passed. The views'
read-back passed the abstract, the GDS, the SDC and the timing model at tt
(worst 0.0034 ns) and ff (0.0030 ns), and failed the timing model at ss:

.. code-block:: text

   host   output    hold      -0.0113  dma_req_descriptor[11]
   mac0   output    hold      -0.0086  mac0_tx_tdata[10]
   mac1   output    hold      -0.0072  mac1_tx_tlast
   Timing model FAIL ss_100C_1v60: 7 of 568 slacks beyond 0.010 ns or unmatched

Output hold reads lower in the model than in flat timing on every output
group at ss, by 0.007 to 0.011 ns, while output setup agrees within
0.005 ns. With derates off and 1.3 fF on ``dma_req_descriptor[11]``, the
session that writes the model times the earliest arrival at 7.4731 ns, as
flat timing does, while the arc written into the model gives 7.4636 ns
(7.5083 and 7.4965 ns at 10 fF). The difference therefore arises in the
router's model writer, which holds two clock-to-output groups for these
pins about 0.012 ns apart; its cause was not traced further, and the
tolerance was left as it was. The miss stands in ``signoff/pending``.

On the release run's build, ``make hold-buffer-ends`` counted 493 hold
buffers, 312 of them at scan data inputs (r18d 561 and 272), and the
clock network drew 25.90 mW at full load and 5.60 mW at idle (r18d 24.55
and 4.97 mW). The survivor 28 of the mutation check was answered by a
test of the ``queue`` run that takes each staging slot of port 1 in turn
as the oldest while a frame waits for room (commit 2ccb370); with it,
``signoff run --only design,bench,coverage,mutants,gatesim`` on r19d
caught mutant 28, and only 17 and 21 survive. CI on a clean clone of
e9bdd87 passed 22 steps in 16.0 minutes beside the release run.

6 Open items
============

The crossing simulation runs on the synthesized netlist, not on the final
one, whose scan flops have no late-sampling model. It does not take the
release of a reset near an edge, nor a clock-gate latch's enable, as late.
Its ``peer_reset`` run asserts core resets against ``clk_tx`` and port 0
receive resets against the core; a ``clk_tx`` reset seen from the core
(the dispatcher's issue state and the time snapshot) and a core reset
against receive traffic are not swept. Its ``freed_pointer`` run keeps the
G2 region open with register reads, so the held last event that lets the
region pass the freed count (design review R28) has no case of its own.

The transmit counters can now advance up to 8.2 us after a bulk free of
staging words, because the last waiting event is held until the freed
count has caught up (interface description, section 6). A receive count
that advances in the two or three core cycles before that port's reset
can set no interrupt bit, since the bits are masked from the edge on which
the alive flag falls. Two scan links of r19d (chains 5 and 6) rise by the
shift hold margin and are left to hold repair. The open items of run r18
stand as its record gives them.
