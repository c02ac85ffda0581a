.. ----------------------------------------------------------------------------
.. specification.rst
.. Architecture, floorplan and derivations of Sugarberry-TSN
.. ----------------------------------------------------------------------------

============================
Sugarberry-TSN specification
============================

1 Design
========

Sugarberry-TSN is the scheduled talker and listener engine for two redundant
Gigabit TSN ports. It sits between the DMA engine of the SoC (west edge) and
two Gigabit MAC clients (east edge). The block is one flat level,
``sugarberry_tsn``, built in sky130hd with eight sky130 SRAM macros and signed
off at ss, 1.60 V, 100 C with ``clk_core`` at 12.0 ns (83.3 MHz). At
``QUEUE_DEPTH`` 48 the RTL holds 65,493 cells, 17,886 of them
registers, which is about 1.77 times the plan's estimate of 37,000 and
within the locked limit of 74,000 (section 1.4). A flat level is used
because the single-cycle queue insertion and the regional clock gates must
be timed together with the clock trunk.

The ports, packets, registers and tables seen from outside are given in the
Sugarberry-TSN interface description.

1.1 Data flow
-------------

On transmit, the schedule walker reads the stream table once for every launch
window and inserts the launches that fall due in that window into a sorted
queue. The dispatcher removes the head of the queue one lead time before its
launch and asks DMA for the frame in segments. The ingress writes the
segments into the staging buffer of the frame's port, or of both ports for a
replicated stream, and posts a frame record across to ``clk_tx`` when the
frame is complete. The transmit port releases the frame when the 64-bit PTP
time reaches its launch time and the 802.1Qbv gate of its traffic class is
open. Frames of replicated streams get the 802.1CB R-tag on the way out.

On receive, each port parses the header, removes the R-tag, packs the frame
into 64-bit beats and writes them into its crossing FIFO. In ``clk_core``,
sequence recovery decides for each tagged frame against the per-stream
history, and the egress interleaves the accepted frames of both ports and the
configuration responses beat by beat on ``m_axis_rx``.

Configuration packets arrive on ``s_axis_tx`` with ``tdest`` 1. The ingress
passes them to the configuration block, which holds the registers, reaches
every table through the unit that owns its SRAM port, and sends the settings
that ``clk_tx`` needs across a command FIFO.

1.2 Units
---------

The units and their clock regions are fixed by the top level. They are listed
below by region.

.. table:: Units by clock region

   ========================  ======================================  ==============================================
   Unit                      Region (clock)                          Function
   ========================  ======================================  ==============================================
   ``tsn_walker``            schedule and queue (``clk_g1``)         sweeps the stream table, inserts launches
   ``tsn_launch_queue``      schedule and queue (``clk_g1``)         sorted queue of ``QUEUE_DEPTH`` entries
   ``tsn_dispatch``          schedule and queue (``clk_g1``)         head removal, segment requests, port 0 of the
                                                                     stream and gate-list SRAMs
   ``tsn_tx_ingress``        transmit staging (``clk_g2``)           host beats, staging writes, frame records,
                                                                     transmit counters
   ``tsn_seq_recovery``      listener (``clk_g3``)                   802.1CB recovery on the common history
   ``tsn_rx_egress``         listener (``clk_g3``)                   merge onto ``m_axis_rx``
   ``tsn_config``            host and configuration (``clk_g4``)     commands, registers, responses, ``irq``
   ``tsn_time_sync``         always-on (``clk_a1``)                  snapshot of the PTP time
   ``tsn_window_timer``      always-on (``clk_a1``)                  window timing, executed-cycle counter
   ``tsn_gate_ctrl`` (x4)    always-on (``clk_a1`` to ``clk_a4``)    registered gate enables
   ``tsn_ptp_clock``         transmit, always-on (``clk_tx_on``)     PTP time, clk_tx settings
   ``tsn_gcl`` (x2)          transmit, always-on (``clk_tx_on``)     802.1Qbv gate-list executor
   ``tsn_tx_port`` (x2)      transmit port (``clk_tx0_g``,           launch, R-tag insertion, MAC client
                             ``clk_tx1_g``)
   ``tsn_rx_capture`` (x2)   receive, always-on (``clk_rx0_on``,     capture of the MAC receive words, frame
                             ``clk_rx1_on``)                         alignment
   ``tsn_rx_port`` (x2)      receive port (``clk_rx0_g``,            header parse, R-tag removal, packing
                             ``clk_rx1_g``)
   ========================  ======================================  ==============================================

The crossing FIFOs' synchronisers and peer chains on the ``clk_core`` side,
the core reset synchroniser, the interrupt status and the pending-swap bits
also sit on the always-on branches. On the port clocks, the FIFOs' peer chains
and pointer synchronisers of both sides sit on the always-on branches, and
each port behind its own gate (section 10).

1.3 Crossings
-------------

Every transfer between clocks goes through one of the crossings below. The
FIFOs are ``tsn_async_fifo`` with Gray pointers. Where the reader sits in a
gated region, its copy of the write pointer is synchronised on the region's
always-on branch, so that a non-empty FIFO can wake the region. Where the
writer sits in a gated region (``u_txcmd_fifo`` in G4, ``u_record_fifoN`` in
G2), its peer chain and its copy of the read pointer run on the region's
always-on branch (``clk_a4``, ``clk_a2``), so that a reset of ``clk_tx``
opens the region.

.. table:: Clock crossings

   ======================  ==================  ==================  =========  ==========================================
   Instance                Write side          Read side           Depth      Contents
   ======================  ==================  ==================  =========  ==========================================
   ``u_txcmd_fifo``        ``clk_g4``          ``clk_tx``          4          clk_tx command: code, epoch, 64-bit data
   ``u_record_fifoN``      ``clk_g2``          ``clk_tx``          4          frame record: epoch, launch time,
                                                                              sequence number, class, R-tag flag,
                                                                              length, start word
   ``u_event_fifoN``       ``clk_tx``          ``clk_g2``          4          frame sent, dropped or flushed
   ``u_rx_fifoN``          ``clk_rxN``         ``clk_g3``          16         64-bit beat with keep, start, end,
                                                                              error, R-tag flag, stream, sequence
   ``u_stage0``,           ``clk_g2``          ``clk_tx``          512 words  frame words, with the freed pointer
   ``u_stage1``                                                               returned by handshake
   ``u_gcl0``, ``u_gcl1``  ``clk_g1``          ``clk_tx``          256        admin bank written, operating bank read
   ``u_time_sync``         ``clk_tx``          ``clk_a1``          1          64-bit PTP time and epoch by handshake
   receive counters        ``clk_rxN``         ``clk_a4``          1          16-bit Gray counts of configuration
                                                                              drops and overflows
   operating banks         ``clk_tx``          ``clk_a4``          1          one bit per port
   ======================  ==================  ==================  =========  ==========================================

Time snapshot. ``tsn_time_sync`` copies the PTP time and epoch into
``clk_core`` with a toggle handshake. A request toggle crosses to ``clk_tx``
through two flops, the time is captured in the same edge that toggles the
acknowledgement, and the acknowledgement crosses back through two flops,
after which the held time is copied and the next request is sent. By
construction a round trip takes at most three ``clk_tx`` and four
``clk_core`` cycles (96 ns), and the snapshot is at most one round trip and
one capture old. A simulation of ``tsn_time_sync`` alone, which is not kept
in the repository, with ``clk_tx`` at 16 ns plus or minus 100 ppm and six
phases against ``clk_core``, gave a refresh every 60 to 84 ns and a snapshot
at most 132 ns old. The rest of this document takes 150 ns as the bound on
its age. After a reset of either side,
``time_valid`` is low until one complete handshake has passed, because the
held word may predate the reset.

1.4 Size
--------

The size of each unit is measured on the synthesis netlist, in which every
cell carries the instance path of its unit. ``scripts/unit_size.py`` (``make
unit-size``) counts the cells by path, checks that the rows add up to the
cell and register totals of the synthesis report and that each crossing FIFO
holds the flops of its shape, and writes the tables below. Logic that
synthesis optimises across a unit border is grouped into one of the units it
joins. What is left in the top level (border logic, the ``test_mode``
buffers and two tie cells) has its own row. The ``tsn_sync`` instances are
taken out of their parent units. The flops are counted before the scan swap,
which replaces a flop by its scan twin in the layout and so adds area but no
cells.

.. include:: unit_size.rst

Against the estimate. The netlist holds 66,192 cells against the estimate of
about 37,000. Four causes account for most of the difference.

- The launch queue takes 20,102 cells (30.4%). Its insertion completes in one
  cycle (section 4), so each of the 48 positions has its own 64-bit
  comparator against the broadcast entry and a select of hold, shift or new
  entry on each of its 94 bits, about 420 cells a position.
- Storage is kept in flops. The queue and the crossing FIFOs hold 8,862 of the
  17,890 flops as storage (4,518 and 4,344), and the two receive FIFOs with
  their read selects take 3,779 cells.
- The ``clk_tx`` units work on the 64-bit PTP time in every cycle. Each
  transmit port subtracts the launch time of each of its four staged records
  from the PTP time, compares the difference with ``DROP_LIMIT`` and orders
  the records by launch time. Each gate-list executor compares the time with
  its due and previous times, sums due times and divides after a restart,
  and the window timer divides the time since ``BASE_TIME``. Together with
  the PTP clock these units take 21,052 cells (31.8%).
- Registers keep their names, polarity and count, so that the sign-off
  comparison with the RTL pairs every flop. On the RTL before the port
  gates, a synthesis without these settings gave 70,495 cells and 17,535
  registers against 72,254 and 17,777, so they cost about 1,759 cells
  (2.4%) and 242 registers.

Everything outside the queue comes to 46,090 cells, which alone exceeds the
estimate.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The four clocks are mutually asynchronous in the functional mode. They are
listed below.

.. table:: Clocks

   ======================  ==================  ===========  ===========  =====================================
   Clock                   Pin                 ``func``     ``shift``    Domain contents
   ======================  ==================  ===========  ===========  =====================================
   ``clk_core``            south-west corner   12.0 ns      40 ns        schedule, queue, staging write side,
                                                                         listener, host and configuration
   ``clk_tx``              east, between the   16.0 ns      40 ns        PTP time, both gate lists, both
                           two ports                                     transmit ports, staging read side
   ``clk_rx0``,            east, with its      15.998 ns    40 ns        receive front end of one port
   ``clk_rx1``             port
   ======================  ==================  ===========  ===========  =====================================

Setup uncertainty is 3% of the functional period (0.36 ns for ``clk_core``,
0.48 ns for the port clocks) and 1.2 ns in ``shift``. Hold uncertainty is
50 ps. The 15.998 ns period of the receive clocks is 62.5 MHz plus 100 ppm.

2.2 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous, and
release passes through ``tsn_reset_sync`` (two flops) on the domain's own
clock. The core reset is synchronised on ``clk_a4``, an always-on branch, so
that its synchroniser is clocked whatever the state of the gates. The outward
effect of each reset alone is given in the Sugarberry-TSN interface
description, section 9. Inside the block each reset does the following.

.. table:: Each reset alone

   ===============  ==============================================================
   Reset            Effect inside the block
   ===============  ==============================================================
   ``rst_core_n``   Clears every ``clk_core`` flop, always-on ones included. The
                    gate enables return to open. The dispatcher and recovery then
                    write every entry of the stream and history tables (256
                    cycles) before any other access, with ``s_axis_tx_tready``
                    held low. The transmit ports see the record FIFOs' write side
                    in reset one or two ``clk_tx`` edges later, discard their
                    staged records, and end a frame that is being sent as at a
                    time change (section 7). The receive ports see their FIFOs
                    closed, so a frame in progress and every new frame are dropped
                    and counted as overflow. Once ``clk_tx`` is out of reset the
                    configuration block changes the epoch and sends the reset
                    values of the clk_tx settings.
   ``rst_tx_n``     Clears the PTP clock, both gate-list executors and both
                    transmit ports. The ingress sees the record FIFOs' read side
                    in reset, resets both staging buffers, and counts the records
                    that had no event in ``TX_FLUSHED``. It marks every frame in
                    progress as flushed for as long as it sees the reset, whether
                    or not a beat of the frame arrives, consumes the rest of such
                    a frame without staging, and counts it once for each of its
                    ports in ``TX_FLUSHED`` at its end. Commands to ``clk_tx`` are
                    dropped while the command FIFO's read side is in reset, and
                    the registers keep the values written. When ``clk_tx`` leaves
                    reset the configuration block changes the epoch, which flushes
                    the queue and request lists, and sends the whole clk_tx set
                    again.
   ``rst_rxN_n``    Clears receive port ``N`` and the write side of its FIFO,
                    including its two 16-bit counters, which no other reset
                    clears. Recovery sees the FIFO's write side in reset and
                    releases the port's in-flight entry. A frame that it has
                    started to forward from that port is ended with one extra
                    beat (``tkeep`` 0x01, ``tuser`` 1). After release the port
                    takes no word until the client is idle or ends a frame, so
                    the tail of a frame is never taken for a whole one.
   ===============  ==============================================================

The far side of each crossing is held empty, and its writer sees it full, from
the first or second edge of its own clock after the reset is asserted until
three edges of its own clock after both sides are out of reset. Each side of a
``tsn_async_fifo`` takes the other side's reset through a peer chain of three
flops on its synchroniser clock. The other side's reset clears the first two
at once, and the side's logic, its pointer clears included, takes only the
third, which is cleared by the side's own reset. A reset therefore reaches the
far side's logic only at the far side's own edges. The ``clk_tx`` alive chain
of the time snapshot is built in the same way. The event FIFOs and the ingress
see a ``clk_tx`` reset through chains of their own, whose third flops can fall
one core edge apart, so the ingress takes events only while its own chain
shows ``clk_tx`` alive. No event is then counted as well as the flushed record
that it belongs to.

Minimum length. Every reset must be held low for at least 128 ns. That is 8
cycles of ``clk_tx`` or ``clk_rxN`` and 10 whole cycles of ``clk_core``. The
flops and the first two flops of each peer chain clear at assertion without
a clock. The third takes the reset at the next edge of its always-on
branch, however short the reset, because the first two stay clear for two
edges after release. The length is therefore set by the work that needs
clock edges while the reset is held:

- the gate enables are forced open at assertion, and each gate's latch passes
  the new enable only in a low phase of ``clk_core``, so the regions are
  clocked again within one core cycle (12 ns). The port gates' hold registers
  are set in the same way by ``rst_tx_n`` and ``rst_rxN_n``, within one cycle
  of the port clock (16 ns).
- the time snapshot is a request and acknowledgement through two synchroniser
  stages in each direction, at most 96 ns per round trip (section 1.3). A reset of one side must outlast one round trip, so that no
  toggle still in a synchroniser reaches the far side after the reset ends.

The longer of the two is the handshake round trip, and 128 ns leaves 44 ns
over it. The same length applies to every reset alone and to any set of them
together. The reset's own clock must run for the two synchroniser edges after
release, and ``clk_core`` must run during a core reset so that the gates open.

2.3 Modes
---------

The two modes are set by static pins, as listed below.

.. table:: Modes

   =========  =============  ===========  ====================================================
   Mode       ``test_mode``  ``scan_en``  Behaviour
   =========  =============  ===========  ====================================================
   ``func``   0              0            functional clocks, gates follow their enables
   ``shift``  1              1            all four clock pins at 25 MHz, every clock gate open
                                          through its test enable, every SRAM chip select
                                          inactive
   =========  =============  ===========  ====================================================

The reset synchronisers have no test-mode path, and their flops are left out
of the scan chains. Each reset tree is therefore driven by the second stage
of its synchroniser in both modes. A shift starts with the reset pins
released, and every reset is deasserted from the second edge of its clock
after release until the shift ends. A multiplexer from the pin would also
stop synthesis from inferring the port-clock gates, because an enable read
from a register behind such a reset is not timed.

The peer chains of the crossing FIFOs are scan flops, so in test mode each
FIFO's pointers take their own side's reset alone. Otherwise a 0 shifted
through a peer chain would clear the pointers in the middle of a shift. The
``clk_tx`` alive chain of the time snapshot is a scan flop as well, but it
only masks ``time_valid`` and reaches no reset.

Eight scan chains are used, chains 0 to 4 on ``clk_core``, 5 on ``clk_tx``,
6 on ``clk_rx0`` and 7 on ``clk_rx1``. The five ``clk_core`` chains differ
in length by at most two flops or 2% of the longest, whichever is more. The
eight reset synchroniser flops are the only flops outside them. No chain
crosses a clock or ends on the first stage of a synchroniser. The chains are
stitched by location after the first global placement, and stitched again in
the tree stage once the clock arrivals are known (section 2.4). ``scan_en``
gets a buffer tree.

2.4 Scan chains and shift verification
--------------------------------------

The first stitch orders each chain by location alone, so a link can end on
a flop whose clock arrives later than that of the flop before it, and hold
repair then pads the link. On run r16b, 2,666 of the 2,954 hold buffers sat
at scan data inputs (``make hold-buffer-ends``). The tree stage therefore
stitches the chains a second time, after the trees are balanced and before
timing repair, with the arrival of every flop at ff taken midway between the
early and the late edge, on the global routes of the balanced trees
(section 11). Each chain keeps its clock and its scan pins, the
chains keep their count of eight, and the ``clk_core`` chains stay balanced.

Link rule. A link may end on a flop whose clock arrives later than that of
the launching flop only by less than the shift hold margin, 0.08 ns at ff
(section 14.13). A link that would rise by the margin or more is padded by
hold repair, and one that would rise by 0.2 ns or more passes through a
lock-up latch.

Order. Each next flop of a chain is the nearest one whose clock arrives no
more than 0.03 ns before the latest arrival still unstitched, with 50 um
added to the distance of a flop on another clock branch. A chain therefore
runs from the late branches to the early ones, and a link can end on a
later clock by 0.03 ns at most. The first flop of each chain is the one
nearest its scan input and the last the one nearest its scan output. The
chains of a clock keep lengths within one flop of each other. The chains
do not visit the branches one by one, because the tree stage counts about
460 branches, most of them inferred gates of a few flops spread over the
port clocks' area. Taken branch by branch in falling order of arrival, the
scan links of run r16b's data came to 781 mm against 336 mm by location.

Lock-up latches. A link whose capturing clock arrives later than the
launching one by 0.2 ns or more, which the first and last flops can cause,
passes through a lock-up latch
(sky130_fd_sc_hd__dlxtn_1), placed beside the launching flop and clocked
from that flop's clock net, so that it is open while the clock is low. The
latch holds the old bit through the high phase, in which the later flop
captures, and passes the new bit at the falling edge. A chain therefore
still shifts one bit per flop and cycle. The stage reads the chains back
from the netlist and stops with an error if a link rises by 0.2 ns or more
without a latch. A rise between the shift hold margin and 0.2 ns is left to
hold repair, which pads it with one or two delay cells, because a latch is
state that the register-by-register proof of the tree stage's netlist
cannot pair.

Note that hold repair pads every link whose hold slack at ff is under its
own margin of 0.1 ns. Between branches that part near the pin a link has
only about 0.08 ns of slack before any rise (section 14.13), so the order
keeps links as far under the shift hold margin as location allows. The aim is at most
267 hold buffers at scan data inputs, a tenth of the count of run r16b. Run r17e has 822 hold buffers, 340 of them at scan data inputs (``make
hold-buffer-ends``), so the aim is not met. Its tree stage found 80 links
that rose by the margin before the restitch and none after, so it placed no
lock-up latch, and the scan links came to 359.5 mm against 319.7 mm in the
first stitch. Most of the remaining buffers are added by the repair on
extracted wires, whose clock arrivals differ from the tree stage's
estimate by up to 0.4 ns. From run r18a on, the restitch reads the
arrivals on global routes. On run r18d it found 29 links that rose by the
margin before it and none after, placed no lock-up latch, and took the
scan links from 317.6 to 377.8 mm. Timed at ff on those routes, 286 links
lay under the 0.1 ns repair margin before the restitch and 3 after it. The
final layout of run r18d still has 561 hold buffers, 272 of them at scan
data inputs, so the aim is missed by 5. The order charges every change of
branch the same 50 um, wherever the two branches part, and does not aim
below the repair margin (design review R66).

Netlists. The tree stage writes the stitched netlist in the new order and
reports each chain with its clock and flop count. The final netlist keeps
that order, the scan shift simulation of the final netlist reads the chain
lengths from the tree stage's report, and the equivalence checks of the
stitched and final netlists take the chains as they now run. The lock-up
latches have no counterpart in the RTL. They drive scan data inputs only,
which ``scan_en`` at 0 cuts off, so the equivalence check must take them as
state that reaches no compared point.

Shift is verified by the checks below. The simulations run on the final
netlist with the kit's cell models.

.. table:: Shift verification

   ===================================  ===============================  ================================  ==================================
   Check                                Set-up                           Passes when                       Bad case, which must fail
   ===================================  ===============================  ================================  ==================================
   scan shift simulation                ``test_mode`` and ``scan_en``    a pattern leaves every chain      one chain broken, which must be
   (``make scan-shift``)                high, resets released, gate      after exactly its length in       reported as failing
                                        enables free                     cycles
   scan shift simulation with the       as above, with the enable of     as above                          one regional gate copy, one port
   gates closed                         every gate cell but the                                            gate copy and one split copy of
   (``make scan-shift-gates-closed``)   always-on twins, copies                                            an inferred gate, each on its own
                                        included, held at 0                                                with its test enable tied low,
                                                                                                           and exactly the chains through
                                                                                                           its flops fail
   gate copy check                      the netlist alone                every copy has the enable and     one split copy's test enable
   (``make gate-copies``)                                                test enable of its original,      moved to ``scan_en``, which must
                                                                         and every test enable comes       be named
                                                                         from ``test_mode``
   equivalence check                    ``scan_en`` at 0, scan outputs   stitched and final netlists       --
                                        taken off both sides             equal the RTL
   ===================================  ===============================  ================================  ==================================

With its enable held at 0, each gate passes the clock through its test
enable alone, so a cell whose test enable is not ``test_mode`` stops the
chains through its flops. The run with the gates closed ties the enable of
every sdlclkp cell, found by cell type. These are the regional and port
gates, the word, settings and window timer gates of the RTL, the inferred
gates, and every copy that the trunk and tree stages made of them. This run
closes design review R37, R47 and R51, in which a copy with a wrong test
enable could still shift while its enable stayed 1, from the reset value of
a regional enable register, from a port's hold register or from the logic
of an inferred gate. The regional and port gates are still counted apart.
A regional gate hangs on one of the four enable registers, and a port gate
is a gate on a clock without regional gates whose enable comes from logic.
On the stitched netlist of run r18b the run ties 4 regional, 4 port and 429
other cells. On the final netlist of run r18d it ties 27, 23 and 680, of
which 251 are split copies, and the gate copy check finds 302 copies among
746 gate cells. A cell with the pins of a clock gate but no test enable
stops the run.

The always-on twins are left open, because their enable is a tie cell and
their test enable never decides whether they pass the clock. They are
recognised by that enable, held at 1, and the cells so found must be
exactly the cells of the always-on gates named in the flow settings (7 on
the stitched netlist and 16 on the final one).

Note that ``scan_en`` and ``test_mode`` are both high throughout shift, so
no simulation can tell which of them a test enable is wired to. The gate
copy check therefore reads the netlist. Every copy must have the enable and
test enable of the cell that it was copied from, compared behind the
buffers and inverters that repair adds, and every test enable must come
from ``test_mode``. A copy is named after its original with a ``_copy`` or
``_split`` suffix and a number.

3 Schedule
==========

The schedule model (cycle, windows, executed-cycle counter, alignment,
sequence numbers and sweeps) is given in the Sugarberry-TSN interface
description, section 3. It is built from two units.

Window timer. ``tsn_window_timer`` takes ``clk_core`` through its own gate
at a tap beside the twins (section 10) and works from the time snapshot. For each launch window it computes the
window's start ``T``, its offset range and the cycle start, and raises
``sweep_request`` once the snapshot plus ``LEAD_TIME`` plus 3,200 ns reaches
``T``, or when the previous sweep is acknowledged, whichever is later. The
request carries the window start, the lowest and highest offset of the window
(a highest offset of 0 marks the last window, which has no upper bound), the
cycle start, the executed-cycle counter ``X`` and the epoch, and is held
until ``sweep_ack``. The timer stays idle while ``TX_ENABLE`` is clear, while
no stream is enabled (``enabled_count`` is 0), while the snapshot is not
valid, and while the snapshot's epoch differs from the core's, so that an
empty schedule never opens G1. An idle timer holds every register, including
the deadline, which is computed again in the two cycles before its first use.

Start. The timer divides the time since ``BASE_TIME`` by ``CYCLE_TIME`` one
quotient bit per cycle, which takes 66 cycles with the set-up and the final
subtraction, and keeps the remainder and the low seven bits of the cycle
number. It then steps one cycle per clock until it finds the first cycle
``n`` that is in time and has ``n mod 128 = X mod 128``, which takes up to
about 128 steps. A cycle is in time when ``S(n) >= snapshot + LEAD_TIME +
3,200 ns``. Before ``BASE_TIME`` no division is needed and cycle 0 is the
first one tried. A start therefore takes up to about 194 cycles (2.3 us).

Alignment. The timer owns ``X``. Skipped cycles do not advance it, and the
resumed cycles are consecutive, so ``X mod 128`` stays equal to
``n mod 128`` and phases stay aligned with ``BASE_TIME``. This holds after
idle as well as after a time set or step. A cycle counts as executed once any
of its sweeps has been requested, so a restart in the middle of a cycle
advances ``X`` and its sequence numbers are never sent twice.

Restart. The timer starts again on an epoch change and on a change of
``BASE_TIME``, ``CYCLE_TIME`` or ``WINDOW_SHIFT``. A sweep that has been
requested is allowed to finish first. With ``CYCLE_TIME`` at 0 the search
never finds a cycle, so the timer stalls without requesting a sweep until the
setting changes. The window shift is taken from ``WINDOW_SHIFT`` bits 2:0,
the only bits that the register keeps.

Walker. ``tsn_walker`` reads both stream words of one index per core cycle on
the SRAMs' port 1, from index 0 to 255. An enabled stream with period
exponent ``k`` launches when ``X mod 2^k = phase mod 2^k`` and its offset
lies in the window's range. Its entry gets the launch time (cycle start plus
offset, a 64-bit sum), the sequence number ``(X >> k) mod 2^16``, and the
port, replicate flag and class from word B. A sweep takes about 261 cycles
(3.13 us) when the queue never refuses an insertion. While the queue is full,
a matching entry waits in the walker's insert register, the read that returns
in that cycle is dropped, and the sweep reads that index again. An insertion
made when the snapshot plus ``LEAD_TIME`` is already past the launch is
counted in ``LATE_LAUNCHES``. A sweep requested in an old epoch is
acknowledged without reading, and an epoch change abandons a sweep in
progress.

``X`` is 23 bits wide, because the sequence number needs bits ``k`` to
``k + 15`` with ``k`` up to 7. Its wrap at 2^23 is a multiple of both 128 and
2^(k+16), so neither phases nor sequence numbers jump when it wraps.

4 Launch queue
==============

The queue is a sorted shift register of ``QUEUE_DEPTH`` entries with the
earliest launch at the head. ``QUEUE_DEPTH`` is 48, the accepted depth (48 to
80) nearest the planned size (Queue depth after the first synthesis,
section 3). The entry follows ``launch_t`` of ``tsn_pkg``, as below.

.. table:: Queue entry

   ===================  ======  ==========================================
   Field                Bits    Contents
   ===================  ======  ==========================================
   ``launch_time``      64      PTP time of the launch, ns
   ``stream``           8       stream number
   ``seq_num``          16      R-tag sequence number
   ``port``             1       port of a stream that is not replicated
   ``replicate``        1       send on both ports
   ``traffic_class``    3       class, selects the gate
   valid                1       entry in use
   ===================  ======  ==========================================

An entry is 94 bits, so the 48 entries and the entry count hold 4,518 flops.

Insertion. The new entry is broadcast from a register in G1 to every
position. Each position compares the new launch time with its own in the same
cycle, and the entries later than the new one shift by one place while the
new one is written into the gap. A new launch equal to a stored one goes
behind it, so equal launch times keep insertion order. One insertion and one
removal can happen in the same cycle, and the head is valid in the cycle
after an insertion. A full queue refuses an insertion even when the head is
removed in the same cycle. Note that this compare and the broadcast fanout
must close in one cycle at the east end of the clock trunk, and the insertion
is never split over two cycles, because the dispatcher relies on the head of
the next cycle.

Bound. The queue must hold every launch that can fall due in one window plus
one sweep (section 14.2). A configuration with more launches than
``QUEUE_DEPTH`` in such a span stalls the walker and produces late launches,
which are counted.

Flush. The dispatcher flushes the queue in the cycle after it sees an epoch
change, and the entries are counted in ``FLUSHED_LAUNCHES``. A flush wins
over an insertion or a removal in the same cycle. A launch that is still in
the walker's insert register is discarded with the sweep and is not counted.

5 Dispatch
==========

The dispatcher removes the head of the queue once the snapshot plus
``LEAD_TIME`` reaches its launch time. The due flag is registered, and a
removal blocks the next cycle while the new head is evaluated, so at most one
entry leaves every two cycles. A removal also needs the snapshot's epoch to
equal the core's, room in the request list of its port (or of both ports for
a replicated stream), and no configuration access to word B in that cycle.
In the removal cycle the dispatcher reads the stream's word B on port 0 of
``u_stream1``, and the descriptor and segment count reach the request list in
the next cycle.

Request lists. Each port has a request list of two entries, and a replicated
entry is written into both. Each port has one frame in progress, whose
requests are all issued before the next frame of that port starts. A frame
leaves its list when its last segment is chosen, so while that request waits
on ``dma_req`` the list can hold two more frames. Clearing ``TX_ENABLE`` stops further sweeps, but launches already in
the queue are still dispatched and sent. G1 stays open while the queue holds
an entry, so that the due flag is evaluated every cycle.

Segment requests. A frame has exactly the number of segments given in word B
(1 to 6, 0 read as 1). Each segment is 256 bytes (64 words), and the last one
carries the remainder. The dispatcher sends exactly that many requests on
``dma_req``, the first with ``dma_req_first``. For each request it first
hands the ingress the frame record (``frame_t``, first segment only), then
the segment record (the buffers that it fills and whether it is the last),
and only then raises ``dma_req_valid``, so that the ingress always knows a
segment before its data arrives. Requests of one frame stay in order, and
when both ports have a frame ready their requests alternate.

Room. A request is sent only when every buffer that it fills has room for a
whole segment (64 words) beyond the segments already requested and not yet
written. A replicated frame therefore waits for room in both buffers. Because
of this, DMA never sends a beat that the ingress cannot write, and the host
stream never waits on a full buffer. The ingress takes a new frame record
only while the port has fewer than two frames between request and record
(section 6). Until it does, the dispatcher holds the frame record and issues
no request for either port, so a port with ten frames between request and
release delays the other port's requests until one of them leaves.

Flush. An epoch change empties the request lists, and the frames that had no
segment chosen yet are counted in ``FLUSHED_LAUNCHES``, a replicated frame
once. A frame counts as started once its first segment is chosen. It is
fetched to its end, so that the host stream stays in step with the requests,
and the transmit port discards it when its record arrives with the old epoch.

6 Staging
=========

Each port has a 512 x 32 staging buffer (``u_stage0``, ``u_stage1``), written
by the ingress on port 0 in G2 and read by the transmit port on port 1 in
``clk_tx``. The buffer is used as a dual-clock FIFO. The ingress owns the
write pointer, and the port returns its 10-bit freed pointer by a toggle
handshake on G2's always-on branch (``clk_a2``). The port loads the pointer
into ``stage_free_held`` and toggles ``stage_free_request``. The ingress
synchronises the request through two flops, copies the held pointer while
the synchronised request differs from its acknowledge, and sets
``stage_free_acknowledge`` to the request. The port synchronises the
acknowledge through two flops on its own clock and sends the next value
only once it matches the request, so the held pointer never changes while
the ingress may copy it. The room is the write pointer less the copy,
modulo 1,024. The copy is the freed pointer of an earlier edge, and the
freed pointer never passes the write pointer or trails it by more than 512
words, so the room is exact up to the words freed since that edge, never
larger than what is free, for frees at any rate and for any length of time.
A free reaches the dispatcher within 5 ``clk_tx`` and 3 ``clk_core`` cycles
(116 ns) whether G2 is open or not, because a new value may wait for the
exchange in flight. While ``clk_tx`` is in reset, the copy is cleared with
the write pointer. A request left open by a reset of either side is closed
by the ingress, which answers any request that differs from its
acknowledge.

Host beats. The ingress takes one beat in two cycles and keeps that rate
without bubbles while ``tvalid`` is high. A configuration beat is held in a
one-beat register until the configuration block takes it. Such a held beat
stops the host stream, and so does a frame beat that waits while the records
of a frame ended early pass the head of the segment FIFO (below). Frame beats
are checked against a 16-entry FIFO of segment records from the dispatcher.
The frame records wait in a two-entry metadata FIFO per port, each entry from
the frame's first request until its record is posted, so at most two frames
per port lie between request and record.

Writes. A 64-bit beat is written as two 32-bit words in consecutive cycles,
and a last beat of four bytes or fewer as one word. Words of a replicated
frame are written to both buffers in the same cycle. Each buffer has at most
one frame in progress. The frame's length is 8 bytes for each beat before the
last plus the number of bits set in the last beat's ``tkeep``. A frame longer
than 1,522 bytes, or one with a format error, is never posted, and the write
pointer returns to the frame's start. ``seg_complete`` is raised two edges
after the segment's last beat is taken, when the write pointer already counts
its words, so that the dispatcher never sees the segment's room twice.

Early tlast. ``tlast`` on a beat that does not end the frame's last segment
ends the frame at that beat. The frame is dropped and counted in
``FORMAT_ERRORS`` at that beat, the write pointer returns to the frame's
start, and its metadata entry is discarded. The frame's remaining segment
records, the next records of the same ports up to the one marked last, are
removed as they reach the head of the FIFO, one per cycle, and each raises
``seg_complete``. A frame beat that arrives while such a record is at the
head waits in the beat register with ``s_axis_tx_tready`` low.

Records. When a frame's last segment ends, its metadata entry takes the
frame's start word and length and is posted across ``u_record_fifoN``. If the
FIFO is full, the entry waits, and the next frame record for that port is
refused once two are waiting.

The port holds up to four staged records, and a new record takes the lowest
free slot. It may release them out of order (section 7). A slot is freed as
soon as its frame has been sent, dropped or flushed and no read of its words
is in flight, in any order, but space is returned in staging order. The
freed pointer stands at the start of the oldest frame that still holds its
words, after the last word read when that frame is being sent, and at the
end of the last staged frame when no frame holds words. For each freed slot
the port sends an event (sent, dropped or flushed) to the ingress, which
keeps the transmit counters. Events leave in the order in which slots are
freed.

7 Launch
========

Eligibility. A staged frame of port ``p`` is eligible when its epoch equals
the current epoch, the PTP time is at or past its launch time, and bit
``tc`` of the port's gate states is 1. Every frame is completely staged
before its record is posted, so a launch never underruns.

Selection. Of the eligible frames, the port releases the one with the
earliest launch time, ties in staging order. A new record is ordered against
the others in the cycle after it arrives. A frame behind a closed gate
therefore never holds back a frame of another class. The first word of every
staged frame is prefetched into a register, so that no SRAM read lies
between selection and the first beat. Frames are released one at a time, and
a frame that has started is sent to its end unless the epoch changes, the
core side goes into reset, or its beat waits past its drop time (below).

Latency. The interface allows the first beat to be on ``macN_tx_tdata`` with
``tvalid`` high by the fourth ``clk_tx`` edge after the PTP time first
reaches the launch time (or the gate opens, if later). The port uses three,
as below, and the testbench asserts the limit on every launch of every run.

.. table:: Launch latency

   =====  =========================================================
   Edge   Registered at that edge
   =====  =========================================================
   1      launch-time and drop comparison of each staged record
   2      selection, first prefetched word loaded into the serialiser
   3      first beat and ``tvalid`` in the MAC client register
   =====  =========================================================

The serialiser then sends one 16-bit beat per cycle while ``tready`` is high
and reads one staging word every two cycles through a four-word buffer.

Drop limit. A frame that has not started when the PTP time reaches its launch
time plus ``DROP_LIMIT`` is dropped and counted in ``TX_DROPPED_p``. The
comparison is made for every staged record in every cycle. A record that is
already past that time when it arrives is dropped once it is ordered, and a
record that becomes eligible and expired in the same cycle is launched. A
frame that has started and whose beat waits on ``tready`` low at or past
that time is given up and counted as dropped. Its slot and words are freed
at once, and it ends as at a time change (below). One blocked port (gate
closed or ``tready`` low) therefore holds its buffer for at most the drop
limit, and never the host stream.

Time changes. The epoch (2 bits) advances on every ``TIME_COMMAND`` and on
every ``clk_tx`` reset. Every launch carries the epoch in which it was
computed, and each holder discards a launch of another epoch: the queue and
request lists at once in the core, and the port for its staged records and
for the record at the head of its FIFO in every ``clk_tx`` cycle. A frame
that is being sent when the epoch changes ends with ``tlast`` and ``tuser``
on the beat after the one presented, which stays unchanged until it is
taken, and is counted as flushed. If that beat waits on ``tready``, the
frame's slot and words are freed at once. If it is already the frame's last
beat, the frame ends with it and counts as that beat shows. A time set back
therefore never blocks a port for the length of the step.

Note that a 2-bit epoch repeats after four changes. A frame fetched in epoch
``e`` reaches the port within one lead time after the first change (its
remaining segments get room as soon as the stale records are flushed), so
four time commands must never be given within one ``LEAD_TIME``. Otherwise
such a frame could arrive with a matching epoch and be launched at a time
computed from the old clock.

Gate lists. ``tsn_gcl`` starts the operating list at entry 0 at every cycle
start and prefetches the next entry while the current one holds. Every entry
takes three ``clk_tx`` cycles (48 ns) for the advance, the read of the next
entry and its capture. A gate change applies at the edge after its due time,
later by the delay that shorter entries before it have left. Each entry adds
48 ns less its interval to that delay, down to none, because each due time
is summed from the previous due time and not from the edge at which the
entry applied. A length above 128 is taken as 128, and a length of 0 keeps
every gate open, as does a ``CYCLE_TIME`` of 0 and any time before
``BASE_TIME``. A swap takes effect at the next cycle start once entry 0 of
the new bank has been read, which takes two cycles after the request. A swap request that arrives while a
swap is pending joins it. After the time moves back, or ``BASE_TIME`` or
``CYCLE_TIME`` changes, every gate opens and the executor restarts from
``BASE_TIME``. When the time is a whole cycle or more past the next cycle
start, the executor finds its place by a division of about 66 cycles and then
steps through the entries that are already due. All gates stay open during
that division after a backward move, and keep their last states after a
forward one.

8 802.1CB replication and recovery
==================================

8.1 R-tag insertion
-------------------

A frame of a replicated stream is fetched once, staged in both buffers and
sent on both ports. Its record carries the R-tag flag and the sequence number
from the queue entry. The port inserts the six R-tag bytes after byte 15 as
three whole 16-bit beats, so no byte lane moves, and the frame's byte count
grows by six. A replicated frame must carry a VLAN tag in bytes 12 to 15,
which the port does not check. A frame shorter than 16 bytes is sent without
the R-tag.

8.2 Receive and recovery
------------------------

Each receive port classifies the frame on bytes 12 to 21 as in the
Sugarberry-TSN interface description, section 4, removes the R-tag (three
16-bit beats), packs the rest into 64-bit beats, and writes them with the
stream, sequence number and R-tag flag into its crossing FIFO. A frame that
ends before byte 22 is passed on without any check for an R-tag or a
configuration EtherType. The first beat is held in the port until the header
has been decided.

Admission. A frame is written into the FIFO only if at least 8 entries are
free at its first beat. Each further beat needs 2 free entries. A middle beat
that finds only 1 ends the frame there with the error bit set, and the frames
that follow are dropped whole until one is admitted again, so a damaged frame
never reaches DMA without ``tuser``. Each cut or refused frame counts once in
``RX_OVERFLOW_p``. The two receive counters are kept on ``clk_rxN`` and are
cleared only by the port's own reset.

History. The history sits in ``u_hist0`` (word A, the 32-bit history ``H``)
and ``u_hist1`` (word B, the recovery sequence number ``R``, take-any and the
time of the last good end that wrote the history). Recovery decides when the first beat of a
tagged frame is at the head of its FIFO, and writes the history only when a
forwarded frame ends without error. The first beat waits in the FIFO for the
decision, so a dropped frame is dropped whole, and the rest of an accepted
frame is forwarded as it arrives. Untagged frames, and every frame while
``RECOVERY_ENABLE`` is clear, are forwarded without a decision. Each port has
at most one frame in flight, held in two registers (stream and sequence
number).

Pipeline. One operation per cycle enters a three-stage pipeline, in the
priority order of the table below.

.. table:: Recovery operations by priority

   ========  =============================  ==============================================
   Priority  Operation                      Trigger
   ========  =============================  ==============================================
   1         configuration read or write    ``hs_table`` request
   2         commit, port 0                 good last beat of a tracked frame on port 0
   3         commit, port 1                 good last beat of a tracked frame on port 1
   4         decision, port 0               tagged first beat at the head of FIFO 0
   5         decision, port 1               tagged first beat at the head of FIFO 1
   ========  =============================  ==============================================

Stage R presents the read address to port 1 of both history macros, stage D
waits for the SRAM, and stage C decides, computes the new words and writes
them through port 0. The words written in the two cycles before stage C are
forwarded to it, and a read that meets a stage C write of the same entry is
not sent to the macro. The decision is therefore known three cycles after the
header reaches the head of its FIFO. When both ports end a good frame in one
cycle, port 1's commit waits one cycle and sees port 0's write.

Second copy. A second copy of a sequence number that is in flight on the
other port is forwarded too. Every good end that enters the commit stage
marks the other port's in-flight copy of the same stream and number, which
then ends with ``tuser`` set and writes nothing, so DMA keeps exactly one.

Last-accept time. The last-accept time is bits 30:16 of the time snapshot, a
15-bit count of 65,536 ns units that repeats every 2^31 ns (2.15 s). The
14-bit ``RECOVERY_TIMEOUT`` reaches at most half of that, so the modular
difference is unambiguous within one repeat. A stream that stays silent for
longer than 2.15 s can look recent, and its first frames can then be dropped
as rogues for up to one timeout.

Port reset. When a port's FIFO write side goes into reset while recovery is
forwarding a frame from it, recovery ends that frame with one extra beat
(``tkeep`` 0x01, ``tuser`` 1). A frame of which no beat has been forwarded
yet is dropped.

Egress. The egress serves the two ports in turn and sends a configuration
response beat only in a slot that neither port can use. Its output register
is loaded only while empty, so it presents at most one beat in two cycles.
Both ports at line rate need three in four host slots (section 14.7), so
while DMA keeps ``m_axis_rx_tready`` high a long response never causes a
receive overflow.

.. include:: recovery_model.rst

9 Configuration
===============

``tsn_config`` runs the commands of each packet in order, one at a time and
each to completion, and builds the response as in the Sugarberry-TSN
interface description, section 5. A packet is accepted only if bytes 12 and
13 carry the EtherType 0x88B5 in lanes 4 and 5 of beat 1, with those lanes'
``tkeep`` bits set. The block reaches every table through the unit that owns
the SRAM port.

.. table:: Table access paths

   =====================================  ======================  ================================
   Table                                  Owner of port 0         Path from configuration
   =====================================  ======================  ================================
   stream words A and B (spaces 1, 2)     ``tsn_dispatch``        ``st_table`` handshake into G1
   gate lists (spaces 3, 4)               ``tsn_dispatch``        ``st_table`` handshake into G1
   history words A and B (spaces 5, 6)    ``tsn_seq_recovery``    ``hs_table`` handshake into G3
   =====================================  ======================  ================================

A configuration write to the stream entry that the walker reads in the same
cycle waits one cycle, because the macros do not define a read on one port of
an address that the other port writes. A history write takes effect before a
recovery read of the same entry. The gate-list executor reads only the
operating bank, and configuration writes only the admin bank.

Enabled streams. ``tsn_config`` keeps ``ENABLED_STREAMS`` (``enabled_count``)
up to date on every write of word B, by reading the old word before the write
and comparing the enable bits. The window timer uses it to stay idle.

clk_tx settings. ``RATE``, ``BASE_TIME``, ``CYCLE_TIME``, ``DROP_LIMIT``, the
list lengths, swaps and time commands are sent as ``tx_command_t`` across
``u_txcmd_fifo``. While the FIFO's read side is in reset, commands are not
sent and the registers keep their values. After a core reset and after a
``clk_tx`` reset, once ``clk_tx`` is out of reset, the epoch changes and
``RATE``, ``BASE_TIME``, ``CYCLE_TIME``, ``DROP_LIMIT`` and the list lengths
are sent again, ahead of any new command. The operating banks come back from
``clk_tx`` through synchronisers.

Counters and interrupt. Each counter is kept in the unit that sees its event.
The 16-bit receive counters are kept on ``clk_rxN`` and read in Gray code on
``clk_a4``, where one changing bit at a time gives a valid count in every
sample. ``IRQ_STATUS`` is kept on the always-on branch ``clk_a4``, where it
watches a low bit of each counter (the low bytes of ``FLUSHED_LAUNCHES`` and
``TX_FLUSHED``), so that an event sets it while G4 is closed. A receive reset
clears its port's two counters at once, which is no advance, and the
synchroniser may take the clear bit by bit. A change of a receive counter is
therefore acted on one edge late, and only while the port's receive FIFO alive
flag (``rx0_rd_alive``, ``rx1_rd_alive``) is set. The flag falls one or two
core edges after the reset is asserted, and the counter registers read 0 while
it is clear.

10 Clock gating
===============

The four regional gates ``u_gate_g1`` to ``u_gate_g4`` (``tsn_clock_gate``,
sky130_fd_sc_hd__sdlclkp_4) hang on the clock trunk at their taps
(section 11), and each shuts while its region has nothing pending. Each is
built as several copies of its cell that act as one gate. At least 90% of
the ``clk_core`` flops must sit behind a gate, and each flop is counted
once whichever copy clocks it. On the final layout of run r16b 9,433 of the
10,216 ``clk_core`` flops do (92.3%, ``make gated-share``), against the 97%
that the plan estimated. The rules below keep data safe across a closed
gate.

Enables. Each enable is the OR of its region's ``pending`` outputs,
registered by ``tsn_gate_ctrl`` on the region's always-on branch. It is 1
from reset, so every region can run its own initialisation. A unit raises
``pending`` while it holds any state that must advance (a frame in progress,
an entry to pop, a valid output not yet taken, a counter update) and while
any of its wake inputs is high. The one enable register of each
``tsn_gate_ctrl`` drives every copy of its gate, and every copy takes
``test_mode`` as its test enable, so in ``shift`` every copy is held open.
The shift constraints set ``test_mode`` by case analysis on its port and
name no gate pin, so that no copy is left out. The scan shift simulation is
also run with the enable of every regional gate cell tied to 0, so that
each copy must pass the clock through its test enable. The cells are found
in the netlist as the clock gates whose enable comes from a register and
whose clock comes from the pin with no gate between.

Wake. The wake inputs are ``s_axis_tx_tvalid``, the non-empty flags of the
crossing FIFOs (synchronised on the always-on branches), ``sweep_request``,
and the valid of every handshake from another region (``seg``, ``frame``,
``st_table``, ``hs_table``, ``cfg_beat``, ``resp``). Every signal into a
gated region is a level held until the region takes it, never a pulse. A
wake costs one or two cycles.

region_open. A region whose gate is closed sees no edges, so its registered
outputs do not change. Every ``ready`` and every ``valid`` that a gated
region drives towards the pins, an always-on unit or another region is
therefore ANDed with its ``region_open``. A transfer then completes only at
an edge that both sides see, and a closed region never accepts or drops a
beat.

Always-on branches. Beside each regional gate, a twin of the same cell with
its enable tied high (``u_gate_a1`` to ``u_gate_a4``) drives an always-on
branch (``clk_a1`` to ``clk_a4``), balanced with the regional branches
(section 11). The gate enables, the core reset synchroniser, the time
snapshot, the crossing FIFOs' synchronisers and peer chains on the
``clk_core`` side, the freed-pointer handshakes of the staging buffers
and the interrupt status sit on these branches. Every
``clk_core`` flop is then an ordinary balanced sink. The snapshot copy
(``core_time``, ``time_epoch``) sits behind gates that synthesis infers and is
clocked once per handshake. Every register of the window timer loads only
while the timer runs or leaves idle, and synthesis leaves the widest of them
(window start, cycle start, cycle counter, ``cycle_low``) ungated because that
enable arrives late by its estimate. The whole timer therefore sits behind an
explicit gate (``u_gate_timer``), open while it runs and in reset, with the
gates that synthesis infers for its smaller groups below it. The timer's gate
takes ``clk_core`` at a tap of its own beside the twins, not ``clk_a1``,
because below ``u_gate_a1`` the gates in series set the latest branch of the
domain (section 11). ``clk_a1``'s enable is tied high, so the timer's enable
alone is the AND of the two.

Port clocks. Each transmit port and each receive port sits behind a clock
gate of its own. The port gates are ``tsn_clock_gate`` cells like the
regional gates, with ``test_mode`` as their test enable. In the layout each
port gate and each port twin is built as several copies of its cell along
its clock's spine, all on the gate's one enable and test enable, so that
logically each port keeps one gate (section 11). The gates are listed in
the table below, and each enable is the OR of its two terms.

.. table:: Port clock gates

   ===============  ===========  ========================================  ==================================
   Gate             Clock        Logic behind the gate                     Enable terms
   ===============  ===========  ========================================  ==================================
   ``u_gate_tx0``   ``clk_tx``   ``u_tx_port0``, port 1 of ``u_stage0``,   ``tx0_hold``, ``u_record_fifo0``
                                 read side of ``u_record_fifo0``, write    not empty (``record0_rd_valid``)
                                 side of ``u_event_fifo0``
   ``u_gate_tx1``   ``clk_tx``   ``u_tx_port1``, port 1 of ``u_stage1``,   ``tx1_hold``, ``u_record_fifo1``
                                 read side of ``u_record_fifo1``, write    not empty (``record1_rd_valid``)
                                 side of ``u_event_fifo1``
   ``u_gate_rx0``   ``clk_rx0``  ``u_rx_port0``, write side of             ``rx0_hold``, captured word valid
                                 ``u_rx_fifo0``                            (``cap0_tvalid``)
   ``u_gate_rx1``   ``clk_rx1``  ``u_rx_port1``, write side of             ``rx1_hold``, captured word valid
                                 ``u_rx_fifo1``                            (``cap1_tvalid``)
   ===============  ===========  ========================================  ==================================

Port enables. The hold registers sit on the always-on branch of their clock.
``tx0_hold`` and ``tx1_hold`` load the port's ``busy`` output, the record
FIFO's not-empty flag, and a core-side reset as seen by the FIFO's peer chain.
A transmit port is busy while a slot is in use, a frame is being sent,
``tvalid`` is high on its MAC client, an event is waiting, a staging read is
in flight, or a freed-pointer request is in flight or its held pointer is
not the freed pointer (section 6).
``rx0_hold`` and ``rx1_hold`` load the receive port's ``busy`` output and the
captured valid, and a receive port is busy while its beat queue holds a beat
or a frame is in progress. Each hold register is set by its clock's reset
(``rst_tx_n`` or ``rst_rxN_n``), so that the ports see edges while their reset
is asserted and are reset whatever state they started in.

Both terms of a receive enable are registers on the always-on branch. Of
the transmit terms, only the FIFO's not-empty flag acts in the same cycle.
It moves only on an edge of the always-on branch, and where a core reset
clears it, the hold register, loaded from it on the edge before, keeps the
gate open. The enable therefore never rises between edges.

Port wake. A record that becomes visible on the FIFO's always-on read side
after edge ``t0`` opens the gate for edge ``t0 + 1``, at which the port pops
it, as it would without the gate. A wake therefore costs no edge on
transmit, and the launch latency of section 7 is unchanged. On receive, the
capture stage takes a MAC word at edge ``t0``, and its valid opens the gate
for edge ``t0 + 1``, at which the port takes the word. The capture stage
makes the receive path one ``clk_rxN`` cycle longer.

Port always-on branches. Beside the port gates, twins of the same cell with
the enable tied high (``u_gate_tx_on``, ``u_gate_rx0_on``,
``u_gate_rx1_on``) drive an always-on branch of each port clock. These
branches clock the reset synchronisers, the PTP time and clk_tx settings
(``u_ptp_clock``), the ``clk_tx`` side of the time snapshot, the gate-list
executors ``u_gcl_port0`` and ``u_gcl_port1`` with port 1 of their SRAMs,
the command FIFO's read side, the hold registers and the receive capture
stages. They also clock every peer chain and pointer synchroniser of the
port-clock crossings, for which ``tsn_async_fifo`` has a write-side
synchroniser clock (``wr_sync_clk``) beside the read-side one. The executors
stay on the always-on branch because finding their place after a wake would
need the division of about 66 cycles (section 7). The capture stage
(``tsn_rx_capture``) registers each MAC receive word, because the client has
no ``tready``, and holds the frame-alignment flag of section 2.2.

Freed pointers. The freed pointer of each staging buffer comes from a gated
transmit port, whose gate stays open until the pointer has been passed
across. The port synchronises the acknowledge on its gated clock, because
the acknowledge changes only in answer to a request, while the gate is
open, or after a reset of either side, which opens the gate. The ingress
copies the pointer on ``clk_a2``, and the room that the dispatcher sees
follows it while G2 is shut, so freed words never wait for an event to open
G2.

Inferred gates on the port clocks. Synthesis still infers gates for the port
logic and for the registers on the port clocks' always-on branches. It
infers a gate only for an enable read from registers whose reset it can
time, which is why the reset synchronisers have no test-mode path (section
2.3). The receive port keeps its queue's non-empty flag as a register
(``queue_filled``), so that the gates of the crossing FIFO's storage close
on an empty queue. Behind a port gate synthesis infers no gate for the
receive FIFOs' storage, whose write enable enters the FIFO by a port, so
each of their 16 words has a ``tsn_clock_gate`` of its own
(``WORD_GATES``), opened by that word's write. Nor does it infer one for
the ``clk_tx`` settings, whose enable is the command FIFO's valid, so they
sit behind an explicit gate (``u_gate_settings``) opened by a command or
the reset. The PTP time's upper 56 bits load only on the carry out
of its low byte or on a set or step, and each executor's previous time
loads its upper 56 bits only when they differ from the PTP time. At the
reset rate both happen once in 16 cycles. The fraction of the PTP time holds
while ``RATE`` is a whole number of nanoseconds and the fraction is 0.

Idle. With every stream disabled and no traffic, all four regional gates and
the four port gates are closed. Standard-cell power in that state, with all
four clocks running and the shortest window, must be at most 15% of the
power at full load. The ``clk_core`` trunk, its tap inverters, the G1
distribution and the three port-clock spines with their tap inverters have
no gate, so they run at idle as the always-on branches do and count in this
limit. The clock network has power aims of its own (section 13). The final
layout of run r16b uses 8.80 mW at idle against 66.38 mW at full load
(13.3%, ``make idle-power``, tt, extracted wires). Earlier runs, all with
the clkbuf_16 trunk, measured 13.75 mW against 58.97 mW (23.3%) on the final
netlist of run r10, before the port gates were added, and 8.08 mW against
67.46 mW (12.0%) on the final layout of run r15f.

11 Clock distribution
=====================

``clk_core`` enters at the south-west corner. A planned trunk of
sky130_fd_sc_hd__clkinv_16 inverters runs north in the 120 um west strip to
the middle of the logic band and then east along the middle of the band,
on met4 at double width and spacing and on met3 at the default width and
spacing. Every gate, gate copy,
twin and unit gate at a tap takes the clock from the trunk net that passes
its tap. The port clocks enter on the east edge, each on a spine of
inverters of its own.

Trunk. The course is that of release 1.1. It runs 957 um north from the
pin to the middle of the band and 2,015 um east along it, 2,972 um in all,
and is cut into three segments of 991 um, each driven by one clkinv_16.
Three segments were chosen at the trunk stage from the measured delay and
slew at ss and the parity of the G1 taps (section 14.8). The routed length
of every segment must stay within 10% of its planned course, because a
detour on the segment to a gate costs about 0.3 ns. A soft placement
keep-out holds the placer off the east course (section 12.2). On run r17e
the course followed the G1 copies to 3,347 um, and the router took the
second and third segments to 1.094 and 1.127 of their 1,115 um course.

Trunk rule. The trunk nets, the distribution nets and the port-clock
spines take a non-default rule that doubles width and spacing on met4 and
keeps the default width and spacing on met3. A met3 wire of double width
found no track clear of the power vias at both kinds of met4 strap, so it
jogged between tracks at every strap, one in every 13.6 um. On runs r18b
and r18c the third segment (``clock_trunk_2_net``) routed 1,092.2 um
against its 990.7 um course, 1.102 of it, and run r18c showed that the
default spacing alone did not remove the jogs. At the default width the
three segments of run r18d route at 0.994, 1.019 and 1.006 of their
course. The met3 segments then couple to their neighbours, which no
crosstalk analysis has covered (section 14.8, design review R65).

Taps. A gate or twin that is not copied, and a unit gate at a tap, has its
tap at the median x of its own flops. Each column of a copied gate's cells
(below) has a tap at the median x of the column. A tap that would lie east
of the course's end (x = 2,067 um) is placed at the end, and the column's
distribution net or the gate's own tree carries the clock the rest of the
way. A tap takes the clock through inverters of its own, so that every
gate sees the clock after an even number of inversions from the pin and
its latch is transparent while the clock is low, as in an ordinary gated
clock. The cells at a tap are listed below.

.. table:: Tap inverters

   =============================  ==========================  ==========================
   Tap of                         Trunk or spine net after    Trunk or spine net after
                                  an odd count of inversions  an even count of inversions
   =============================  ==========================  ==========================
   gate, twin or unit gate        one clkinv_4                two clkinv_4
   column of gate copies          one clkinv_16 (driver)      clkinv_4, then clkinv_16
   copy at SRAM clock pins        one clkinv_8                clkinv_4, then clkinv_8
   port gate or twin copy         one clkinv_4                two clkinv_4
   =============================  ==========================  ==========================

A clkinv_4 presents about 0.010 pF, so the taps of the twins and unit gates
barely load the trunk. A gate that is not copied sits at its tap, beside
its tap inverters. The trunk report fails on any clock sink reached through
an odd number of inverters.

Gate copies. One gate over a whole region needed four to five tree levels
below it (5,525 flops over about 820 x 775 um in G1). Each regional gate is
therefore built as several copies of its cell, listed below, all on the
region's one enable register and on ``test_mode``, so that logically each
region keeps one gate (section 10). The trunk stage splits the region's
flops into columns of equal count by x and each column into rows by y,
then moves each flop, nearest first, to the nearest cluster centroid that
holds fewer than 500 flops, for eight rounds. With about 450 flops to a
copy the clusters keep room, so that no far flop spills into a full
cluster's neighbour. Each copy is
placed at its cluster's centroid. The SRAM clock pins of each macro row
take a copy of their own, because a flop cluster balanced against a pin
beyond the band came 0.3 to 0.6 ns later than the others.

.. table:: Gate copies

   ======  =====================  ===============  =============================
   Gate    Copies for flops       Columns (taps)   Copies for SRAM clock pins
   ======  =====================  ===============  =============================
   G1      13                     3                2 (north and south rows)
   G2      5                      2                1 (south row)
   G3      2                      1                1 (north row)
   G4      3                      2                none
   ======  =====================  ===============  =============================

Below the gates. Each gate copy drives one sky130_fd_sc_hd__clkinv_8, the
root of its subtree, which the tree builder builds with a slew aim of 0.3 ns
from the clock cells given below, and whose nets at the clock pins are
then held to 0.2 ns. Every flop receives the true clock polarity.

Gates in series. A gate below another one costs 0.34 to 0.48 ns at ss,
which the budget cannot carry as an extra level. The window timer's gate
``u_gate_timer`` therefore takes ``clk_core`` at a tap of its own, as a
sibling of the regional gates, and not below ``u_gate_a1`` (section 10).
The gates that synthesis infers on ``clk_core`` take the sdlclkp_4 cell.
Those directly below a twin (the six gates of the time snapshot under
``u_gate_a1``) are placed beside the twin at its tap, with their clock
pins on the twin's output next to its root, outside the twin's tree. The
flops of the twin's own tree then arrive a gate delay early, so delay
cells ahead of that tree's root bring the midpoint of its flops level with
the midpoint of the flops behind the series gates. The gates that synthesis
infers below ``u_gate_timer`` stay beside their flops in the timer's tree.
A gate directly below a regional gate, copy or twin is taken off that
gate's output while its tree is built and joins the output afterwards, and
so do its copies where it is split (section 14.12). Their clock pins and
wire load the gate's output without any tree level or slew aim counting
them (design review R53).

Balance. The tree builder builds the trees under the gates in series first,
then the subtrees under the gate copies, twins and unit gates. The tree
stage then legalises the trees, routes the whole design globally once and
takes each branch's midpoint on those routes. The difference from its
midpoint on placement estimates is kept as the branch's offset, and delay
cells ahead of each gate cell's clock pin (the tap padding) balance every
branch to the latest one on the estimates plus the offsets. A branch is
measured by the midpoint of its earliest and latest flop arrival, not by
its mean, because a lopsided branch can lie within 0.1 ns of the domain by
its mean and still take the domain over 0.7 ns (section 14.9). A copy that
clocks SRAMs alone is padded up to the level but does not set it, since the
insertion limit is taken at the flops. After the balance the design is
routed globally again, the balanced branch midpoints are logged for each
clock, and the scan restitch reads the flop arrivals on these routes
(section 2.4). On run r18a the offsets were +0.11 to +0.37 ns per branch,
and on run r18d +0.096 to +0.388 ns over the ``clk_core`` branches.

Trim. Detailed routing still moves the branches by some tens of ps, so the
latest branch can carry padding that no longer buys anything. The repair
stage therefore trims the tap padding on the extracted wires of the routed
layout, inside its incremental routing window and ahead of its hold
repair. While the latest ``clk_core`` flop sits behind a delay cell
straight ahead of its gate cell, that cell is swapped for the next shorter
balance cell (clkdlybuf4s50_1, clkdlybuf4s25_1, clkdlybuf4s15_1,
clkbuf_1), or taken out when it is the shortest. A step is kept only if
the latest flop comes at least 5 ps sooner, every region stays within
0.45 ns and the domain within 0.65 ns at ss, 0.05 ns inside their limits,
and, for a swap, the worst setup slack in the repair stage's timing stays
at 0 or above (or no lower than before, where it was already negative). A
cell taken out is judged by its own stage delay, and setup is not timed
again for it. The trim tries only the cell straight ahead of the latest
branch's gate, and it stops at the first step refused or at a latest
branch with no such cell (design review R69). Hold is left to the hold
repair that follows, and sign-off times every path. On run r18a five
cells took the latest flop from 3.749 to 3.609 ns in the repair stage's
own timing. On run r18d one cell was swapped (section 14.9).

The insertion of ``clk_core`` must stay within 3.5 ns from the pin, its
skew within 0.5 ns in a region and 0.7 ns across the domain (the domain's
maximum minus minimum flop arrival), and every register on a port path
within 0.5 ns of the mean arrival, at every corner in both modes. The
budget and margins are derived in sections 14.8 to 14.10.

The gate-list macros' port 0 is clocked from G1, beside them in the east,
because a G4 subtree reaching them from the west tap would be about 2.75 mm
long, about 1.7 ns against the 1.2 ns allowed below a gate (estimate from
the plan).

The trunk report gives each branch (gate copy, twin and unit gate) with its
flops, earliest and latest arrival and midpoint, each region's insertion
and skew, the domain's maximum minus minimum, the latest branch of G1 and
of the domain stage by stage, each trunk segment's planned and routed
length, every port register's distance from the mean, and the enable setup
and hold slack of each gate copy. It runs on the final layout, after the
repair stage's trim and hold repair, in both modes at ss, tt and ff, with
the wires extracted at each corner. Arrivals are taken midway between the
early and the late edge. At every corner the report also counts the
register and SRAM clock pins of all four clocks whose slew exceeds
150 ps, and its summary line gives that count with the worst clock-pin
slew. Only the count at tt compares with sign-off's limit, and the count
does not fail the report (section 14.12). The final layout of run r16b is
summarised below from the trunk report in ``func``.

.. table:: clk_core tree of run r16b

   ====================================  ===========  ===========  ===========  ===========
   Figure                                Limit        ss           tt           ff
   ====================================  ===========  ===========  ===========  ===========
   insertion at the flops (max)          3.5 ns       3.224 ns     1.769 ns     1.196 ns
   skew within a region (worst)          0.5 ns       0.347 ns     0.226 ns     0.172 ns
   domain maximum minus minimum          0.7 ns       0.373 ns     0.229 ns     0.172 ns
   port registers from the mean          0.5 ns       0.132 ns     0.058 ns     0.047 ns
   gate-enable setup slack (worst)       0 ns         7.000 ns     9.185 ns     10.076 ns
   gate-enable hold slack (worst)        0 ns         2.232 ns     1.201 ns     0.758 ns
   clock-path slew (worst)               1.0 ns       0.552 ns     0.312 ns     0.222 ns
   trunk segments, routed over planned   1.10         1.089        1.089        1.089
   ====================================  ===========  ===========  ===========  ===========

On release 1.0 (run r15f, clkbuf_16 trunk, one gate per region) the
insertion at ss was 4.982 ns. The final layout of run r18d, the release 1.2
candidate, is summarised below in the same way. The shift mode gives the
same arrivals and slews, with more enable setup slack.

.. table:: clk_core tree of run r18d

   ====================================  ===========  ===========  ===========  ===========
   Figure                                Limit        ss           tt           ff
   ====================================  ===========  ===========  ===========  ===========
   insertion at the flops (max)          3.5 ns       3.222 ns     1.793 ns     1.219 ns
   skew within a region (worst, G1)      0.5 ns       0.358 ns     0.219 ns     0.167 ns
   domain maximum minus minimum          0.7 ns       0.385 ns     0.219 ns     0.167 ns
   port registers from the mean          0.5 ns       0.207 ns     0.102 ns     0.061 ns
   gate-enable setup slack (worst)       0 ns         5.085 ns     8.313 ns     9.551 ns
   gate-enable hold slack (worst)        0 ns         1.984 ns     1.039 ns     0.651 ns
   clock-path slew (worst)               1.0 ns       0.738 ns     0.474 ns     0.361 ns
   register clock-pin slew (worst)       0.15 ns, tt  0.262 ns     0.146 ns     0.106 ns
   SRAM clock-pin slew (worst)           0.15 ns, tt  0.226 ns     0.132 ns     0.099 ns
   clock pins over 150 ps                0 at tt      4,905        0            0
   trunk segments, routed over planned   1.10         1.019        1.019        1.019
   ====================================  ===========  ===========  ===========  ===========

The latest flop at ss is ``u_window_timer.window_length[12]``, behind
``u_gate_timer``, an inferred gate of the timer and a clkbuf_8 leaf added
below that gate (below). The region skews at ss are 0.358 ns in G1,
0.175 ns in G2, 0.199 ns in G3 and 0.266 ns in G4, and the domain's mean
arrival is 3.047 ns. The count at ss is given for reference only, because
sign-off's 150 ps limit applies at tt.

Port-clock spines. Each port clock runs from its pin on a row of
sky130_fd_sc_hd__clkinv_16 inverters, its spine, and has no tree above its
gates. The spine runs from the pin across to the row at the median y of the
clock's loads and then west along that row, with about 700 um between
inverters, on the trunk's layers and non-default rule. The receive FIFOs'
storage, written on ``clk_rxN`` behind its word gates, lies beside recovery
(section 12.3), so each receive spine runs west across the band to it.

Port gate copies. Each of the seven port gates and twins (``u_gate_tx_on``,
``u_gate_tx0``, ``u_gate_tx1``, ``u_gate_rx0_on``, ``u_gate_rx0``,
``u_gate_rx1_on`` and ``u_gate_rx1``) is copied so that the loads of no
copy span more than 500 um in x or hold more than about 300 flops. The
loads are split by x into groups of equal flop count, and an inferred gate
counts with its flops, at their mean position. Every copy takes the gate's
own enable and test enable nets. A copy hangs on the spine stage that passes
the median x of its loads, through one or two clkinv_4 tap inverters chosen
by the parity of that stage (table above), so that it sees the clock after
an even number of inversions. It is placed at its tap's x, midway between
the spine and the median y of its loads.

The tree builder builds the trees under the inferred gates first and then
the subtree under each port gate copy. The branches of each port clock are
then balanced to its latest branch with delay cells ahead of the copies'
clock pins, by the midpoint of each branch's earliest and latest flop, as
the taps of ``clk_core`` are.

Port-clock insertion. The aim for each port clock is at most 3.5 ns at ss
from the pin to its latest flop (section 14.11). On release 1.1, whose port
clocks had trees from their pins, the timing model gave mean insertions of
5.589 ns for ``clk_tx``, 4.281 ns for ``clk_rx0`` and 4.874 ns for
``clk_rx1`` at ss (views of run r16c). The port budgets of the MAC clients
still count from the mean clock arrival at the registers, and every port
register must stay within 0.5 ns of that mean. On run r17e the timing model gives mean
insertions at ss of 3.415 ns for ``clk_tx``, 2.895 ns for ``clk_rx0`` and
3.504 ns for ``clk_rx1`` (1.880, 1.580 and 1.903 ns at tt, 1.259, 1.056 and
1.267 ns at ff), so ``clk_rx1`` misses the aim by 4 ps. On run r18d they
are 3.167, 2.704 and 2.971 ns at ss (1.737, 1.449 and 1.607 ns at tt,
1.154, 0.953 and 1.060 ns at ff), and every port clock meets the aim.

Clock cells. Every cell on a clock path is a clock gate, a clkbuf, a clkinv,
or a clkdlybuf delay cell that balances a branch. The x16 cells (clkbuf_16
and clkinv_16) drive wire across a region, that is on the trunk, the
spines, the distribution drivers and the upper levels of the trees, and
serve as leaves only as given below. Apart from the direct gates, the tree
builder forms leaves of up to 24 sinks, with remainders allowed, from the
cells listed below. In the regional subtrees of ``clk_core`` the builder
pairs the inverters, and the trees below the port gates and the inferred
gates take buffers only.

.. table:: Leaf cells

   ===============================  ==========  ==================================
   Tree                             Leaf        Leaf whose slew estimate exceeds
                                                0.2 ns at ss
   ===============================  ==========  ==================================
   regional subtrees of G1          clkinv_16   kept
   regional subtrees of G2 to G4    clkinv_8    raised to clkinv_16
   port gates and inferred gates    clkbuf_8    raised to clkbuf_16
   ===============================  ==========  ==================================

Slew aims. Sign-off holds every register and SRAM clock pin to 150 ps at
tt. The nets that drive clock pins are therefore held to 0.2 ns at ss on
the tree stage's estimates, and the trees' own nets to 0.3 ns
(section 14.12). Once the trees are built, every net driven by a clkbuf_8
or clkinv_8 whose estimated slew at any of its loads exceeds 0.2 ns has
its driver raised to the x16 cell of its kind. This takes in the clkinv_8
roots below the gate copies and the inner levels driven by an x8 cell as
well as the leaves (design review R54). The raise is one pass. It does not
go back to a parent whose load grows with its raised cells, and it is not
repeated after the restitch (design review R63). A raised clkbuf_16 leaf
with more wire than the average can still exceed 0.2 ns, because no
larger clock buffer exists (design review R64). The trunk report's
clock-path slew limit and its count of clock pins over 150 ps at tt cover
both cases on each layout. An aim of 0.2 ns on the trees' own
nets took the port-clock trees a level deeper and 0.3 to 0.4 ns later on
run r18a, which is why it applies to the nets at the clock pins only. G1
takes the clkinv_16 at every leaf because its branches set the domain's
insertion (design review R55). Run r18e took every leaf first to the x8
cell of its kind, G1's included, and raised only those over the aim. Its
latest flop came at 3.424 ns against 3.222 ns on run r18d, for 1.72 mW
less clock power, so G1 keeps the clkinv_16 (design review R71). G2 to G4
keep the clkinv_8, whose input
presents 0.020 pF against 0.038 pF. The inverter leaf is 0.25 to 0.3 ns
faster than a clkbuf_8, which the routed layouts of run r17 needed (run
record r17, section 4). With the 0.3 ns aim at every net, run r17e had
583 clock pins over 150 ps at tt, worst 210 ps, almost all of them behind
direct gates and 30 behind leaves.

Direct gates. An inferred gate with at most 16 loads within 150 um (the half
perimeter of their box) drives its flops itself, without a tree of its own,
because a tree would add a leaf cell and about 0.1 ns. Such a gate takes the
sdlclkp_4 cell, because an sdlclkp_1 with 16 loads exceeds the clock slew
limit at ss (section 14.12). Where its slew estimate S exceeds 0.2 ns, the
gate is split into n = (S - 0.05 ns) / 0.15 ns copies, rounded up, and at
most four, because the gate's own 0.05 ns of slew does not fall with its
load (section 14.12). Every copy takes the gate's own enable and test
enable nets and drives one contiguous part of the flops, taken in order
along the longer side of their box, in parts of equal count. A copy sits
at the centroid of its flops. The copies of a gate still fixed beside its
twin at a tap sit next to it (design review R52). Where a part still
exceeds 0.2 ns after the split, mostly beside a tap where the wire to the
flops stays, the gate no longer drives its flops directly and every part
is given a tree of its own, as the other inferred gates are (design
review R62).

Gates left without a tree. The tree builder can leave a gate driving a few
flops that lie far apart, with no tree below it. On run r18b two such gates
drove 10 and 8 flops (``u_window_timer.window_length[11..20]`` and
synchronisers of ``u_event_fifo1``), and their 18 clock pins came over
150 ps at tt. After the raise, every gate output that drives only flops or
SRAM clock pins, is not a direct gate, and exceeds 0.2 ns on its estimate
therefore takes a clkbuf_8 leaf at the mean position of its loads. Run
r18d added two such leaves, and its latest ``clk_core`` flop sits below one
of them (``gate_leaf_028141`` below ``u_window_timer.clockgate$_5``).

Repair. Once the trees are balanced, every buffer and inverter on a clock
path is kept from timing repair. On run r16b repair had resized clock
buffers into ordinary ones, and 1,440 buf_16 sat on clock paths, all but one
of them in the port-clock trees. A buf_16 presents nearly twice the input
capacitance of a clkbuf_16 (0.0136 against 0.0074 pF at tt).

The clock network of run r16b is summarised below from the census of each
clock's cells and leaves (``scripts/clock_network.tcl``) on its repaired
layout, whose clock network the final layout keeps. Sinks are flop and SRAM
clock pins, and a leaf is a net that drives sinks.

.. table:: Clock network of run r16b

   ============  =======  ==========  ================  ==================  ======================
   Clock         Sinks    Leaf nets   Sinks per leaf    Leaves on an x16    Other cells on clock
                                                        cell                paths
   ============  =======  ==========  ================  ==================  ======================
   ``clk_core``  10,228   511         20.0              393                 65
   ``clk_tx``    3,345    449         7.4               338                 1,022
   ``clk_rx0``   2,133    283         7.5               213                 508
   ``clk_rx1``   2,133    221         9.7               209                 371
   ============  =======  ==========  ================  ==================  ======================

Under the rules above the last column must be 0 for every clock. Leaves on
an x16 cell are G1's own leaves and the leaves raised for their slew. The
census of run r17e is below, built under the earlier rule of x8 leaves
only. There the word-gate trees of the receive FIFOs and some ``clk_tx``
trees ended on clkbuf_16 leaves that the tree builder chose against the
cluster buffer given.

.. table:: Clock network of run r17e

   ============  =======  ==========  ================  ==================  ======================
   Clock         Sinks    Leaf nets   Sinks per leaf    Leaves on an x16    Other cells on clock
                                                        cell                paths
   ============  =======  ==========  ================  ==================  ======================
   ``clk_core``  10,228   558         18.3              3                   0
   ``clk_tx``    3,345    337         9.9               89                  0
   ``clk_rx0``   2,133    215         9.9               162                 0
   ``clk_rx1``   2,133    234         9.1               178                 0
   ============  =======  ==========  ================  ==================  ======================

On run r18d the tree stage found 304 direct gates and split 250 of them.
Of the split gates, 36 still had a part over 0.2 ns and were given trees,
so 268 gates drive their flops directly, with a worst estimated slew of
0.200 ns. The raise took 123 x8 cells to the x16 cell. The census of run
r18d is below. Leaves on an x16 cell are G1's clkinv_16 leaves, the raised
leaves and clkbuf_16 leaves that the tree builder chose itself.

.. table:: Clock network of run r18d

   ============  =======  ==========  ================  ==================  ======================
   Clock         Sinks    Leaf nets   Sinks per leaf    Leaves on an x16    Other cells on clock
                                                        cell                paths
   ============  =======  ==========  ================  ==================  ======================
   ``clk_core``  10,228   530         19.3              260                 0
   ``clk_tx``    3,345    499         6.7               97                  0
   ``clk_rx0``   2,133    269         7.9               181                 0
   ``clk_rx1``   2,133    291         7.3               199                 0
   ============  =======  ==========  ================  ==================  ======================

Of the 1,589 leaf nets, 38 hold fewer than four loads. The direct gates
drive 555 of them, 71 on ``clk_core`` and 484 on the port clocks. Over all
four clocks the network holds 733 sdlclkp_4, 13 sdlclkp_1, 646 clkbuf_16,
389 clkinv_16, 253 clkinv_8, 160 clkbuf_8, 67 clkinv_4, 35 clkbuf_1 and
48 clkdlybuf4 delay cells.


12 Floorplan
============

12.1 Memories
-------------

The eight macros and their ports are listed below. Port 0 is read-write and
port 1 is read-only.

.. table:: SRAM macros

   ==============================  ======================  ========================  ========================  ==========================
   Instance                        Macro                   Port 0 (clock, user)      Port 1 (clock, user)      Contents
   ==============================  ======================  ========================  ========================  ==========================
   ``u_stream0``, ``u_stream1``    32x256                  G1, configuration and     G1, walker                stream words A and B
                                                           dispatcher
   ``u_stage0``, ``u_stage1``      32x512                  G2, ingress               ``clk_tx`` through the    frame words
                                                                                     port's gate, port
   ``u_gcl0``, ``u_gcl1``          32x256                  G1, admin bank writes     ``clk_tx`` always-on      gate states and intervals
                                                                                     branch, executor
   ``u_hist0``, ``u_hist1``        32x256                  G3, write-back            G3, read                  history words A and B
   ==============================  ======================  ========================  ========================  ==========================

The 32x256 macro is sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um) and
the 32x512 macro is sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um).
SRAM read data appears after the falling clock edge, so every macro output
goes to a register within half a cycle.

In the kit's orientation the read port's data (``dout1``) runs along the
middle of the top edge, with its clock (``clk1``) and low address bits near
the east end of that edge. The read-write port's data and mask (``din0``,
``dout0``, ``wmask0``) lie on the bottom edge, and ``addr0`` on the west
side. In both rows port 1 therefore faces the logic band and port 0 the
strip between the row and the die edge (section 12.2). Port 1 pins are not
all on the top edge. ``csb1`` and the middle address bits are on the east
side and the highest address bits on the bottom edge (``addr1[3:1]`` and
``addr1[7:4]`` of the 32x256 macro, ``addr1[6:2]`` and ``addr1[8:7]`` of
the 32x512 macro), so the read-address registers sit in the gap or channel
beside those pins. The
macros' Liberty limits address and mask slew to 0.04 ns, which no cell meets,
so those pins are listed as macro pins with that reason and held to the
constraints' own slew limit. In ``shift`` every chip select is held inactive.

12.2 Core and macro placement
-----------------------------

The core is 2,896.16 x 1,931.20 um and the die 2,900.76 x 1,936.64 um, an
outline fixed at RTL freeze (section 14.1) that ``make utilisation`` checks
on the final layout. The macros form two rows along the long sides with the
logic band between them. Each macro's read port faces the band. Its other
edge faces a strip of standard-cell rows about 60 um deep at the core edge,
which holds only the registers of the macro edge that faces it, the port 0
data, mask and address registers. The placement is listed below, with x
measured from the core's south-west corner and the top edges set on the
6.9 um grid of the macros' pins.

.. table:: Macro rows

   ======================  ===========  ==========================================================
   Row                     Orientation  West to east (x, um)
   ======================  ===========  ==========================================================
   south, y = 57.6         R0           ``u_stage0`` (120), ``u_stage1`` (863), ``u_gcl0`` (1,606),
                                        ``u_gcl1`` (2,146)
   north, top edge at      MX           ``u_hist0`` (120), ``u_hist1`` (660), ``u_stream0`` (1,300),
   y = 1,868                            ``u_stream1`` (1,839)
   ======================  ===========  ==========================================================

This leaves 60 um between macros, 160 um between ``u_hist1`` and
``u_stream0`` so that the schedule region reaches the stream tables' read
ports, a 120 um west strip for the trunk, 270 um east of ``u_gcl1`` and
577 um east of ``u_stream1``. The band runs from y = 474 to y = 1,470 um.
Soft blockages keep the channels between macros free of logic.

A further soft blockage, the trunk keep-out, lies along the east course
of the ``clk_core`` trunk (section 11), so that the placer keeps logic off
the rows where the tap inverters, the gates beside them and their delay
cells sit. It is given below in die coordinates, in which the core starts
at (2.30, 2.72) um.

.. table:: Trunk keep-out

   ===========  ======================  ======================================================
   Edge         Die coordinate (um)     Derivation
   ===========  ======================  ======================================================
   west         x = 52.3                trunk column, 50.0 um into the core
   east         x = 2,067.3             course's end, 52.3 + 2,972 - 957 um of the north leg
   south        y = 966.9               centre line less three rows (3 x 2.72 = 8.16 um)
   north        y = 983.2               centre line plus three rows
   ===========  ======================  ======================================================

The centre line is the middle of the band, y = 975.1 um, midway between
the south macros' top edges (476.9 um) and the north macros' bottom edges
(1,473.2 um). The north leg rises from the pin at y = 18.0 um, so it is
975.1 - 18.0 = 957 um long. The keep-out covers 2,015 x 16.32 um =
32,885 um2, 0.6% of the core. The north leg lies in the west strip and has
no keep-out. The flow's channel clearance moves every cell that is not
fixed out of every soft blockage, after placement and again at the end of
the tree stage. Inside the keep-out this leaves the trunk and tap cells and
the gates and gate copies at the taps, which are fixed, while the delay
cells placed beside the gates are moved 2 to 5 um to its edge (design
review R56).

12.3 Placement regions
----------------------

The units of the four regional clocks and the port-clock units each have a
soft placement region, so that their subtrees stay compact and their places
follow their nets. The nets between units, SRAM ports and pin groups
are counted on the synthesis netlist by
``python3 scripts/unit_nets.py build/sugarberry_tsn/synth/synth.v --top 80``.
A cell outside every unit is taken as glue, and the nets on its pins count
as one. A net that reaches several units counts once for every pair among
them, so the 64-bit PTP time appears between every pair of its readers.
The rows that place the port-clock units are listed below, for port ``N``
of 0 and 1, with equal counts for both ports.

.. table:: Nets of the port-clock units, synthesis netlist

   ============================  ============================  ======
   Unit                          Other end                     Nets
   ============================  ============================  ======
   ``u_tx_portN``                ``u_record_fifoN``            426
   ``u_tx_portN``                ``u_gcl_portN``               72
   ``u_tx_portN``                ``u_time_sync``               67
   ``u_tx_port0``                ``u_tx_port1``                67
   ``u_tx_portN``                ``u_ptp_clock``               66
   ``u_tx_portN``                gate-list executor of the     64
                                 other port
   ``u_tx_portN``                ``u_stageN`` port 1           41
   ``u_tx_portN``                port ``N`` pins               21
   ``u_gcl_portN``               ``u_ptp_clock``               169
   ``u_gcl_port0``               ``u_gcl_port1``               160
   ``u_gcl_portN``               ``u_time_sync``               64
   ``u_gcl_portN``               ``u_gclN`` port 1             32
   ``u_ptp_clock``               ``u_txcmd_fifo``              282
   ``u_ptp_clock``               ``u_time_sync``               66
   ``u_rx_portN``                ``u_rx_fifoN``                317
   ``u_rx_portN``                ``u_config``                  32
   ``u_rx_portN``                ``u_rx_captureN``             20
   ``u_rx_captureN``             port ``N`` pins               21
   ``u_rx_fifoN``                ``u_seq_recovery``            1,408
   ``u_record_fifoN``            ``u_tx_ingress``              212
   ============================  ============================  ======

The ``clk_tx`` units read the staging and gate-list macros through their
port 1 in every ``clk_tx`` cycle and share the PTP time, so they take the
south part of the band over those read ports. Each transmit port lies over
the read port of its staging buffer, each gate-list executor over that of
its gate list, and the PTP clock between the transmit ports and the
executors that compare its time. The time snapshot (``u_time_sync``) has
its ``clk_core`` registers on the A1 branch, so it sits in a narrow region
between G2 and G1 beside the A1 tap. Each receive port sits east of G3
beside the write side of its FIFO, whose storage lies with recovery
(1,408 nets against 317 to the port), and each capture stage at its port's
pins. Host and configuration (G4) take the west part of the band, the
listener (G3) and transmit staging (G2) the middle, one above the other,
and schedule, queue and the window timer (G1) the east part, all north of
the ``clk_tx`` units. The window timer takes its clock at a G1 tap, so it
joins G1; placed by its nets alone it spread over 1.1 mm and its tree took
six levels. The regions are listed below in die coordinates, in which the
core starts at (2.30, 2.72) um. The clock regions are set as shares of the
band's width and height, given in brackets, and the port-clock regions in
um. The clock regions hold in the first placement pass only, the
port-clock regions in both.

.. table:: Placement regions

   ========  ======================================  =================  ===================  ===================
   Region    Units                                   Clock              x (um)               y (um)
   ========  ======================================  =================  ===================  ===================
   g4        ``u_config``                            G4                 2 to 408             770 to 1,473
                                                                        (0 to 0.14)          (0.294 to 1.00)
   g3        ``u_seq_recovery``, ``u_rx_egress``     G3                 408 to 1,334         1,025 to 1,473
                                                                        (0.14 to 0.46)       (0.55 to 1.00)
   g2        ``u_tx_ingress``                        G2                 408 to 1,392         770 to 1,025
                                                                        (0.14 to 0.48)       (0.294 to 0.55)
   g1        ``u_walker``, ``u_launch_queue``,       G1                 1,450 to 2,493       770 to 1,473
             ``u_dispatch``, ``u_window_timer``                         (0.50 to 0.86)       (0.294 to 1.00)
   tx0       ``u_tx_port0``                          ``clk_tx``         260 to 930           477 to 770
   tx1       ``u_tx_port1``                          ``clk_tx``         930 to 1,560         477 to 770
   ptp       ``u_ptp_clock``                         ``clk_tx``         1,560 to 1,760       477 to 770
   gclp0     ``u_gcl_port0``                         ``clk_tx``         1,760 to 2,200       477 to 770
   gclp1     ``u_gcl_port1``                         ``clk_tx``         2,200 to 2,640       477 to 770
   snap      ``u_time_sync``                         ``clk_a1``,        1,380 to 1,448       780 to 1,000
                                                     ``clk_tx``
   rx0       ``u_rx_port0``                          ``clk_rx0``        1,336 to 1,448       1,255 to 1,473
   rx1       ``u_rx_port1``                          ``clk_rx1``        1,336 to 1,448       1,030 to 1,250
   cap0      ``u_rx_capture0``                       ``clk_rx0``        2,790 to 2,896       1,200 to 1,400
   cap1      ``u_rx_capture1``                       ``clk_rx1``        2,790 to 2,896       560 to 760
   ========  ======================================  =================  ===================  ===================

Each box shrinks about its centre to the area that its cells need at a
density of 0.45 with 30% added for repair, where that is smaller. The
receive FIFOs, the record and command FIFOs and the event FIFOs have no
region of their own. Their registers on a regional gate join that
region, and the rest follows the nets.

The trunk keep-out (section 12.2, y = 966.9 to 983.2 um) crosses four of
the boxes at their full size, as listed below. The snapshot box overlaps
g2 over x = 1,380 to 1,392 um (2,640 um2 of box), so the table counts
196 um2 of the keep-out in both rows, and the 2 um between the snapshot
box and g1 lie in neither. The rows therefore sum to 33,048 um2 against
the keep-out's 32,885 um2.

.. table:: Trunk keep-out inside the placement regions

   ========  ====================  =============  ==============
   Region    Overlap in x (um)     Area (um2)     Share of box
   ========  ====================  =============  ==============
   g4        52.3 to 408           5,805          2.0%
   g2        408 to 1,392          16,059         6.4%
   snap      1,380 to 1,448        1,110          7.4%
   g1        1,450 to 2,067.3      10,074         1.4%
   ========  ====================  =============  ==============

The snapshot box keeps 16.8 um of its height north of the keep-out and
186.8 um south of it. The boxes are sized without the keep-out, and a box
that shrinks about its centre loses a larger share to it. The g2 box
(y = 770 to 1,025 um, centre 897.5 um) keeps the whole keep-out down to a
linear factor of 85.7 / 127.5 = 0.672, where the keep-out takes
16.32 / (0.672 x 255) = 9.5% of it. Its cells then sit at a density of up
to 0.45 / (1 - 0.095) = 0.50 before repair, against 0.48 at full size
(design review R57 and R70).

12.4 Pins
---------

West pins lie within the band's height. East pins are grouped by port, with
port 0 to the north, port 1 to the south and ``clk_tx`` between them. The
pin sides and budgets are given in the Sugarberry-TSN integration notes,
section 2.

13 Power
========

The grid has met1 followpins, met4 straps running north-south and met5 straps
running east-west. met5 crosses every macro and joins its met4 rings. Signals
use met1 to met4 only. Static IR drop must be at most 3% per rail at the
typical corner, with each SRAM taken at 3 mW. The grid is fed at the ends of
the met5 straps on the west and east edges.

IR drop has been analysed on the routed layout. The sign-off of run r16b
read 0.27% on ``VPWR`` and 0.26% on ``VGND`` (4.85 and 4.71 mV, worst at
``u_stream0.u_macro``) at 97.9 mW, with the grid fed at the 142 strap ends
of each rail. The sign-off of run r17e read 0.26% at 91.8 mW.

Clock power. On run r16b the clock network drew 29.08 of the 66.38 mW of
standard-cell power at full load and 6.91 of 8.80 mW at idle (``make
idle-power``, tt, wires extracted from the routed layout, the clock group of
the power report). Release 1.2 sizes the trees for power (section 11), with
the aims below.

.. table:: Clock network power at tt

   ==============  ====================  ======================  ==================  ==================  ==================
   State           Run r16b, clock       Run r16b, standard      Aim, clock          Run r17e, clock     Run r18d, clock
                   network               cells in all            network             network             network
   ==============  ====================  ======================  ==================  ==================  ==================
   full load       29.08 mW              66.38 mW                at most 21.8 mW     22.21 mW            24.546 mW
   idle            6.91 mW               8.80 mW                 at most 7.5 mW      4.79 mW             4.967 mW
   ==============  ====================  ======================  ==================  ==================  ==================

Note that the idle limit of section 10 is taken against the new full load.
If the rest of the standard-cell power stays as on run r16b (37.30 mW at
full load, 1.89 mW at idle), a clock network at 21.8 mW puts full load at
59.10 mW, and 15% of that allows 8.87 mW at idle, of which 6.98 mW for the
clock network. The idle limit then binds before the idle aim.

The slew rules of section 11 add clock power at full load, in the copies
of split gates and in the x16 cells that replace raised x8 cells. Most of
these cells sit behind the regional and port gates, so idle power changes
less. On run r18d the standard cells draw 61.691 mW at full load and
6.873 mW (11.1%) at idle, of which the clock network takes 24.546 and
4.967 mW. The full-load aim is missed by 2.75 mW. Against run r17e the
network gained the 251 split copies (sdlclkp_4) and x16 cells in place of
x8 ones (389 clkinv_16 against 138, 253 clkinv_8 against 546), where the
rise is taken to lie. The power report gives the clock network as one
group, so the split by cell is not measured. Run r18e, with x8 leaves
raised only where needed, drew 22.828 mW, the lowest seen under the slew
rules, at 0.202 ns more insertion (section 11).

14 Derivations
==============

14.1 Core outline
-----------------

The core is sized for 45% utilisation of cells and macros at an aspect ratio
of 1.5:1. The outline was fixed at RTL freeze from the netlist of the frozen
RTL (run r11) and is a flow setting since then, so later netlists keep it.
The areas of that netlist are below.

.. table:: Area of the core at RTL freeze

   ==========================================  ===============
   Item                                        Area
   ==========================================  ===============
   6 x 479.78 x 397.5 um (32x256 macros)       1,144,275 um2
   2 x 683.1 x 416.54 um (32x512 macros)       569,077 um2
   standard cells (netlist of run r11)         802,927 um2
   total                                       2,516,279 um2
   core at 45% utilisation                     5.592 mm2
   ==========================================  ===============

At 1.5:1 the width is the square root of 1.5 x 5.592 mm2, 2.896 mm, and the
height is 1.931 mm. Rounded to whole sites (0.46 um) and rows (2.72 um), the
core is 6,296 sites by 710 rows, 2,896.16 x 1,931.20 um (5.593 mm2). The die
adds 2.30 um on the west and east sides and 2.72 um on the south and north,
so it is 2,900.76 x 1,936.64 um. The netlist of release 1.1 (68,171 cells,
2,478,771 um2 with the SRAMs) uses 44.3% of the core. The plan estimated
450,000 um2 of cells and a core of 2,690 x 1,795 um. The cells take 1.8
times that, because the units outside the queue alone come to 48,034 cells
(section 1.4).

The south row needs 120 + 2 x 683.1 + 2 x 479.78 + 3 x 60 = 2,625.8 um,
which leaves 270 um east of ``u_gcl1``. The south macros' top edges sit at
y = 474.2 um and the north macros' bottom edges at y = 1,470.5 um, which
leaves a band of 996 um between the rows.

14.2 Queue depth
----------------

An entry is inserted no earlier than the start of its window's sweep,
``T - LEAD_TIME - 3,200 ns``, and removed at ``launch - LEAD_TIME``, where
the launch lies before ``T + L``. It therefore stays at most ``L + 3,200`` ns.
When the sweep of one window starts, the entries of the previous window that
remain are those with launches in its last 3,200 ns. The queue must thus hold
every launch in any span of ``L + 3.2`` us, which is 7.2 us at the shortest
window.

At line rate a port sends a 60-byte frame (with preamble, FCS and gap, 84
bytes) every 672 ns, so in 7.2 us the two ports can carry at most 22 such
frames. The 48 entries hold more than twice that, so at the shortest window
the queue fills only for launches that the ports could not send anyway. With
long windows every launch of a cycle can fall into one window, and software
must choose ``WINDOW_SHIFT`` so that no window plus 3.2 us holds more than 48
launches.

14.3 Lead time
--------------

The lead time runs from the dispatch point to the launch of a 1,522-byte
frame on each port at the same launch time, the case that stages the most
data in one lead time. Such a frame is 191 host beats, so the two take 382
beats, and at one beat in two core cycles 382 x 24 ns = 9,168 ns. The other
terms are the snapshot's age and the block's own delays, listed below in
their order along the path.

.. table:: Lead-time budget

   ==================================================  ==========  ====================================
   Term                                                Time (ns)   Derivation
   ==================================================  ==========  ====================================
   snapshot behind the PTP time at the dispatch point  150         bound on its age (section 1.3)
   registered due flag and removal                     36          3 core cycles (section 5)
   descriptor read and first request handshakes        60          5 core cycles, one of them to
                                                                   open G2
   DMA latency                                         --          request to first beat
   data of both frames                                 9,168       382 beats at 24 ns
   record posted and taken on ``clk_tx``               88          2 core cycles, then 4 ``clk_tx``
                                                                   cycles through the synchroniser
   staged ahead of the launch time                     64          4 ``clk_tx`` cycles
                                                                   (Sugarberry-TSN interface
                                                                   description, section 2.2)
   total without the DMA latency                       9,566
   ==================================================  ==========  ====================================

The later requests of both frames add nothing, because the dispatcher issues
one every three or four core cycles while a segment's data takes 768 ns.
``LEAD_TIME`` must therefore be at least the DMA latency plus about 9.6 us,
and at the reset value of 20,000 ns the DMA latency may be up to about
10.4 us.

A buffer has room at the dispatch point once the frames staged before have
left it. The words of the oldest staged frame return as they are read, and
words are freed in bulk when that frame is dropped or flushed, or leaves
after younger frames sent ahead of it past a closed gate. The freed pointer
then crosses by handshake (section 6). The port's acknowledge of an exchange
in flight arrives within 3 ``clk_core`` and 3 ``clk_tx`` cycles of its
request, since each side takes two flops and an edge, so the port sends the
new pointer at most 5 ``clk_tx`` cycles after the free and the ingress
copies it within 3 ``clk_core`` cycles after that. Every word freed,
however many, therefore reaches the dispatcher within 116 ns of the free,
and within 160 ns where each first synchroniser flop takes its change one
edge late. A probe of the two pointers, which is not kept in the
repository, measured at most 104 ns over 19,148 frees of the bench's
``queue`` run and at most 140 ns over 175,475 frees of the crossing
simulation's ``freed_pointer`` run, whose clocks slide past each other and
whose synchronisers take changing bits late. The budget allows 246 ns from the dispatch point to the first
request, so a free at or before the dispatch point keeps the request within
it. The later requests follow the room as the frames leave, well ahead of
the 768 ns that each segment's data takes.

14.4 Launch window
------------------

A sweep reads 256 entries at one per core cycle and, with its pipeline, takes
about 261 cycles (3,132 ns) when no insertion is refused. The sweep starts
3,200 ns before the dispatch point, which leaves 68 ns for the snapshot's age
and the last insertion. The window ``L = CYCLE_TIME >> WINDOW_SHIFT`` must be
at least 4,000 ns, so that one sweep ends before the next one is due, with
868 ns (72 cycles) left for queue-full waits. At that window a sweep keeps G1
open 78% of the time, which is why the window timer stays idle while no
stream is enabled.

14.5 FIFO depths
----------------

The depths of the crossings are derived below.

.. table:: Crossing FIFO depths

   ==================  =======  =============================================================
   FIFO                Depth    Derivation
   ==================  =======  =============================================================
   receive             16       A port at line rate writes a beat every 64 ns. The first beat
                                waits in the port until byte 21, and the decision follows
                                three core cycles after it reaches the head, so about one
                                beat waits for recovery. A frame in progress is cut with 1
                                entry free, which leaves about 14 beats (0.9 us) for the host
                                stream's turns and stalls. A new frame needs 8 free entries,
                                so the port recovers only once the FIFO has half drained.
   records             4        The port holds four staged records and takes one only into a
                                free slot. The ingress keeps a record in its metadata entry
                                until the FIFO takes it, and refuses a third frame per port,
                                so a full FIFO stops the dispatcher and never loses a record.
                                At most ten frames per port lie between request and release.
   commands            4        Commands go one at a time, and the PTP clock takes one in
                                every ``clk_tx`` cycle. Four entries cover the Gray pointer
                                round trip, which is at most 84 ns like the snapshot's.
   events              4        One event per record, and a port frees a record only while
                                its event register is free, so the FIFO never overflows.
   ==================  =======  =============================================================

Each entry carries one whole transfer, so the writer pushes once per
transfer. The widths follow the types of ``tsn_pkg`` as below, and the
measured flops of each FIFO are given in section 1.4.

.. table:: Crossing FIFO widths

   ==========  =====  =============================================================
   FIFO        Width  Fields (bits)
   ==========  =====  =============================================================
   receive     100    data 64, keep 8, start, end, error, R-tag flag, stream 8,
                      sequence number 16
   records     106    epoch 2, launch time 64, sequence number 16, class 3,
                      R-tag flag, length 11, start word 9
   commands    70     code 4, epoch 2, data 64
   events      2      sent, dropped or flushed
   ==========  =====  =============================================================

14.6 Staging buffer
-------------------

A buffer holds 512 words (2,048 bytes). A 1,522-byte frame takes 381 words
but reserves six segments of 64 words (384) while it is fetched. Once it is
staged, 131 words are free, and the room shown is exactly that, because the
freed pointer crosses whole (section 6). That is room for two segments of
the next frame, so a port fetches its next frame's first two segments while
a maximum frame waits for launch, and the rest as the frame is sent. A frame is staged without its
R-tag, so the R-tag needs no room.

14.7 Host rate
--------------

The host streams carry one 64-bit beat in any two core cycles, 64 bits per
24 ns = 2,667 Mb/s. Both ports at line rate need 2,000 Mb/s of frame data,
which is 75% of that. The remaining quarter carries the partial last beats,
the configuration packets and their responses. The two cycles per beat match
the staging write port, which takes one 32-bit word per cycle. The testbench
must measure at least 2,600 Mb/s on each host stream in its ``workload``
run. It measured 2,669.2 Mb/s on ``s_axis_tx`` and 2,666.7 Mb/s on
``m_axis_rx``. The transmit figure is taken over the cycles with ``tvalid``
high, so it can exceed the ceiling by one beat's share.

14.8 Clock trunk
----------------

Every region's branch gets the same insertion budget at ss, listed below
from the pin to the flops. The middle column gives the latest G1 copy of
run r16b (routed, ss), the last the late arrivals of run r11 at a queue
flop of G1 on its clkbuf_16 trunk, which had one gate per region and no
distribution stage.

.. table:: clk_core insertion budget at ss

   ==================================  ========  ==================  ==========================
   Stage                               Budget    Run r16b, G1 copy   Run r11, clkbuf_16 trunk
   ==================================  ========  ==================  ==========================
   trunk to the tap                    0.85 ns   1.43 ns             1.80 ns
   distribution to the gate copies     0.5 ns    0.37 ns             --
   regional gate                       0.45 ns   0.42 ns             0.57 ns
   below the gate                      1.2 ns    0.95 ns             2.53 ns
   total of the stages                 3.0 ns    3.16 ns             4.90 ns
   routed wires                        0.5 ns    included            included
   limit                               3.5 ns    3.5 ns              3.5 ns
   ==================================  ========  ==================  ==========================

The stage delays were first estimated from the kit's Liberty at ss with an
input slew of 0.22 ns, as below.

.. table:: Clock cells at ss, 0.22 ns input slew

   =================  ===================  ================  =================
   Cell               Delay before load    Delay per pF      Input
   =================  ===================  ================  =================
   clkbuf_16          0.26 ns              about 1.0 ns      0.0075 pF
   clkinv_16          0.10 ns              about 0.67 ns     0.038 pF
   sdlclkp_4          0.31 ns              about 3.3 ns      0.004 pF (clock)
   =================  ===================  ================  =================

Trunk. The course to the G1 tap runs 957 um north on met4 and 2,015 um east
on met3, about 0.14 and 0.43 pF of wire at 1.48e-4 and 2.15e-4 pF/um, the
platform's estimates for each layer at the default rule. With
clkbuf_16 stages three segments reach the G1 gate in about 1.56 ns (1.569 ns
at the trunk stage of release 1.0). Two clkinv_16 segments were estimated at
0.85 ns with 0.39 ns of slew at the tap and measured 0.98 ns with 0.40 ns at
the trunk stage. The count of segments is set by the parity of the G1 taps
as well as by their delay. With two segments the G1 taps lie after an even
count of inversions and each column driver needs a clkinv_4 ahead of it, so
the copies' clocks came at 1.50 ns. With three, the driver alone serves and
they came at 1.43 ns; with four, at 1.90 ns. On the final layout of release
1.1 (run r16b) the course is 2,972 um, and the three segments reach the G1
taps in 1.43 ns routed, 0.58 ns over the trunk share, which the later stages
make up but for 0.16 ns. The run record gives the estimate against each
measurement.

Segments. Each segment covers 2,972 / 3 = 990.7 um of the course. The
first runs the 957 um north leg and 34 um east, and the second and third
inverters sit at x = 86.0 and 1,076.6 um. The 10% limit allows each
segment 1,090 um of routed wire. An east segment carries an estimated
990.7 x 2.15e-4 = 0.213 pF of wire, against 0.240 pF for the 1,115 um
segments of run r17e.

Coupling. Since run r18d the east segments run on met3 at the default
spacing (section 11). The ss extraction of run r18d gives the three
segments 0.139, 0.174 and 0.180 pF of wire. The north leg, on met4 at
double spacing, has no coupling capacitance, while 0.045 and 0.053 pF of
the two east segments couples to other nets. Timing takes that coupling
as grounded, and no crosstalk analysis was run. A neighbour switching
against the trunk would count its coupling up to twice, which at the
clkinv_16's 0.67 ns per pF moves an east segment by up to about 0.035 ns
either way. The third segment and the G1 distribution nets, which G4 does
not share, would turn that into skew between G1 and G4 (design review
R65).

East of the end. On run r17e the course ended at the easternmost G1
column tap, x = 52.3 + 3,347 - 957 = 2,442 um. On release 1.1's course
that column's driver sits at the end, x = 2,067 um, and its distribution
net carries the clock about 375 um farther east on the trunk's rule,
about 0.081 pF, which adds about 0.05 ns at the clkinv_16 driver
(0.67 ns per pF). Each of the three segments is 125 um shorter than on
run r17e and drives about 0.027 pF less, about 0.02 ns a stage, so the
east column's copies see the clock about as early as on run r17e and the
other taps sooner. The distribution share of 0.5 ns (0.37 ns on run r16b)
covers the longer net.

Routed wires. On run r12b the routed wire from the second trunk buffer to
the G1 gate added 0.33 ns and 0.78 ns of slew, against 0.04 ns estimated.
This is why the routed length of every trunk segment is held within 10% of
its course (section 11). On run r16b the segments route at 1.031, 1.089
and 1.002 of their course. On run r17e, on its 3,347 um course, they
routed at 1.002, 1.094 and 1.127. With the keep-out of section 12.2 they
routed at 0.995, 1.011 and 1.102 on run r18b, where the third segment
jogged at every met4 strap (section 11), and at 0.994, 1.019 and 1.006 on
run r18d.

Distribution and gate. A column driver (clkinv_16) at its tap drives the
clock pins of its column's copies, four or five in G1 (4, 4 and 5), 0.37 ns
on the latest G1 branch of run r16b.
An sdlclkp_4 driving one clkinv_8 was estimated at 0.44 ns and measured
0.41 to 0.42 ns, with 0.20 to 0.24 ns of input slew. Driving a clkinv_16
with 30 um of wire it takes about 0.52 ns, which is why each copy drives a
single clkinv_8. A root that the slew rule raises to clkinv_16
(section 11) costs that difference (design review R54).

Below the gate. One gate over the whole G1 region needed five levels of
clkbuf_8 and clkbuf_16 at 0.3 to 0.5 ns each on run r10 and four on run
r12c. A cluster of at most 500 flops needs at least 21 leaves of 24
sinks, so below its clkinv_8 root the tree builder needs three levels. On
run r16b the latest G1 copy takes 0.95 ns below the gate. Clusters of at
most 256 flops would save a level but need 22 G1 copies, whose
distribution came 0.15 to 0.2 ns later, so they gained nothing.

Window timer. Below ``u_gate_a1``, ``u_gate_timer`` (about 0.44 ns) with
its tree and the gates that synthesis infers for its smaller groups made
the latest branch of release 1.0 (4.814 ns mean at the tree stage). As a
sibling of the twins at a tap of its own, its latest flop arrives at
3.198 ns on run r16b, with one inferred gate still in series below it.

Duty cycle. The rise and fall delays of a clock stage differ, and stages of
unequal size and load do not cancel in pairs. From the pin to a flop the
high and low phases are estimated to change by up to about 0.3 ns at ss
and 0.15 ns at ff, against 6.0 ns each. The flops' minimum pulse widths
are far below what is left. An SRAM's read data appears after the falling
edge, so a shorter low phase comes straight off its half-cycle path, which
static timing takes from the propagated falling edge. Sign-off's slack
check covers pulse width at every corner in both modes. The constraints
take a 50% duty cycle at the pin until the SoC clock controller states its
tolerance.

14.9 Skew allotment
-------------------

The domain's maximum minus minimum flop arrival, limited to 0.7 ns, is the
binding skew figure, and the 0.5 ns within a region is a share of it. The
tap padding brings every branch's midpoint to within half a padding step
of the latest branch's midpoint, early or late. The padding is a sum of
balance cells (table below), which gives 0, 0.21, 0.38, 0.42 and 0.51 ns
and finer steps above that. The widest gap, 0.21 ns, lies between no
cell and one clkbuf_1, so a branch that needs 0.105 ns ends 0.105 ns early
or late, and two midpoints differ by at most 0.21 ns.

A branch whose flops spread over at most 0.5 ns has every flop within
0.25 ns of its midpoint. The domain's earliest flop is then no more than
0.25 ns before the lowest midpoint and its latest no more than 0.25 ns
after the highest. The domain therefore spans at most 0.25 + 0.21 + 0.25 =
0.71 ns in the worst case, 0.01 ns over the limit, or 0.6 ns when the
midpoints lie within 0.1 ns. The bound is kept as it is, because the worst
case needs a branch at each extreme spread over the full 0.5 ns, and the
trunk report checks the domain directly (design review R68). On run r18d
the domain spans 0.385 ns at ss. Each gate copy is
a branch of its own with its own padding, so copies of one region are
balanced against each other as branches of different regions are. On run
r16b the widest branch is ``u_gate_a1`` (0.307 ns at ss), whose flops
straight below the twin are delayed to meet those behind its gates in
series (section 11).

Balance on global routes. The bound holds on the wires that the balance
measures. On the layouts of run r17 the branches were balanced on placement
estimates, and the routed tree came out 0.35 to 0.5 ns later, unevenly
between branches. On run r18a the midpoints on global routes lay +0.11 to
+0.37 ns from their estimates, a spread of 0.26 ns, which is more than the
0.21 ns allotted to the midpoints. Balanced on estimates alone, such a
layout could span 0.25 + 0.21 + 0.26 + 0.25 = 0.97 ns once routed. Each branch
therefore keeps its offset from the global route through the balance, so
that the bound applies on global routes, and only the difference between
global and detailed routes remains. After the balance the tree stage logs
the branch midpoints on a second global route. On run r18d the
``clk_core`` midpoints lie from 3.251 to 3.521 ns, 0.27 ns apart, more
than the 0.21 ns that the padding alone would leave. Taken region by
region, the routed midpoints came 0.332 to 0.362 ns sooner than those on
the global route, so the routing moved the regions evenly and the balance
held on the final layout.

Trim. The trim on the routed layout (section 11) lowers the latest branch
only while every region stays within 0.5 - 0.05 = 0.45 ns and the domain
within 0.7 - 0.05 = 0.65 ns at ss. The 0.05 ns is kept for the routing
of the trimmed cells' nets and for the later repair rounds. The steps
between the balance cells are coarse, as the table below gives for a gate
clock pin and a short wire (0.006 pF) at ss with 0.1 ns of input slew.

.. table:: Balance cells at ss

   =================  ==========  ============  ==============================
   Cell               Delay       Output slew   Trim step to the next cell
   =================  ==========  ============  ==============================
   clkdlybuf4s50_1    0.84 ns     0.13 ns       0.33 ns
   clkdlybuf4s25_1    0.51 ns     0.12 ns       0.13 ns
   clkdlybuf4s15_1    0.38 ns     0.11 ns       0.17 ns
   clkbuf_1           0.21 ns     0.13 ns       0.21 ns (taken out)
   =================  ==========  ============  ==============================

A step therefore moves a whole branch 0.13 to 0.33 ns sooner. Where the
branch's earliest flop would then fall more than 0.45 ns before its
region's latest, or the domain would span more than 0.65 ns, the step is
refused and the trim ends. A swap is also refused where it takes the worst
setup slack below 0, because every path captured in the trimmed branch
loses up to the step. The paths launched there, scan links included, lose
as much of their hold slack, which the hold repair after the trim
restores. An SRAM-only copy padded to the old level is not trimmed with
its region's flop copies, and the restitch does not run again after the
trim, so a scan link that now rises by the shift hold margin gets hold
buffers and no lock-up latch (design review R60). A cell taken out is
judged by its own stage delay. The cell ahead of it then drives the
gate's clock pin (0.004 pF) in place of a delay cell's input (0.002 pF),
which costs that cell about 0.02 ns at ss, within the 0.05 ns kept. The
trim reads ss only. From ss to ff the balance cells scale by 0.35 to 0.40
and the whole insertion by about 0.37 (1.196 against 3.224 ns on run
r16b), so a step changes the ff spans in about the same proportion, and
the limits bind first at ss. On run r18a the trim took the latest flop
from 3.749 to 3.609 ns, still 0.109 ns over the 3.5 ns limit, but the
trunk report on its final layout gave 3.481 ns. The trim reads the repair
stage's own timing, before hold repair and the routing of the changed
nets, which came 0.128 ns later than the final layout on run r18a and
0.161 ns later on run r18d. On run r18d,
in the repair stage's own timing, it swapped one cell (``clock_delay_79``
ahead of ``u_gate_a2``, clkdlybuf4s15_1 to clkbuf_1), which took the
latest flop from 3.399 to 3.383 ns. The latest branch was then the window
timer's, which has no delay cell, and the trim ended. The final layout's
trunk report gives 3.222 ns at ss.

Common path pessimism removal credits a clock path only up to the point
where two branches part. G4's taps leave the trunk after its second
inverter, about 0.8 ns from the pin at ss, so a path between G4 and G1 has
about 2.3 ns of unshared clock path on each side. The 5% derate of the
constraints costs it about 0.23 ns of setup at ss, and at ff, with about
0.85 ns each side, about 0.09 ns of hold.
This cost falls on the paths, not on the 0.7 ns, whose arrivals are taken
midway between the early and the late edge.

The mean gives no such bound. Take two regions with the same mean, each
spread over 0.5 ns. In the first most flops arrive late and the mean lies
0.4 ns after its earliest flop. In the second most arrive early and the
mean lies 0.1 ns after its earliest flop, 0.4 ns before its latest. The
first region's earliest flop is 0.4 ns before the common mean and the
second's latest 0.4 ns after it, so the domain spans 0.8 ns although the
means agree.

14.10 Gate enable timing
------------------------

Each enable register sits on its region's always-on branch, which is
balanced with the region's flops. It therefore sees the clock about
0.45 + 1.2 = 1.65 ns after the gate or gate copy sees it. The enable must
reach the gate's latch before the next rising edge at the gate, so it has
12.0 ns less 1.65 ns and the 0.36 ns of uncertainty, which leaves 9.99 ns
for the register's clock-to-output delay, the enable net and the latch's
setup.

The one enable register of each region drives every copy of its gate, and
its net fans out over the region. Its setup at ss and its hold at ff are
therefore checked at every copy, and the enable-slack section of the trunk
report lists each copy. On run r16b the worst setup slack is 7.000 ns at
ss and the worst hold slack 0.758 ns at ff. Hold is helped by the same
offset, because the register's edge comes after the edge at which the
copies' latches close, so the register must stay on the always-on branch
below its twin and never be clocked from the tap or the distribution.

14.11 Port-clock spines
-----------------------

``clk_tx`` has the longest spine. Its pin lies on the east edge between the
two ports (y = 897 um on run r16b), and its loads lie in the south part of
the band (y = 477 to 770 um). The spine therefore rises about 280 um to the
row at their median y and runs west to the tap of the westernmost copy of
``u_gate_tx0``, whose loads run from x = 260 to 930 um, at about x = 430 um.
That course is about 2,730 um, four stages of about 680 um.

Each stage drives about 0.146 pF of met3 at the default width and spacing
that the spines share with the trunk (2.15e-4 pF/um, section 14.8), the
next clkinv_16 (0.038 pF) and about three
clkinv_4 taps (0.031 pF), 0.215 pF in all. The first stage's 280 um of met4
cost less (1.48e-4 pF/um), and the last drives no inverter. A copy holds at
most about 300 flops within 500 um, which 13 clkbuf_8 leaves of 24 sinks
serve below one clkbuf_16 root. The budget below is set against estimates
from the kit's Liberty at ss, with estimated wire capacitance, no wire
resistance and a slew of 0.15 ns at the pin.

.. table:: clk_tx insertion budget at ss

   ===============================================  ==================  ========
   Stage                                            Estimate            Budget
   ===============================================  ==================  ========
   spine to the farthest tap, four clkinv_16        1.12 ns (0.25,      1.15 ns
                                                    0.29, 0.30, 0.27)
   tap inverters, two clkinv_4, the second          0.26 ns             0.3 ns
   driving the copy's clock pin and 100 um
   port gate copy, sdlclkp_4 into its root          0.34 ns             0.4 ns
   tree below the copy, a clkbuf_16 root to 13      0.49 ns             0.5 ns
   leaves and inferred gates over about 960 um
   inferred gate with a tree of its own, into       0.93 ns (0.52 +     0.95 ns
   three clkbuf_8 leaves, then a leaf of 20 sinks   0.42)
   total of the stages                              3.14 ns             3.3 ns
   routed wires                                     --                  0.2 ns
   limit                                            --                  3.5 ns
   ===============================================  ==================  ========

An ordinary leaf of 24 sinks below the root takes 0.53 ns and a direct gate
0.63 ns (section 14.12). Under the slew rules of section 11 such a leaf is
raised to the clkbuf_16 and such a gate is split in two, which brings them
about 0.05 and 0.1 ns sooner. The latest branch is therefore one through an
inferred gate that keeps a tree of its own, such as the PTP clock's, whose
268 flops sit behind four gates. That branch leaves 0.36 ns of the 3.5 ns
for routed wires, about what a single routed trunk segment of run r12b added
(0.33 ns, section 14.8), so the spine nets take the trunk's non-default
rule. The receive spines are shorter, about 2,100 um from the pin to the
FIFO storage beside recovery, and their deepest loads are the FIFOs' word
gates of 100 flops each, so the same budget holds for them. The timing
model gives a mean ``clk_tx`` insertion at ss of 3.415 ns on run r17e and
3.167 ns on run r18d. Its latest branch was not listed stage by stage on
the routed layout.

14.12 Clock leaves
------------------

The scan flops present 1.66 fF (sdfxtp_1), 1.70 fF (sedfxtp_1) and 2.34 fF
(sdfrtp_1) at their clock pins at ss, 1.83 fF on average over the 17,823
flops of release 1.1. On the routed layout of run r16b the 354 leaf nets
with 16 to 32 flop sinks carry 1.95 fF of wire per sink on average at ss
extraction, and 0.092 pF at most. Taking every sink as an sdfrtp_1, a sink
costs 2.34 + 1.95 = 4.29 fF, and a leaf of 24 sinks carries 24 x 4.29 fF =
0.103 pF.

Clock-pin slew at tt. Sign-off holds every register and SRAM clock pin to
150 ps at tt, while the tree stage works at ss on estimated wires. The
kit's Liberty gives each clock cell's output transition at both corners
for the same load. The table below gives the load at which each cell
reaches 0.2 ns at ss with 0.15 ns at its input, and its transition at tt
for that load with 0.10 ns at its input.

.. table:: Clock cells at 0.2 ns of output slew at ss

   ===========  ================  ================  ==============  ===========
   Cell         Load at 0.2 ns    Sinks of          Slew at tt      tt over ss
                at ss             4.29 fF
   ===========  ================  ================  ==============  ===========
   clkinv_8     0.104 pF          24                0.121 ns        0.60
   clkinv_16    0.178 pF          41                0.124 ns        0.62
   clkbuf_8     0.067 pF          15                0.127 ns        0.64
   clkbuf_16    0.114 pF          26                0.131 ns        0.66
   sdlclkp_4    0.035 pF          8                 0.120 ns        0.60
   ===========  ================  ================  ==============  ===========

Over loads of 0.03 to 0.13 pF the ratio lies between 0.59 and 0.69, the
higher values at small loads, where the slew is far below the limit. A net
held to 0.2 ns at ss therefore leaves its driver at no more than
0.2 x 0.66 = 0.132 ns at tt. The remaining 18 ps, 12% of the 150 ps, is
left for the routed wire's own degradation and for routed wire beyond
the estimate. Wire resistance changes little between the corners, so that
share is not scaled by the ratio. The nets that drive clock pins are
therefore held to 0.2 ns at ss and the trees' own nets to 0.3 ns
(section 11). With 0.3 ns at the input, as that aim allows, the inverters
reach 0.2 ns at about 9% less load (22 and 37 sinks), while the buffers
and the gate barely change.

Leaves. A leaf of 24 sinks meets the aim on a clkinv_8 (0.199 ns), a
clkinv_16 (0.13 ns) or a clkbuf_16 (0.19 ns), but not on a clkbuf_8, which holds
15. The clkbuf_8 stays the cluster cell of the buffer trees because its
input presents 3.9 fF against 7.5 fF for the clkbuf_16, which every edge
charges. A leaf of 15 sinks or fewer keeps it, and a fuller one is raised
to the clkbuf_16. A clkinv_8 leaf of 24 sinks lies at the aim, so one with
more wire than the average, or with a slower input, is raised to the
clkinv_16. The delay of the clkbuf_8 across the range of leaf sizes is
given below.

.. table:: Leaf driver at ss, 0.2 ns input slew

   ================================  ========  ==============  =============  ==============
   Leaf                              Load      clkbuf_8        clkbuf_8       clkbuf_16
                                               delay           slew           slew
   ================================  ========  ==============  =============  ==============
   16 sinks                          0.069 pF  0.39 ns         0.20 ns        0.14 ns
   24 sinks                          0.103 pF  0.46 ns         0.29 ns        0.19 ns
   32 sinks                          0.137 pF  0.52 ns         0.37 ns        0.23 ns
   24 sinks, largest wire of r16b    0.148 pF  0.54 ns         0.40 ns        0.25 ns
   ================================  ========  ==============  =============  ==============

A leaf as full as the largest one of run r16b stays over the aim when it
is raised. The clkbuf_16 gives it 0.25 ns at ss and about 0.164 ns at tt
with 0.10 ns at its input, over the 150 ps, and no larger clock buffer
exists. Such a leaf is not split. The trunk report's count of clock pins
over 150 ps at tt finds it on the layout (design review R64).

The regional subtrees of G2 to G4 end on clkinv_8 leaves, which pass the
edge 0.25 to 0.3 ns sooner than a clkbuf_8. With clkbuf_8 leaves the
routed layouts of run r17 missed the 3.5 ns by up to 0.49 ns.

G1's leaves. A clkinv_16 passes the edge of a 24-sink leaf in 0.18 ns
against 0.23 ns for a clkinv_8 (0.15 ns input), but its input presents
0.038 pF against 0.020 pF to the level above. For the same shape of tree
the two levels together are slower with it. A clkinv_16 driving four
24-sink leaves and 0.05 pF of wire, with 0.3 ns at its input, reaches the
flops in 0.50 ns through clkinv_8 leaves and 0.53 ns through clkinv_16
leaves, and with eight leaves in 0.60 against 0.70 ns. The stronger leaf
gains only where the tree builder gives the level above fewer leaves each
(design review R55). On run r18d the 252 clkinv_16 leaves of ``clk_core``
present about 252 x 0.018 = 4.5 pF more than clkinv_8 leaves would. Run
r18e measured the choice on a layout. With G1's leaves on the clkinv_8,
raised where over the aim, its latest flop came at 3.424 ns against
3.222 ns on run r18d, and its clock network drew 22.828 against
24.546 mW at full load. The latest flop is the binding figure, so G1 keeps
the clkinv_16 (design review R71).

Direct gates. An inferred gate with 16 loads and their wire (0.069 pF), at
the 0.38 ns input slew of a root's output, takes 0.63 ns with 0.34 ns of
slew as sdlclkp_4. Through a clkbuf_8 leaf of its own, whose 16 sinks take
0.39 ns (table above), it would take 0.39 + 0.34 = 0.73 ns and one more
cell, so the tree costs about 0.1 ns. The same 16 loads on an sdlclkp_1 take
1.04 ns with 1.04 ns of slew, over the 1.0 ns limit, and on an sdlclkp_2
0.76 ns with 0.56 ns. A gate that drives its flops directly therefore takes
the sdlclkp_4.

Split gates. Against the 0.2 ns aim an sdlclkp_4 drives about 8 sinks
(0.035 pF) whatever its input slew, so a direct gate of more than about 8
loads is split. Its slew rises about 4.2 ns per pF from about 0.05 ns, so
n copies of a gate estimated at S, each with a 1/n share of the load, give
about 0.05 + (S - 0.05) / n. The count is therefore
n = (S - 0.05) / 0.15 ns, rounded up, and at most four, which meets the
aim up to S = 0.05 + 4 x 0.15 = 0.65 ns. A count of S / 0.2 ns rounded up,
as first written, leaves copies over the aim for S of 0.35 to 0.40 ns and
0.50 to 0.60 ns, where S = 0.40 ns gives two copies at 0.225 ns (design
review R59). The 16 loads above (0.34 ns) take two copies of 8 at about
0.05 + 0.29 / 2 = 0.195 ns at ss, 0.12 ns at tt, and each copy takes
about 0.53 ns against 0.63 ns for the whole gate. A copy's load falls with
its share of the flops only where its wire does too, which is not so for
copies held beside a twin at its tap (design review R52). A gate with a
part still over 0.2 ns after the split is given trees below its parts
(section 11), one leaf level later than the copies alone. Where its
parts sit beside a twin, their clock pins also load the twin's output
beyond any slew aim (design review R53 and R61).

14.13 Shift hold margin
-----------------------

A scan link from flop A to the scan data input of flop B holds at ff while
B's clock arrives less than the shift hold margin ``m`` after A's, with
arrivals taken midway between the early and the late edge:

``m = 0.95 x tCQ - tH - u - 0.05 x (UA + UB)``

where ``tCQ`` is A's shortest clock-to-output delay, ``tH`` B's largest
hold time on SCD, ``u`` the 0.05 ns hold uncertainty of the shift
constraints, and ``UA`` and ``UB`` the parts of the two clock paths that they
do not share. The shift constraints derate cells and nets by 0.95 early and
1.05 late, so the launch path loses 5% and the capture path gains 5% on its
unshared part. The scan flops' figures from the ff_n40C_1v95 Liberty, at a
clock slew of 0.08 ns and 2 fF on Q, are listed below.

.. table:: Scan flops at ff, rising Q

   ==============  =================  =================
   Cell            Clock to Q         SCD hold
   ==============  =================  =================
   sdfxtp_1        0.195 ns           -0.058 ns
   sdfrtp_1        0.187 ns           -0.115 ns
   sedfxtp_1       0.216 ns           -0.056 ns
   ==============  =================  =================

The falling edge is no faster (0.195 ns or more) and its hold times are
-0.118 ns or less, so the rising edge binds. The shortest clock-to-output is
that of sdfrtp_1 and the largest hold time that of sedfxtp_1, which give
0.95 x 0.187 = 0.178 ns and -0.056 ns. The unshared part is taken as 1.0 ns
on each side. Below the ``clk_core`` trunk taps it is about 0.85 ns at ff
(section 14.9), and a port clock of 3.5 ns at ss has about 1.3 ns at ff,
part of it on the shared spine, when scaled by the ratio of ``clk_core``'s
insertions at ff and ss on run r16b (1.196 to 3.224 ns). Then

``m = 0.178 + 0.056 - 0.050 - 0.05 x (1.0 + 1.0) = 0.084 ns``

and the stitch takes 0.08 ns. Two flops on one leaf share all but the leaf
net, so a link between them keeps about 0.18 ns of slack before any rise.
