.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the Sugarberry-TSN architecture
.. ----------------------------------------------------------------------------

============================
Sugarberry-TSN design review
============================

1 Findings
==========

The architecture was reviewed against the requirements by working concrete
cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding gives the failing case, its severity, the fix now in
the Sugarberry-TSN specification, and the run that covers it. Bench runs are
named as in the testbench (``workload``, ``idle``, ``resets``, ``review``,
``timestep``, ``further``, ``gating``, ``gates``, ``listener``); the
launch-latency assertion holds in every run. Flow items are the trunk
report, the floorplan check and the idle-power script. Every bench run named
in rows R1 to R20 passed on the RTL of commit 9fda0de; the case of R16 with
frames of one launch time was added later and passes on the RTL of commit
f99d02d. Section 3 gives what the routed layouts showed of R1, R2 and R11.
Rows R21 to R29 are findings on
the port clock gates for idle power, worked from the requirements and a
draft of that change. Their fixes are in the RTL of commit 81171c0 and in
the Sugarberry-TSN specification, section 10. Their covers are cases of the
``resets``, ``gates`` and ``gating`` runs and checks on the final layout,
and each case passes on the RTL with the port gates.

The findings on the architecture as first planned are listed below.

.. list-table:: Findings on the planned architecture
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Enable registers clocked at the tap see the clock 1.8 ns before their
       region's flops. With region means 0.35 ns either side and 0.5 ns of
       skew inside a region, the domain spans 1.2 ns, and a wake register on
       ``s_axis_tx_tvalid`` lies 1.8 ns from the mean against 0.5 ns.
     - high
     - An always-on branch beside each gate, through a gate cell with its
       enable tied high and balanced to the region's mean. Region means are
       held within 0.1 ns of the domain mean.
     - trunk report (skew per region, domain spread, port registers against
       the mean), sign-off skew at port registers
   * - R2
     - With 4 us windows and no enabled stream, the timer still wakes G1 for
       a 256-entry sweep per window, so G1 is open 77% of the time and idle
       power is 20 to 50% of full load. A time snapshot inside G1 would also
       stop while G1 is closed.
     - high
     - The window timer runs only while the count of enabled streams, kept by
       configuration, is not 0. Time snapshot and window timer sit on the
       always-on branch, and the port logic sits behind inferred gates.
     - ``idle`` run with the shortest window, idle-power script
   * - R3
     - Stream 17, sequence 500 arrives with an FCS error on port 0. Its header
       marks 500 as received, and the good copy from port 1 is then dropped as
       a duplicate.
     - high
     - The history is written only when a forwarded copy ends without error.
       A second copy of a sequence number in flight is forwarded too, and the
       good copy that ends second carries ``tuser``.
     - ``review`` run (errored first copy, good second copy), recovery
       protocol model
   * - R4
     - Two 1,000-byte frames arrive 100 ns apart. Forwarded as whole frames,
       port 0 holds the host stream for 8 us while port 1 needs about 124
       words of buffer, and the MAC cannot be stalled.
     - high
     - Both ports and the responses are interleaved beat by beat on
       ``m_axis_rx`` and told apart by ``tid``. DMA reassembles by ``tid``.
     - ``workload`` run with both ports at line rate (``host_rx_mbps``)
   * - R5
     - With 4 us windows, stream 255 at offset 0 enters the queue 0.93 us
       before it is due, while staging takes 3 to 4.6 us.
     - high
     - Each window's sweep ends one lead time before the window opens, and
       the lead time must cover the DMA latency plus 9.6 us, the staging of
       a maximum frame on both ports with the snapshot's age and the block's
       own delays (Sugarberry-TSN specification, section 14.3).
     - ``review`` run (stream 255 at offset 0, shortest window)
   * - R6
     - Port 1's gate stays closed and its buffer fills. The ingress holds
       ``s_axis_tx_tready`` low, so port 0 frames and the configuration packet
       that would open the gate wait behind it. A frame over 2 KiB never
       completes.
     - high
     - Segment requests are sent only for a port with room. A staged frame
       not started within ``DROP_LIMIT`` of its launch is dropped and
       counted, and a frame over 1,522 bytes is dropped and counted. A
       started frame whose beat waits on ``tready`` at or past its launch
       time plus ``DROP_LIMIT`` gives up its slot and words, is counted as
       dropped, and ends with ``tlast`` and ``tuser`` on the beat after the
       one waiting (R74).
     - ``review`` run (gate held closed on one port, ``tready`` held low,
       oversize frame), ``further`` run (MAC 0 holds ``tready`` low for six
       cycles in the middle of a frame, port 1 sends on time)
   * - R7
     - Back-to-back 1,518-byte frames on both ports in phase. The in-order
       host stream fills port 1 only after port 0, which waits for space, so
       port 1 is 0.2 us late in every period even with no DMA latency.
     - medium
     - Requests in 256-byte segments, alternating between the ports as space
       frees.
     - ``review`` run (maximum frames on both ports back to back)
   * - R8
     - A 65-byte frame on a 16-bit client without byte enables gets one extra
       byte on transmit and a wrong ``tkeep`` on receive.
     - high
     - ``tkeep[1:0]`` on every MAC client, and the byte count carried through
       R-tag insertion, removal and packing.
     - ``review`` run (every length from 60 to 68 bytes both ways, 1,521
       and 1,522 bytes on receive, 1,522 bytes on transmit; 1,521 bytes on
       transmit is not yet run)
   * - R9
     - Cycle 250 us, k = 0, time stepped by 10 ms. A sequence number derived
       from the time jumps by 40, and listeners treat the stream as rogue
       until their timeout.
     - medium
     - Phase and sequence number come from the executed-cycle counter, which
       is never recomputed from the time.
     - ``timestep`` run (steps forward and back with replicated streams)
   * - R10
     - With a 150 um west strip, the south row (150 + 2 x 683.1 + 2 x 479.78
       + 3 x 60 um) leaves 34 um east and gaps under 60 um. The read-port
       ``csb1`` and several ``addr1`` bits are on the east side and bottom
       edge, not the top.
     - medium
     - West strip of 120 um, read-address registers beside those pins, and
       the macro pins' slew listed with a reason.
     - floorplan check (keep-outs, orientation, pin sides), sign-off slew
       report on the placed design
   * - R11
     - With the gate lists' port 0 on G4, G4 sinks lie 2.75 mm from the west
       tap, about 1.7 ns of subtree against 1.4 ns.
     - medium
     - Port 0 of the gate lists is clocked from G1, beside those macros.
     - trunk report (insertion per region)

2 Further findings
==================

The six further cases below came from reading the architecture against the
Sugarberry-TSN interface description. Each is fixed in the specification.

.. list-table:: Further findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The time is set back by 1 s with frames staged. Their launch times were
       computed from the old time, so they wait for 1 s and block the port
       for the length of the step.
     - high
     - Every time set, step and ``clk_tx`` reset changes an epoch that every
       launch carries, and every launch of an old epoch is discarded and
       counted.
     - ``timestep`` run (set back with frames staged), ``resets`` run
       (``rst_tx_n`` with frames staged)
   * - R13
     - A receive FIFO overflows in mid-frame. The rest of the frame is lost,
       but the beats already written end as a good frame, so DMA receives a
       damaged frame without ``tuser``.
     - high
     - One FIFO entry is kept for the end of a frame, a truncated frame ends
       there with the error bit, and following frames are dropped whole until
       a whole frame fits.
     - ``further`` run (``m_axis_rx_tready`` held low until a receive FIFO
       overflows; the cut copy ends with ``tuser`` and the intact copy of the
       other port is delivered)
   * - R14
     - The stream and history tables are never initialised. After power-up,
       streams with a random enable bit launch, and recovery drops frames on
       random histories.
     - high
     - After every core reset each entry of both tables is written (streams
       disabled, histories empty with take-any) before any other access, with
       ``s_axis_tx_tready`` held low until then.
     - ``resets`` run (every table read in the first cycles after
       initialisation, access in the first cycle after reset)
   * - R15
     - After idle or a time step the walker resumes in the next cycle, so the
       executed-cycle counter no longer matches the cycle number from
       ``BASE_TIME``, and streams with k > 0 launch in the wrong cycles.
     - medium
     - The walker resumes only in a cycle whose number from ``BASE_TIME``
       equals the counter modulo 128.
     - ``timestep`` run (forward step of an odd number of cycles, then
       phases checked), ``gating`` run (schedule started again after idle)
   * - R16
     - A frame of class 3 waits behind a closed gate at the head of its port,
       and a due frame of class 5 waits behind it.
     - high
     - Each port holds up to four staged records and releases the eligible
       one with the earliest launch time, ties in staging order. Slots are
       freed in any order, and buffer space is returned in staging order
       (R73).
     - ``further`` and ``workload`` runs (closed gate on one class, eligible
       frame of another sent first), ``gates`` run (frame of an open class
       staged behind three frames at a closed gate and a sent one, started
       within four ``clk_tx`` edges of its launch time; four frames of one
       launch time, staged into a port that holds no other frame, leave in
       staging order in each of two cycles)
   * - R17
     - The dispatcher does not know a frame's length, so it cannot tell how
       many 256-byte segments to request.
     - high
     - Word B of each stream gives the segment count (1 to 6), and the
       dispatcher sends exactly that many requests.
     - ``further`` run (segment counts 1 to 6; the DMA model fails on any
       extra or missing request); a count that does not match the frame is
       not yet run

3 Findings from layout
======================

The routed layouts found the cases below. Figures are at ss_100C_1v60
unless stated, from the trunk report and the idle-power script on the
final layout of the run named.

.. list-table:: Findings from layout
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - With an empty schedule the window timer's 490 flops on the always-on
       branch, about 900 port-clock flops and the trees to them kept their
       clocks: 14.47 of 61.20 mW (23.6%) at idle on run r09.
     - high
     - The window timer holds every register while idle, behind one enable,
       and the snapshot copy loads once per handshake, both behind gates
       that synthesis infers on ``clk_a1``. The executors' previous time
       loads its upper bits only on a change, and the PTP fraction only
       while it moves. Still open: 13.75 of 58.97 mW (23.3%) on run r10.
       The port clocks' own trees take 5.3 mW of it and the 683 inferred
       gates 1.4 mW, so the remaining fix is a coarse gate for each port's
       logic, with enables that do not read a crossing FIFO's peer chain.
     - idle-power script on the final netlist; ``idle`` and ``resume`` runs
   * - R19
     - The G1 subtree spans 5,525 flops over 820 x 775 um. At ss each level
       of clock buffer takes 0.3 to 0.5 ns, so the subtree needs about
       2.3 ns against the plan's 1.4 ns, and the trunk to the G1 gate takes
       1.6 ns and the gate 0.45 ns. Insertion was 5.36 ns on run r09.
     - high
     - The regional subtrees are built from ``clkbuf_8`` and ``clkbuf_16``
       at a slew aim of 0.2 ns, five levels under G1: 4.69 ns on run r10,
       still over the 3.5 ns limit at ss (met at tt and ff). A second gate
       for G1 would not shorten its deepest branch. Open.
     - trunk report (insertion per region and corner)
   * - R20
     - Built in one call with their inferred gates, the port clocks' trees
       put their ungated flops up to 1.0 ns ahead of the gated ones, and
       159 port registers lay more than 0.5 ns from their clock's mean
       arrival, from which the port budgets count (run r09).
     - high
     - The inferred gates' trees are built first, then the regional
       subtrees, then the port clocks, so that each tree balances the
       branches below it. Port registers lie within 0.12 ns of the mean on
       run r10. The port clocks' trees then take 5.3 mW at idle, against
       3.8 mW on run r09.
     - sign-off clock check (port registers); the tree stage's port report
   * - R21
     - The planned port clock gates (coarse gates on clk_tx for each transmit
       port and on clk_rxN for each receive port, for idle power) leave the
       crossing FIFOs' peer chains behind the gates. After a core reset with
       a port idle the chains get no edge, so a later receive frame is
       counted as overflow, or a record waits behind a gate that its own not-
       empty flag cannot open.
     - high
     - Every peer chain and pointer synchroniser of a port-clock crossing
       runs on the always-on branch of its port clock, through a write-side
       synchroniser clock (``wr_sync_clk``) on ``tsn_async_fifo`` beside the
       read-side one. The transmit hold register stays set while the
       record FIFO's peer chain shows the core side in reset. A receive
       port tests admission at the edge that writes the first beat, against
       a free count synchronised on the always-on branch.
     - ``resets`` run: a 128 ns core reset after 2.5 us with both ports
       idle, then a frame on each receive client and a launch on each port
       staged exactly four ``clk_tx`` cycles ahead; overflow counters
       unchanged, frames whole, latency held. It fails with the core-reset
       term taken out of the transmit hold register. Moving the receive
       FIFO's write-side synchroniser back onto the gated clock passes it,
       because the frame's own words open the gate about ten edges before
       the first beat is admitted.
   * - R22
     - A gate list that begins to operate at ``BASE_TIME`` while its port
       gate is shut is never noticed, so a late frame can leave through a
       closed 802.1Qbv gate and a swap lands one cycle late.
     - high
     - The executors ``u_gcl_port0`` and ``u_gcl_port1`` and port 1 of the
       gate-list SRAMs run on the always-on branch of ``clk_tx``
       (``u_gate_tx_on``). They are kept always-on because finding their
       place after a wake would need the division of about 66 cycles.
     - ``gates`` run: with both ports idle, a list that starts at
       ``BASE_TIME``, a swap due at the next cycle start, and new
       ``CYCLE_TIME`` and ``BASE_TIME``, each followed by a late-staged frame
       of a class that the due list closes. It fails with an executor moved
       behind its port's gate.
   * - R23
     - The launch-bound argument of the change was wrong: a record can reach
       ``clk_tx`` as late as its launch, and with a two-edge wake the bound
       of four ``clk_tx`` cycles holds with one edge to spare.
     - medium
     - The gate's enable is the record FIFO's not-empty flag ORed with the
       hold register, so a wake takes no extra edge. The record becomes
       visible after edge ``t0`` on the always-on read side, the gate opens
       for edge ``t0 + 1``, and the port pops the record at ``t0 + 1``, as
       it did without the gate. The bound of the Sugarberry-TSN interface
       description, section 2.2, is unchanged.
     - ``gates`` run: six launches after more than 5 us of idle, each
       staged exactly four ``clk_tx`` cycles ahead, at the three phases of
       the clocks, on both ports. A wake one edge later still meets the
       bound, so the case does not tell the two apart.
   * - R24
     - The receive enable can drop before the end beat of a frame is
       published by the write pointer, so the tail of a short frame stays
       invisible until the next frame.
     - medium
     - The receive hold term lasts while the beat queue holds a beat or a
       frame is in progress. Each FIFO write, pointer update and counter
       update happens on the edge that handles its beat, so nothing is left
       to publish when the gate shuts.
     - ``gating`` run: lone 60- and 61-byte frames at each idle receive
       port, whose last beat must reach ``m_axis_rx`` within 120 ns of its
       last word on the client (80.7 to 91.8 ns measured). It fails with the
       hold term or the captured valid taken out of the enable.
   * - R25
     - Signals from the always-on part into a gated port (restart, swap,
       epoch) are lost if they are pulses while the gate is shut.
     - medium
     - Restart and swap stay inside the always-on executors. What enters a
       gated port from an always-on branch is a level or a setting: the PTP
       time and epoch, the gate states, ``DROP_LIMIT``, and the crossing
       FIFOs' flags, free counts and peer state. The captured receive word
       is valid for one cycle, and its valid opens the gate for the edge
       that takes it.
     - ``gates`` run: list start, swap and cycle-time change while the port
       is idle
   * - R26
     - The change gave no estimate of the idle power left after it. On run
       r11 with extracted wires the idle run takes 16.76 mW against 67.01 mW
       (25.0%), of which the port clocks' ungated trees take 7.29 mW, their
       ungated flops 2.25 mW and their inferred gates 1.29 mW.
     - medium
     - Each port's tree below its gate stops while the port is idle. On the
       port clocks only the always-on branches keep running: the reset
       synchronisers, the PTP time and clk_tx settings, the executors, the
       snapshot's ``clk_tx`` side, the command FIFO's read side, the
       crossing synchronisers and peer chains, the capture stages and the
       hold registers. The PTP time's upper 56 bits load only on the carry
       out of its low byte, once in 16 cycles at the reset rate. The
       remainder was not estimated before the RTL. Measured on the final
       layout of run r14c, the idle run takes 8.20 of 67.16 mW (12.2%),
       after the receive FIFOs' storage, the ``clk_tx`` settings and the
       window timer were given explicit gates (run r14a put full load at
       79.2 mW and r14b idle at 15.6%).
     - ``make idle-power`` on the final layout, by clock-tree group
   * - R27
     - The gated and always-on parts of each port clock are not balanced,
       while the PTP time and the receive capture stage feed gated registers.
     - low
     - Twins of the port gates' cell with the enable tied high
       (``u_gate_tx_on``, ``u_gate_rx0_on``, ``u_gate_rx1_on``) drive the
       always-on branches. The tree stage builds the port gates' subtrees
       after the inferred gates' trees and before the port clocks' roots,
       and balances the branches of each port clock with delay cells ahead
       of the gates, as on ``clk_core``.
     - tree stage's balance rounds for the port clocks; sign-off clock check
   * - R28
     - The freed pointer of each staging buffer is synchronised on the gated
       G2 branch, so G2 can shut before the synchroniser has settled and
       leave the ingress one frame short of room.
     - medium
     - The freed pointer crosses by handshake on G2's always-on branch
       (``clk_a2``), and the room that the dispatcher sees follows it while
       G2 is shut (R83).
     - ``queue`` run (``launch_after_bulk_free``): about 500 words of port
       0 are freed at once just before a 1,522-byte frame is dispatched
       with the lead time at the DMA latency plus 9.6 us, and the frame
       must start within four ``clk_tx`` cycles of its launch time. The
       crossing simulation's ``freed_pointer`` run keeps both buffers at
       their room with G2 held open.
   * - R29
     - The change left the length of the reset wake term, the test enable of
       the port gates and their enable timing undefined.
     - low
     - The test enable of every port gate and twin is ``test_mode``. The
       hold registers are set by their clock's reset, so each port sees
       edges while its reset is asserted, and the transmit ones stay set
       while the record FIFO's peer chain shows the core side in reset. Of
       the enable terms, only the transmit FIFO's not-empty flag acts in
       the same cycle, and it rises only on an edge of the always-on
       branch.
     - ``resets`` run: ``rst_tx_n`` and ``rst_rxN_n`` for 128 ns while idle,
       with traffic from the first cycle after; scan shift and four-state
       simulations on the netlist. Resetting the transmit hold register to
       0 passes every run, because the port's registers reset without a
       clock edge; the set value matters only to a simulation that starts
       with the reset already low.

4 Findings on the inverter trunk and gate copies
================================================

The cases below were worked through the inverter trunk, the tap inverters
and the copied regional gates as the Sugarberry-TSN specification first
gave them (sections 10, 11 and 14.8 to 14.10), with figures estimated from
its cell delays before any layout of the change. The enable of the farthest
G1 copy (about 1,600 um of net, some 8 ns of setup slack at ss, hold helped
by the 1.65 ns offset) and the idle power of the ungated trunk and
distribution (about 0.2 mW more at tt and some 0.02 mW for each added
inverter stage, against about 2 mW of margin) were worked as well and
showed no fault. The last column gives what run r16b, the layout of the
change, showed in the trunk report of its final layout at ss unless stated.

.. list-table:: Findings on the inverter trunk and gate copies
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - With two trunk segments the G1 tap net has passed two inversions, so
       the tap rule gave two tap inverters, and the distribution driver made
       five at every copy. A copy then takes the pin's falling edge as its
       rising edge. There is no glitch or runt, but G1 runs 6 ns off
       ``clk_a1`` and the other regions.
     - high
     - The cells at a tap are chosen by the parity of the trunk net and by
       what follows them (the tap table of section 11), so every gate, copy
       and twin sees an even count.
     - r16b: no clock sink reached through an odd number of inverters at
       ss, tt and ff. The trunk report fails on a database with one gate
       moved off its tap inverter (``make check-trunk-bad-case``).
   * - R31
     - The G1 copy count and cluster size are not given. The 1.2 ns below a
       copy holds about 500 flops, so 5,525 flops need about 11 copies, and
       one clkinv_16 reaching copies over the band and in the core-edge
       channels would take about 0.72 ns against 0.5 ns. The copies also see
       about 0.39 ns of slew, where the gate share assumes 0.22 ns.
     - high
     - G1 takes 12 copies of at most 500 flops and one clkinv_16 driver for
       each column of copies, at a tap of its own. No G1 flop lies beyond
       the band; the SRAM clock pins there take copies of their own
       (section 11).
     - r16b: latest G1 copy 0.37 ns of distribution, 0.42 ns of gate with
       0.23 ns of input slew, 0.95 ns below the gate.
   * - R32
     - G2 keeps one gate at its tap, but the port 0 registers of
       ``u_stage0`` and ``u_stage1`` were taken to sit in the south channel,
       about 2,000 um from the trunk, which would take 1.3 to 1.9 ns below
       the gate against 1.2 ns. G3 and the history tables alike.
     - high
     - G2 takes 4 copies, G3 2 and G4 2, like G1. The trunk stage found the
       port 0 registers in the band; only the SRAM clock pins lie beyond it,
       on copies of their own (section 11).
     - r16b: G2 region 2.998 to 3.159 ns, G3 3.036 to 3.224 ns.
   * - R33
     - Tap padding balances whole branches, but the G1 copies were to share
       one distribution. Copies that each spread over 0.5 ns with midpoints
       0.2 ns apart leave G1 spanning 0.7 ns against 0.5 ns. The sum of
       section 14.9 holds only where every branch spreads over at most
       0.5 ns, and twins and gates in series had no such limit.
     - medium
     - Each copy has padding of its own and is balanced as a branch by its
       midpoint (section 14.9). The flops straight below a twin with gates
       in series are delayed to meet those behind them (section 11). The
       trunk report checks each region within 0.5 ns and the domain within
       0.7 ns; a limit per branch or per copy was not added.
     - r16b: widest branch ``u_gate_a1`` 0.307 ns, widest region G1
       0.347 ns, domain 0.373 ns. Run r16a, without the delay below the
       twin, failed G1 at 0.576 ns.
   * - R34
     - ``u_gate_timer`` hangs below ``u_gate_a1``. Below the twin it and a
       root and a leaf level for the timer's widest registers take 1.14 to
       1.57 ns against 1.2 ns, and its inferred gates are a third gate in
       series.
     - medium
     - ``u_gate_timer`` takes ``clk_core`` at a tap of its own, beside the
       twins, with tap inverters of its own (RTL of commit 90978e6; the
       bench passes unchanged).
     - r16b: the timer's latest flop at 3.198 ns, one inferred gate still
       in series below its gate.
   * - R35
     - The rise and fall difference of unequal stages does not cancel, so
       the 6.0 ns phases change by an estimated 0.3 ns at ss and 0.15 ns at
       ff. Flop minimum pulse widths are far below 5.7 ns, but SRAM read
       data follows the falling edge, so a shorter low phase is lost from
       the half-cycle read paths. The pin's duty tolerance and the macros'
       minimum pulse width are not given, so the margin is open.
     - medium
     - Pulse width and the half-cycle paths are timed on the propagated
       clock by sign-off's slack check at every corner in both modes, and
       the pin is taken at 50% until the SoC clock controller states its
       tolerance (section 14.8).
     - sign-off slack check of the release run of r16b (runs table). The
       duty tolerance of the pin stays open.
   * - R36
     - Common path pessimism removal credits only the trunk up to where two
       branches part. A path between G4 and G1 has about 3.1 ns of
       unshared clock path on each side at ss, so the 5% derate costs
       0.31 ns of setup and 0.15 ns of hold at ff. Taken from derated
       arrivals, G4 against G1 alone would use 0.31 of the 0.7 ns.
     - medium
     - Insertion and skew limits apply to arrivals midway between the early
       and the late edge, and the derate falls on path timing only, with
       its cost stated (sections 11 and 14.9).
     - r16b: flow's routed setup slack +0.902 ns at ss and hold +0.139 ns
       at ff over both modes; sign-off slack of its release run.
   * - R37
     - Every copy takes ``test_mode``, but the copies are not named, so
       shift constraints that set case analysis on gate pins by name could
       leave one out. A copy whose test enable were tied low would still
       shift correctly while its enable register keeps its reset value of 1.
     - low
     - The shift case analysis is set on the ``test_mode`` port only, and
       the trunk stage connects each copy's test enable and enable to the
       original cell's own nets.
     - r16b: the scan shift simulation with the enable of every regional
       gate cell tied to 0 passes all eight chains on the final netlist (24
       cells). Its bad case ties the test enable of ``u_gate_g1`` copy 11
       low, and exactly chain 4, the one chain through its 420 flops,
       fails. The simulation with free enables fails that copy only because
       the enable registers are chain flops and shift in a 0. With the
       copy's enable held at 1 it passed all eight chains.
   * - R38
     - The budget adds up (0.85 + 0.5 + 0.45 + 1.2 + 0.5 = 3.5 ns), but at
       G4 the trunk to the tap takes less than its share, so the tap
       padding must make up the rest against the 0.5 ns distribution share.
       The stage shares cannot be met there by construction.
     - low
     - The stage shares are a budget, not limits; the trunk report lists
       the latest branches stage by stage and checks the 3.5 ns at the
       flops only.
     - r16b: latest branch of the domain (G3) 3.224 ns, with 0.53 ns of
       tap padding.

5 Findings on the layout for power and port-clock placement
===========================================================

The cases below were worked from the requirements and the changed sections
of the Sugarberry-TSN specification (sections 2.3, 2.4, 10 to 13 and 14.11
to 14.13 as first revised for release 1.2), with figures from the kit's
Liberty and the SRAM views and no layout tool. Cases that held were worked
as well: the outline and macro arithmetic, the region boxes against each
other, the strip capacity, the ``clk_tx`` insertion budget (3.1 to 3.2 ns),
the receive spines, the shift hold margin and the lock-up latch timing, the
half-cycle SRAM reads (an estimate, since the macros have a typical view
only), the 64-bit time compares, the MAC client budgets and port-register
skew, the receive crossings and the IR drop. The last column gives what the
layout of the change showed. R50 came from the sign-off of that layout,
and R51 from a later independent review of the release 1.2 closure.

.. list-table:: Findings on the layout for power and port-clock placement
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - The clock power aims allow a failing idle ratio. With the rest of the
       cells' power as on r16b (37.30 mW at full load, 1.89 mW at idle),
       the 15% limit allows 3.705 + 0.15 x the full-load clock power at
       idle, 6.98 mW at the 21.8 mW aim. The new spines, tap inverters,
       gate copies' clock pins and the tap delay cells run at idle and
       add about 0.93 mW that no budget counts.
     - high
     - The idle limit of the requirements binds, and the spec states it
       ahead of the two aims. The idle power is measured on every final
       layout with both states taken from the same layout.
     - r17e: idle 6.75 mW is 11.4% of 59.42 mW at full load, the clock network 4.79 of 22.21 mW (``make idle-power``); 11.0 to 11.7% over r17a to r17e.
   * - R40
     - The registers in the strips between a macro row and the die edge
       are clocked from copies whose centres lie 400 to 800 um away in the
       band. A branch balanced against a pin beyond the band came 0.3 to
       0.6 ns late on release 1.1. The port 1 address pins of each macro
       lie on its east side and far edge, and the text placed the read
       address registers in channels that soft blockages keep free.
     - high
     - The SRAM row copies sit in the band at the row's edge (a trial of
       the change put one in a channel, where its balance cells were
       moved into the north strip and its SRAM clocks came 5.3 ns late,
       with -0.72 ns of hold at ``u_stream0`` addr1). The strip and pin
       text is taken from the LEF.
     - r17d and r17e: no SRAM clock beyond the domain; hold at ff +0.1 ns or more in the flow's routed timing. The strip text is not yet rewritten from the LEF.
   * - R41
     - The receive-port boxes in the corners contradict the table of
       nets: 317 nets to the FIFO storage beside recovery against 20 to
       the capture stage, about 1.37 m of wire across G1.
     - medium
     - Each receive port sits east of G3 beside its FIFO's write side,
       and only the capture stage at the pins.
     - r17e placement; global-route overflow and wire length in the run record.
   * - R42
     - A ``clkinv_8`` root under every ``clk_core`` copy gives its flops
       an odd count of inversions as written, and a buffer root would cost
       0.14 ns. The smaller leaves cost 0.05 to 0.08 ns each at ss, paid
       above them.
     - medium
     - The tree builder pairs the root inverter below it, and the trunk
       report fails any sink behind an odd count. The leaves' time is won
       back by a 0.3 ns slew aim in the regional subtrees, which holds 24
       flops to a leaf and a copy to three levels.
     - r17e: the trunk report's inversion check passes for ``clk_core``; the insertion is missed (3.640 ns routed at ss, run record section 4).
   * - R43
     - No rule balances flops inside one copy: a leaf, a direct gate and
       a gate with its own tree differ by up to 0.45 ns at ss.
     - medium
     - The trunk report lists each branch's earliest and latest flop and
       fails a region over 0.5 ns. Inferred gates sit at the middle of
       their loads, which shortens the trees below them.
     - r17e: region skew at ss G1 0.442, G2 0.256, G3 0.145, G4 0.385 ns, within 0.5 ns; domain 0.516 ns.
   * - R44
     - Taken branch by branch, the restitch gains nothing on links between
       branches that part near the pin (0.084 ns of slack against a 0.1 ns
       repair margin), adds some 25% of scan wire, and leaves rises inside
       a branch that would need hundreds of latches.
     - medium
     - The restitch walks by location within a 0.03 ns window of the
       latest unstitched arrival, with a 50 um penalty for a change of
       branch, and puts a latch only on a link that rises by the margin or
       more.
     - r17e tree stage: 80 rising links before, none after, no latch needed; scan links 359.5 mm against 319.7 mm before; 340 hold buffers at scan data inputs on the final layout against 2,666 on r16b (aim 267 missed).
   * - R45
     - The balance corner is not named, and the delay cells scale from ss
       to ff unlike the spine and trunk cells, about 0.06 ns early at ff
       for a copy padded 0.87 ns at ss. No aim is set for functional hold
       buffers.
     - medium
     - Branches are balanced at ss. The trunk report checks every corner,
       and hold repair at ff covers the rest. Hold buffers are counted by
       end.
     - r17e: hold at ff +0.130 ns or more in the flow's routed timing; hold buffers by end in the run record.
   * - R46
     - With chains in falling order of arrival, a chain's first flop can
       lie far from its scan input, and no scan input or output delay is
       given with the clock latency.
     - low
     - The first flop of each chain is the one nearest its scan input and
       the last the one nearest its scan output, with a latch where that
       link rises. The scan budgets (40% of the shift period) stand in the
       integration notes.
     - r17e: scan inputs and outputs timed in ``shift`` by sign-off slack.
   * - R47
     - The port gates' test enables are covered only by the shift pattern
       driving their enables to 0: with all ones the hold register stays 1
       and a port copy with a wrong test enable would pass.
     - low
     - The run with the gates closed also ties to 0 the enable of every
       port gate cell, copies included. The always-on twins are not tied,
       because their enable is a tie cell and their test enable never
       decides whether they pass the clock.
     - r17e, final netlist: 27 regional and 22 port gate cells tied, all
       eight chains pass. Its port bad case ties the test enable of
       ``u_gate_tx0`` copy 3 (21 scan flops) low, and exactly chain 5
       fails. With ``tx0_hold`` also tied to 1, the run that closed the
       regional gates alone passed that copy, and the present run fails
       chain 5.
   * - R48
     - The leaf rules contradict each other: 16 to 32 sinks against up to
       24 and a 0.2 ns aim that holds about 16, and the copy capacity of
       G2 to G4 is about 2% over its flops.
     - low
     - Leaves of up to 24 sinks, with remainders allowed. The trees' own
       nets keep a 0.3 ns aim, and every net that drives clock pins is
       held to 0.2 ns at ss. G1's leaves are clkinv_16, G2 to G4's
       clkinv_8 and the port and inferred gates' clkbuf_8, and an x8
       leaf over 0.2 ns is raised to the x16 cell of its kind
       (specification, section 14.12). The copy count was kept at the
       review (G1 12, G2 4, G3 2, G4 2) and is now G1 13, G2 5, G3 2,
       G4 3.
     - r17e census: ``clk_core`` leaves hold 18.3 flops on average; the
       port clocks' word-gate trees ended on clkbuf_16 leaves that the
       tree builder chose. r18d census: 19.3 sinks per leaf on
       ``clk_core`` and 6.7, 7.9 and 7.3 on the port clocks, with 260,
       97, 181 and 199 leaves on an x16 cell. The tree stage raised 123
       x8 cells.
   * - R49
     - The read port of ``u_hist0`` (die x 263 to 407) lies inside the G4
       box, so G3's 24 half-cycle read registers sit in the configuration
       region or are pulled east.
     - low
     - Left as it is. The half-cycle reads are timed at every corner.
     - Not covered: left open.
   * - R50
     - Found by the sign-off of r17e, not by the review: the leaf rule was
       checked against the 1.0 ns clock slew limit of the constraints
       only, but sign-off holds every clock pin to 150 ps at tt. The slew
       aim of 0.3 ns at ss gives about 0.2 ns at tt.
     - high
     - Nets that drive clock pins are held to 0.2 ns at ss, which the
       Liberty's ratio of 0.60 to 0.66 between tt and ss takes to at
       most 0.132 ns at tt, leaving 18 ps for the routed wire. An x8
       leaf over the aim is raised to the x16 cell, and a direct gate
       over it is split into up to four copies on its own enable and
       test enable (specification, sections 11 and 14.12). The trees'
       own nets keep 0.3 ns. The trunk report counts the clock pins
       over 150 ps at every corner.
     - r17e sign-off: 583 of 17,823 clock pins over 150 ps at tt, worst
       210 ps at ``u_time_sync.core_time[61]``. r18d trunk report on
       the final layout: no clock pin over 150 ps at tt, worst
       0.146 ns at ``u_config.watch_seen[13]`` and 0.132 ns at an SRAM.
       r18d sign-off: no clock pin over 150 ps at tt, worst 145.98 ps
       at ``u_rx_fifo1.wr_gray_stage1[0]``.
   * - R51
     - Found by an independent review of the release 1.2 closure: the tree
       stage splits inferred gates into copies on the same enable and test
       enable, and no shift check covers these copies. A copy whose test
       enable were wired wrongly would pass whenever its enable happened to
       be 1 during shift, the same class as R37 and R47.
     - low
     - The run with the gates closed ties to 0 the enable of every sdlclkp
       cell in the netlist, inferred gates and their split copies included.
       Only the always-on twins are left open, recognised by an enable that
       a tie cell holds at 1 and checked against the always-on gates named
       in the flow settings. A structural check requires every copy to have
       the enable and test enable of its original and every test enable to
       come from ``test_mode``.
     - r18b, final netlist: 27 regional, 23 port and 679 other gate cells
       tied (250 of them split copies), 16 always-on cells open, all eight
       chains pass (``make scan-shift-gates-closed``). The split bad case
       ties the test enable of ``u_gcl_port0.clockgate$_38_split1`` (4 scan
       flops) low, and exactly chain 5 fails
       (``make scan-shift-gates-closed-split-bad-case``). The run that
       closed the regional and port gates alone, with that copy's enable
       free, failed chain 5 by only 1 of 40 bits. With the enable driven
       from ``test_mode`` it passed all eight chains, and the present run
       fails chain 5. ``make gate-copies`` finds 301 copies on
       their originals' nets. Its bad case moves one split copy's test
       enable to ``scan_en``, which the shift simulation passes, and the
       check names that copy. r18d, final netlist: 27 regional, 23 port
       and 680 other gate cells tied (251 split copies), all eight
       chains pass. The split bad case ties
       ``u_time_sync.clockgate$_5_split2`` (3 scan flops) and exactly
       chain 4 fails, the regional case ``u_gate_g1`` copy 1 and chain 0,
       the port case ``u_gate_tx0`` copy 3 and chain 5. The gate copy
       check passes 302 copies of 746 gate cells.

6 Findings on the release 1.2 closure
=====================================

The cases below were worked by the writer of the changed sections while
writing them, not by an independent reviewer. They were worked from the
requirements, the sections of the Sugarberry-TSN specification changed for
the release 1.2 closure
(sections 2.4, 11, 12.2, 12.3, 13, 14.8, 14.9 and 14.12) and the flow's
settings and clock scripts, with figures from the kit's Liberty at ss, tt
and ff and no layout tool. Cases that held were worked as well. A leaf at
the 0.2 ns aim leaves its driver at 0.132 ns at tt or less, and the
routed wire of a 24-sink leaf takes a few ps of the 18 ps left. A gate of
16 loads split in three copies of 6, 6 and 4 gives arrivals about 0.03 ns
apart within one branch, and a scan link between two copies keeps its
unshared path within the 1.0 ns of section 14.13. A trim step that would
take a branch below its region's earliest flop by more than the limit
allows is refused. Taking out the last delay cell is misjudged by about
0.02 ns against the 0.05 ns kept, and the trim read at ss holds at ff,
where the balance cells scale by 0.35 to 0.40 and the insertion by 0.37.
The east G1 column that hangs from the course's end loses about 0.05 ns
on its distribution net and gains as much on the shorter segments, and a
tap moved to the end stays after three inversions. The copies of a split
gate take its own enable and test enable nets, as the regional copies
do, so in shift each copy is held open as the gate was. The last column
gives what run r18d, the release 1.2 candidate, showed, unless it names
another run. Section 7 gives the independent review of the same
sections.

.. list-table:: Findings on the release 1.2 closure
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R52
     - The six snapshot gates sit beside ``u_gate_a1`` at its tap, and
       their flops lie in the snapshot box up to about 200 um away
       (y = 780 to 1,000 um against the course at 975 um). Split, the
       copies of a gate still fixed there stay beside the twin, so each
       copy still drives that wire. A part of 3 flops with 200 um of
       wire at about 0.2 fF per um carries about 0.047 pF, 0.25 ns at
       ss, against the 0.035 pF at which an sdlclkp_4 meets 0.2 ns. A
       gate estimated above 0.65 ns cannot meet the aim in four copies
       either. The tree stage logs the worst estimate after the split
       and goes on. R50's worst pin is a snapshot register.
     - high
     - Fixed from run r18d: a gate with a part still over 0.2 ns after
       the split gives every part a tree of its own (specification,
       section 11). The order of that rule is R62, and the load on the
       twin's output R53 and R61.
     - r18d tree stage: 36 split gates given trees, worst estimated
       slew of the gates that still drive their flops 0.200 ns. Trunk
       report at tt: no clock pin over 150 ps, worst 0.146 ns.
   * - R53
     - A gate directly below a regional gate, copy or twin joins that
       gate's output only after its tree is built, and its copies join
       with it. Each copy adds a clock pin of 0.004 pF and, where it
       sits at its part, its own wire from the gate. The six snapshot
       gates split in two add 0.024 pF on the output of ``u_gate_a1``
       beside its clkinv_8 root (0.020 pF), about 0.08 ns at ss, and
       split in four 0.072 pF, about 0.22 ns. The whole A1 branch moves
       with it, and the tap balance lifts every branch padded to its
       level.
     - medium
     - Open. The tap balance measures the branches after the gates join,
       but no tree level or slew aim covers the twin's output. Stated in
       the specification, section 11.
     - r18d trunk report at ss: the A1 branch's 74 flops from 3.043 to
       3.196 ns (mean 3.133 ns), 0.026 ns before the domain's latest
       flop (3.222 ns), which lies behind the window timer's gate, an
       inferred gate and a clkbuf_8 leaf.
   * - R54
     - The raise takes every net driven by a clkbuf_8 or clkinv_8 whose
       estimate exceeds 0.2 ns at any load, in one pass, not the leaves
       alone. A gate copy's clkinv_8 root drives the upper levels across
       its cluster. Raised to clkinv_16, it presents 0.038 pF to the
       copy's sdlclkp_4 in place of 0.020 pF, about 0.52 against 0.44 ns
       at the gate (section 14.8). A parent whose leaves were raised
       gains 0.018 pF for each clkinv_8 and 0.0036 pF for each clkbuf_8,
       and its slew is not estimated again, so the 0.3 ns aim of the
       trees' own nets is not checked after the raise.
     - medium
     - The specification states the rule as applied (section 11).
       Whether the roots and inner x8 cells should be left out is open.
       The trunk report checks the 1.0 ns clock-path slew limit at
       every corner.
     - r18d tree stage: 123 x8 cells raised (the log does not tell the
       roots from the leaves). Trunk report: worst clock-path slew
       0.738, 0.474 and 0.361 ns at ss, tt and ff, none over 1.0 ns.
   * - R55
     - G1 takes clkinv_16 leaves to bring its flops sooner. For the same
       tree, a clkinv_16 driving four 24-sink leaves and 0.05 pF of
       wire, with 0.3 ns at its input, reaches the flops in 0.50 ns
       through clkinv_8 leaves and 0.53 ns through clkinv_16 leaves, and
       with eight leaves in 0.60 against 0.70 ns. The leaf gains 0.01 to
       0.03 ns, and its input (0.038 against 0.020 pF) costs the level
       above 0.06 to 0.11 ns.
     - medium
     - Answered by run r18e (R71). With G1's leaves on the clkinv_8 the
       latest flop came 0.202 ns later, so the clkinv_16 leaves stay
       (specification, section 14.12).
     - r18d trunk report: latest flop 3.222 ns at ss against 3.640 ns on
       r17e. G1's latest branch is the window timer's, whose leaf is a
       clkbuf_8, not a clkinv_16. r18e: 3.424 ns.
   * - R56
     - The flow's channel clearance moves every cell that is not fixed
       out of every soft blockage, and the trunk keep-out is one. At the
       end of the tree stage, after the balance and the restitch, it
       moves the tap delay cells, placed beside their gates 6 um off
       the centre line, 2 to 5 um to the keep-out's edge, and with them
       the gates below a twin that the tree stage resized and so
       unfixed, and their copies. The keep-out then holds only fixed
       cells, and the cells that it was made for sit at its edges.
     - low
     - Accepted. The moves add a few fF of wire, about 1 ps, and the
       trim and the trunk report work on the final places. Stated in the
       specification, section 12.2.
     - r18d: taken by region, the routed midpoints lie 0.332 to
       0.362 ns before the tree stage's midpoints on global routes, so
       the moves left the branches balanced. The count of cells moved
       is not logged.
   * - R57
     - The keep-out crosses the g4, g2, snap and g1 boxes, which were
       sized at a density of 0.45 with 30% for repair without it. g2
       loses 6.4% of its box, so its cells sit at about 0.48 before
       repair, and the snapshot box keeps only 16.8 um of its height
       north of the keep-out.
     - low
     - Accepted and stated in the specification, section 12.3. The loss
       lies within the 30% allowed for repair. R70 corrects the shares.
     - r18d: global-route overflow 1,128 tracks against 1,541 on r17e.
       The cells that the channel clearance moved are not logged.
   * - R58
     - On run r18a the trim ended at 3.609 ns, 0.109 ns over the 3.5 ns
       limit. Its steps move a whole branch 0.13 to 0.33 ns
       (section 14.9), so a step is refused once the branch's earliest
       flop would fall more than 0.45 ns before its region's latest, and
       the trim then ends. The changed sections give no further step for
       the rest.
     - high
     - Answered by run r18d, whose latest flop lies 0.278 ns inside the
       limit. No further trim step was needed.
     - r18a: 3.749 ns before the trim, 3.609 ns after, in the repair
       stage's own timing. The trunk report on its final layout gave
       3.481 ns, so the premise read later than the layout. r18d: one cell
       trimmed, 3.399 to 3.383 ns in the repair stage's timing. Trunk
       report on the final layout: 3.222 ns at ss, 1.793 ns at tt and
       1.219 ns at ff.

7 Independent review of the release 1.2 closure
===============================================

The findings below come from an independent review of the sections
changed for the release 1.2 closure. The reviewer had no part in them and
got only excerpts of the requirements, those sections and two rules added
after them: the trunk on met3 at the default spacing, and trees below the
parts of a split gate still over the aim. Each finding was then settled
against run r18d. Cases that held were worked as well: a leaf at the
0.2 ns aim (24 sinks, 0.103 pF, 0.132 ns at tt with 18 ps left), a gate of
16 loads split in two (0.195 ns at ss, 0.12 ns at tt) against an
sdlclkp_1 at 1.04 ns, a trim step below a region's earliest flop refused,
ss binding before ff (ff spans 0.46 to 0.50 of ss), the course's end at
x = 2,067.3 um with the east column's 375 um of distribution net
(0.081 pF, 0.054 ns) made up by three lighter segments, segments of
990.7 um against a routed limit of 1,090 um, the keep-out's 32,885 um2
(0.59% of the core), tap parity, common path pessimism removal and the
budget arithmetic, the 0.03 ns bound on a scan link's rise, the aim of
267 as a tenth of 2,666, and the 13.57 um strap period of the met3 jogs.

.. list-table:: Independent review of the release 1.2 closure
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R59
     - The split count undercounts copies. A copy's slew is about
       0.05 + (S - 0.05) / n, and with n = S / 0.2 ns rounded up a gate
       of S = 0.38 ns takes two copies at 0.215 ns and one of 0.60 ns
       three at 0.233 ns. The aim is missed for S of 0.35 to 0.40 ns and
       0.50 to 0.60 ns, and such gates then take trees.
     - medium
     - Fixed in run r18d: n = (S - 0.05) / 0.15 ns rounded up, at most
       four, which meets 0.2 ns up to S = 0.65 ns (specification,
       sections 11 and 14.12).
     - r18d tree stage: worst estimated slew of the direct gates
       0.200 ns. Trunk report at tt: no clock pin over 150 ps, worst
       0.146 ns.
   * - R60
     - The trim keeps a step on skew alone. Trimming a G1 copy by
       0.33 ns (clkdlybuf4s50_1 to clkdlybuf4s25_1) keeps the skew
       limits, but paths into it lose 0.33 ns of setup at ss and paths
       out of it 0.12 to 0.13 ns of hold at ff. An SRAM-only copy padded
       to the old level is not trimmed, so SRAM reads captured in the
       copy lose 0.33 ns of their half cycle. Scan links out of it can
       rise by up to 0.13 ns, over the 0.08 ns margin, with no lock-up
       latch, since the restitch ran before.
     - high
     - Partly fixed. From run r18d the trim refuses a swap that takes
       the worst setup slack below 0. Hold is left to the repair
       stage's hold repair after the trim, and sign-off times every
       path. Open: a cell taken out is not timed for setup, SRAM-only
       copies are not trimmed with their region's flop copies, and the
       restitch does not run again after the trim.
     - r18d: the trim changed one cell, on ``u_gate_a2``, with +0.66 ns
       of setup slack before it. Flow's routed timing: setup +0.655 ns
       (``func``, ss), hold +0.114 ns (ff). 272 hold buffers at scan
       data inputs. Sign-off: setup +0.856 ns and hold +0.128 ns over
       both modes and every corner.
   * - R61
     - Gates split below a twin or copy load its output unchecked. Six
       unsplit series gates on the A1 twin present 0.032 pF, 0.42 ns
       and 0.18 ns of slew. Split in two they present 0.056 pF (0.49 ns,
       0.29 ns), and in four 0.104 pF (0.65 ns, 0.49 ns), over the
       0.45 ns gate budget and the 0.3 ns aim. A regional copy at 0.42 of
       its 0.45 ns budget gains about 0.04 ns from one gate split in
       four.
     - medium
     - Open. The twin's output, with the pins and wire of split series
       gates, is not estimated against 0.3 ns (as R53).
     - r18d trunk report: worst clock-path slew 0.738 ns at ss against
       1.0 ns, and the gate enables pass (worst setup 5.085 ns at ss,
       hold 0.651 ns at ff).
   * - R62
     - The order and timing of trees for split gates over the aim are
       not set. A snapshot gate held at
       the tap (y = 975 um) lies 113 um from its 16 flops (a 68 x 82 um
       box at y = 780 to 862 um), so it counts as direct although far
       from them. Every copy keeps the stub, so each part is given a
       tree, 0.1 to 0.17 ns later, and these set A1's level. If A1 is
       the latest, every branch is padded to it. The rule does not say
       whether it runs before the twin's root delay cells are sized.
     - medium
     - Partly fixed. The parts of a held gate over the aim get trees
       (specification, section 11). The order against the twin's delay
       cells and a 150 um box that takes in the gate's own place are
       open.
     - r18d trunk report at ss: the A1 branch (mean 3.133 ns, latest
       3.196 ns) is not the latest, which is the window timer's
       (3.222 ns).
   * - R63
     - The raise does not go back up the tree. A G2 inner clkinv_8
       driving four 24-sink clkinv_8 leaves and 0.02 pF (0.100 pF) is
       not raised, and when its leaves are raised its load grows to
       0.172 pF, about 0.33 ns, over both aims. A lock-up latch placed
       later adds a sink to a leaf at the limit.
     - medium
     - Open as a rule. The trunk report's clock-path slew limit of
       1.0 ns and its count of clock pins over 150 ps at tt check every
       layout (specification, section 11).
     - r18d trunk report: no clock pin over 150 ps at tt, worst
       clock-path slew 0.738 ns at ss. r18d has no lock-up latch.
   * - R64
     - A raised buffer leaf can still fail. A leaf of 24 sinks with
       0.148 pF, the largest of run r16b, takes 0.40 ns on a clkbuf_8
       and still 0.25 ns on the clkbuf_16, about 0.16 ns at tt, and no
       larger buffer exists.
     - medium
     - Open as a rule. The empty cell of the leaf table is filled
       (specification, section 14.12), and the count of clock pins over
       150 ps at tt checks every layout.
     - r18d trunk report: no clock pin over 150 ps at tt, worst
       0.146 ns.
   * - R65
     - With the trunk's rule at the default on met3, the met3 trunk runs
       at the default spacing, while
       sections 11 and 14.8 still gave double spacing on met3 and its
       capacitance. Coupling on the third segment and the east
       distribution nets, which G4 does not share, becomes skew between
       G1 and G4 and insertion on G1, and the derate covers neither.
     - medium
     - Accepted. No crosstalk analysis was run. The text now gives met3
       at the default width and spacing since run r18d and met4 at
       double, with the extracted coupling of the east segments and its
       bound, about 0.035 ns each (specification, sections 11 and
       14.8).
     - Not covered by a crosstalk run. r18d extraction at ss: 0.045 and
       0.053 pF of coupling on the two east segments, none on the north
       leg.
   * - R66
     - The scan order ignores the repair margin. Hold repair pads links
       under 0.1 ns, and a link between branches that part near the pin
       has about 0.08 ns before any rise, so a G4 to G1 link is padded
       even with no rise. The order charges it as a link within a
       column, so the aim of 267 depends on how often chains cross
       regions.
     - medium
     - Open.
     - r18d: 272 hold buffers at scan data inputs against the aim of
       267. On global routes 286 links lay under the 0.1 ns margin
       before the restitch and 3 after it.
   * - R67
     - Some gate copies are not covered by the shift checks. A copy of
       an inferred gate made by the tree stage, with its test enable
       tied low, still shifts whenever its enable is 1 during shift (the
       class of R37 and R47). The rule that finds port gates also
       matches every inferred gate on the port clocks.
     - medium
     - Fixed as R51: the run with the gates closed ties every clock
       gate cell's enable to 0, with a bad case on a split copy, and the
       gate copy check compares every copy's enable and test enable
       with its original's.
     - r18d, final netlist: all eight chains pass with 730 gate cells
       closed, and the split bad case fails exactly chain 4. The gate
       copy check passes 302 copies.
   * - R68
     - The padding's resolution breaks the skew bound. Sums of the
       balance cells give 0, 0.21, 0.38, 0.42 and 0.51 ns, so a branch
       0.105 ns below the latest ends 0.105 ns off. Midpoints then
       differ by up to 0.21 ns, and the domain by up to
       0.25 + 0.21 + 0.25 = 0.71 ns.
     - low
     - Accepted. The bound is stated from this cell set, 0.71 ns in the
       worst case (specification, section 14.9).
     - r18d trunk report: domain 0.385 ns at ss, 0.219 ns at tt and
       0.167 ns at ff.
   * - R69
     - The trim ends too early. Where the 0.33 ns step on the cell
       straight ahead of the gate is refused, a clkdlybuf4s25_1 further
       up the same branch could still give 0.13 ns.
     - low
     - Open. The trim tries only the cell straight ahead of the gate
       (specification, section 11).
     - r18d: the trim ended at a latest branch with no delay cell, the
       window timer's, and the latest flop is 3.222 ns at ss.
   * - R70
     - The keep-out and the region boxes disagree. The snapshot box
       overlaps g2 over x = 1,380 to 1,392 um (2,640 um2), the keep-out
       table counts 196 um2 twice (its rows sum to 33,048 um2), and g2,
       shrunk about its centre, keeps the whole keep-out down to a
       linear factor of 0.672, where it loses 9.5% and its cells sit at
       a density of 0.497.
     - low
     - Text corrected (specification, section 12.3). No change to the
       flow.
     - r18d: global-route overflow 1,128 tracks, standard cells at 49.1%
       of the core.
   * - R71
     - G1's clkinv_16 leaves are not justified. Section 14.12 shows them
       0.03 ns slower with four leaves to a parent and 0.10 ns with
       eight, and about 276 G1 leaves at 0.018 pF more input add about
       5 pF, some 1.3 mW at full load, with r17e already over the
       21.8 mW aim.
     - low
     - Answered by run r18e. With every leaf first at the x8 cell of its
       kind (G1 on clkinv_8) the latest flop came at 3.424 ns against
       3.222 ns on run r18d, for 1.72 mW less clock power (22.828
       against 24.546 mW). Run r18d keeps the clkinv_16 in G1.
     - r18e and r18d: trunk report at ss and ``make idle-power`` at tt.
   * - R72
     - Slips in the text. Eight leaves of 64 flops are given where
       leaves hold at most 24 sinks, so 500 flops need at least 21. A
       column driver is said to drive four copies, but G1's columns
       have 4, 4 and 5. The direct gate's tree is costed with
       0.46 + 0.34 ns, where the 16-sink leaf takes 0.39 ns, which makes
       0.73 ns and a tree about 0.1 ns dearer, not 0.2 ns. The trim step
       from clkdlybuf4s15_1 to clkbuf_1 is 0.17 ns, not 0.18 ns.
     - low
     - Text corrected (specification, sections 11, 14.8, 14.9 and
       14.12).
     - Text only.

8 Faults found at the ports and crossings
=========================================

The faults below were found in the RTL at the block's ports and in its
clock crossings. Each row gives the case that failed, the fix now in the
RTL and the Sugarberry-TSN specification, and the test that covers it,
named as a bench run with its task in parentheses, or as a run of the
crossing simulation (``make crossing-sim``). R79 and R80 cannot show in a
simulation that samples every bit of a synchroniser at once, so the
crossing simulation lets a synchroniser flop take a bit that changes close
to its edge one edge late, at random and bit by bit. Its ``freed_pointer``
run does this on the RTL with a model of the two-flop synchroniser, and its
``peer_reset`` run on the synthesized netlist with flop models that take a
change of D within 8 ns of the edge late.

.. list-table:: Faults found at the ports and crossings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R73
     - Port 0 stages A, B and D of class 0 at 10, 11 and 13 us behind a
       gate that closes class 0 5 us into the cycle, and sends C of class
       1 at 12 us. A slot was freed only at the head of its ring, so C's
       slot stayed taken until A, B and D had left, and E of class 1 at
       14 us started 27.6 us late, or was dropped with a shorter
       ``DROP_LIMIT``.
     - high
     - A record takes the lowest free slot, and a slot is freed as soon as
       its frame has been sent, dropped or flushed and no read of its
       words is in flight, in any order. Words are still returned in
       staging order (specification, sections 6 and 7).
     - ``gates`` run (``open_class_behind_closed_gate``): E must start
       within four ``clk_tx`` edges of its launch time.
   * - R74
     - MAC 0 holds ``tready`` low for 20 cycles with ``DROP_LIMIT`` at
       30 us. The frame presented when ``tready`` fell never ended, the
       frames staged behind it expired but kept their slots, and the full
       record FIFO held the dispatcher on port 0's frame record. Port 1
       sent 8 of its 60 frames, and ``TX_DROPPED_0`` stayed 0.
     - high
     - A started frame whose beat waits on ``tready`` low at or past its
       launch time plus ``DROP_LIMIT`` is given up. Its slot and words are
       freed at once, it is counted as dropped, and the beat after the one
       waiting carries ``tlast`` and ``tuser``. With slots freed in any
       order (R73), the frames behind it are dropped and counted.
     - ``further`` run (``blocked_client``): MAC 0 holds ``tready`` low for
       six cycles, port 0's frames are counted in ``TX_DROPPED_0``, and
       port 1's start on time.
   * - R75
     - ``rst_tx_n`` is held for 128 to 228 ns while a replicated 1,522-byte
       frame waits for room on port 0 after two of its six segments. With
       no beat of it during the reset, the frame was not marked flushed.
       Its last four segments were staged from word 0 and posted as 1,522
       bytes, the port freed 381 words past the write pointer, and no
       segment was requested again until the next ``clk_tx`` reset.
     - high
     - Every frame in progress is marked flushed for as long as the
       ingress sees ``clk_tx`` in reset, whether or not a beat arrives. The
       rest of it is consumed without staging and counted once for each
       port in ``TX_FLUSHED`` (specification, section 2.2).
     - ``resets`` run (``tx_reset_waiting_for_room``)
   * - R76
     - MAC 0 holds ``tready`` low after 200 bytes of a 1,522-byte frame,
       and a time step or set follows. The abort set ``tlast`` and
       ``tuser`` on the beat that waited on ``tready`` (0x13afc7 became
       0x1fafc7), where AXI4-Stream keeps a presented beat unchanged until
       it is taken. A core reset did the same.
     - medium
     - The waiting beat stays as presented, and the next beat carries
       ``tlast`` and ``tuser``. The abort also holds once the port has
       given the frame up, so a core-reset abort is not lost when the core
       side returns before the client takes the waiting beat
       (specification, section 7).
     - ``timestep`` run (``abort_on_stalled_client``, both commands). The
       MAC transmit check of every run compares ``tdata``, ``tkeep``,
       ``tlast`` and ``tuser`` of a waiting beat at every edge.
   * - R77
     - One to three configuration frames are received on port 0, so
       ``RX_CONFIG_DROPPED_0`` reads 1 to 3, ``IRQ_STATUS`` is cleared, and
       ``rst_rx0_n`` is then held for 128 to 228 ns. The clear changed the
       parity of the Gray count that the interrupt watches, so
       ``IRQ_STATUS`` read 0x20. The same held for ``RX_OVERFLOW_p`` and
       bit 6.
     - low
     - A change of a receive count is acted on one edge late, and only
       while the port's receive FIFO alive flag is set, which falls one or
       two core edges after the reset is asserted. The count registers
       read 0 while the flag is clear (specification, section 9).
     - ``listener`` run (``receive_reset_interrupts``)
   * - R78
     - DMA ends a frame of three segments after 256 bytes with ``tlast``
       and sends nothing for its other two requests. The error was counted
       only at the end of the last segment record, and the frame's other
       records stayed in the segment FIFO, so ``FORMAT_ERRORS`` read 0,
       the data of later frames was taken as the missing segments, and no
       frame of either stream was sent for three cycles.
     - medium
     - The error is counted at the ``tlast`` beat and the frame dropped.
       Its remaining segment records are removed as they reach the head
       of the FIFO, one per core cycle, and each raises ``seg_complete``.
       A beat that arrives meanwhile waits with ``s_axis_tx_tready`` low
       (specification, section 6).
     - ``review`` run (``early_tlast``)
   * - R79
     - The freed pointer crossed to G2 as a Gray code that jumped a whole
       frame, 16 to 381 words, in one edge. Sampled bit by bit it could
       read ahead: a move from 992 to 0 read as 31 gave 64 words of room
       where 33 were free, and a segment then overwrote the first 124
       bytes of the oldest staged frame, which left with a good FCS.
     - high
     - The port holds its freed pointer while a request toggle crosses,
       and the ingress copies it only once the synchronised request
       arrives, so the copy never takes a pointer in change. The port's
       gate stays open until the pointer has been passed across (R83, and
       specification, sections 6 and 10).
     - ``make crossing-sim``, run ``freed_pointer``: both buffers kept at
       their room, frames checked byte for byte at the MACs.
   * - R80
     - The peer-alive flops that the other side's reset clears at once fed
       logic on their own side. A core reset in the setup window of a
       ``clk_tx`` edge could raise ``mac_tlast`` without ``mac_tuser``, a
       truncated frame with a good FCS, and a reset of port 0 alone near a
       core edge could move only some read-pointer flops of port 1's
       receive FIFO, which then skipped or repeated words.
     - high
     - A third flop of the side's own clock, cleared by the side's own
       reset, follows the two that the other side's reset clears and
       drives all of that side's logic, its pointer clears included. The
       write-side chains of the command and record FIFOs run on
       ``clk_a4`` and ``clk_a2``, and transmit events are taken only while
       the ingress sees ``clk_tx`` alive (specification, sections 1.3 and
       2.2).
     - ``make crossing-sim``, run ``peer_reset``: core resets swept over a
       ``clk_tx`` edge while port 0 sends, and port 0 receive resets swept
       over the core edges after both ports end a copy of one frame.
   * - R81
     - With ``LEAD_TIME`` 20,000 ns and a DMA latency of 10,392 ns, port 0
       freed about 500 staging words at once some 0.2 us before a
       1,522-byte frame was dispatched: a frame sent past a closed gate
       freed the three frames sent ahead of it, or three frames were
       dropped at their drop limit. The freed-word count returned one word
       per ``clk_tx`` cycle, and the port held its last event until the
       count had caught up, so G2 stayed shut and the dispatcher saw 54
       words of room for 7.4 us. The frame started 2.9 us late in every
       cycle, or was dropped with a ``DROP_LIMIT`` of 1 us.
     - high
     - The freed pointer crosses whole by handshake on ``clk_a2`` (R83),
       so the room that the dispatcher sees follows it while G2 is shut,
       and every word freed reaches the dispatcher within 116 ns of the
       free. Events do not wait for the handshake (specification, sections
       6, 10 and 14.3).
     - ``queue`` run (``launch_after_bulk_free``, variants 1 to 4): every
       launch of both ports within four ``clk_tx`` cycles, and only the
       frames meant to be dropped counted in ``TX_DROPPED_0``. ``make
       bench-depths`` runs it at queue depths 48, 64 and 80.
   * - R82
     - The freed count in 16-word blocks read the room low by the freed
       pointer's offset within its block, up to 15 words, for as long as
       the oldest frame waited. A 1,522-byte frame waiting for its launch
       then left room for one segment of the next frame instead of two in
       4 of 6 cycles. A 240-byte frame that fitted the 64 words free
       behind a frame at a closed gate was requested only when that frame
       left, about 14.4 us later, and port 1's 1,522-byte frame, whose
       data then came behind it, started 9 and 14 ``clk_tx`` cycles late
       in 2 of 6 cycles.
     - medium
     - The freed pointer crosses whole by handshake (R83), so the room is
       exact within 116 ns of a free and nothing rounds it (specification,
       sections 6 and 14.6).
     - ``queue`` run (``launch_after_bulk_free`` variant 4,
       ``next_frame_behind_maximum_frame``): over six cycles the 240-byte
       frame is requested within 1 us of the last host beat before it and
       every launch of both ports starts within four ``clk_tx`` cycles, and
       two requests of the next frame come before the waiting maximum
       frame starts, with the freed pointer at a different offset within
       its block in each cycle. ``make bench-depths`` runs both at queue
       depths 48, 64 and 80.
   * - R83
     - The freed-word count of R82 gained one word per ``clk_tx`` cycle,
       fewer than the ingress can write, so frames dropped in bulk faster
       than that let it trail the freed pointer without bound. Once the
       write pointer led it by 1,024 words, the word used figure wrapped to
       near zero and the ingress took it as the smaller figure. With 29
       class 0 frames of 1,522 bytes dropped at a closed gate every 5.6 us,
       port 0 showed 512 words of room while a 1,522-byte frame waited for
       its launch, 826 words were requested of the 512-word buffer, and the
       waiting frame left at its launch time with a good FCS and another
       frame's bytes.
     - high
     - The port passes its exact freed pointer by a request and acknowledge
       toggle handshake on ``clk_a2`` and holds it while the request is in
       flight, and the ingress takes the room from its copy. No room is
       shown that is not free, for frees at any rate, and a free reaches
       the dispatcher within 116 ns. Neither Gray count remains
       (specification, sections 6, 10, 14.3 and 14.6).
     - ``queue`` run (``room_after_drops_faster_than_clk_tx``): two cycles
       of that input, every request of port 0 within the 512 words that
       the bench counts as staged or requested, the waiting frame sent on
       time with its own bytes, and every class 0 frame dropped and
       counted in ``TX_DROPPED_0``. ``make bench-depths`` runs it at queue
       depths 48, 64 and 80.
