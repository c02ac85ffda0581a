.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, packets, registers and tables of Sugarberry-TSN
.. ----------------------------------------------------------------------------

=====================================
Sugarberry-TSN interface description
=====================================

1 Ports
=======

Sugarberry-TSN connects the DMA engine of the SoC (west edge) to two Gigabit
MAC clients (east edge). Every data interface follows the AXI4-Stream
handshake: a beat moves on a rising edge of its clock where both ``tvalid``
and ``tready`` are high. The MAC receive clients have no ``tready``. The
ports are listed in the table below.

.. table:: Top-level ports of ``sugarberry_tsn``

   =========================  =====  ===========  ======  ==========================================
   Port                       Dir.   Clock        Width   Function
   =========================  =====  ===========  ======  ==========================================
   ``clk_core``               in     --           1       core clock, 83.3 MHz
   ``clk_tx``                 in     --           1       Ethernet reference, 62.5 MHz
   ``clk_rx0``, ``clk_rx1``   in     --           1       recovered receive clocks, 62.5 MHz
   ``rst_core_n``             in     async        1       core reset, active low
   ``rst_tx_n``               in     async        1       clk_tx reset, active low
   ``rst_rx0_n``,             in     async        1       receive resets, active low
   ``rst_rx1_n``
   ``test_mode``              in     static       1       scan mode: clock gates open, SRAMs off
   ``scan_en``                in     static       1       scan shift enable
   ``scan_in``, ``scan_out``  in,    chain clock  8       scan chains 0 to 7
                              out
   ``s_axis_tx_tdata``        in     clk_core     64      host transmit data
   ``s_axis_tx_tkeep``        in     clk_core     8       byte enables
   ``s_axis_tx_tlast``        in     clk_core     1       last beat of a frame or packet
   ``s_axis_tx_tdest``        in     clk_core     1       0 frame data, 1 configuration packet
   ``s_axis_tx_tvalid``       in     clk_core     1
   ``s_axis_tx_tready``       out    clk_core     1
   ``m_axis_rx_tdata``        out    clk_core     64      host receive data
   ``m_axis_rx_tkeep``        out    clk_core     8
   ``m_axis_rx_tlast``        out    clk_core     1
   ``m_axis_rx_tuser``        out    clk_core     1       frame error, valid with tlast
   ``m_axis_rx_tid``          out    clk_core     2       0 port 0, 1 port 1, 2 configuration response
   ``m_axis_rx_tvalid``       out    clk_core     1
   ``m_axis_rx_tready``       in     clk_core     1
   ``dma_req_valid``          out    clk_core     1       segment request
   ``dma_req_ready``          in     clk_core     1
   ``dma_req_descriptor``     out    clk_core     16      DMA descriptor of the frame
   ``dma_req_stream``         out    clk_core     8       stream number
   ``dma_req_first``          out    clk_core     1       first segment of a frame
   ``irq``                    out    clk_core     1       level interrupt, active high
   ``macN_tx_tdata``          out    clk_tx       16      MAC transmit data, N = 0, 1
   ``macN_tx_tkeep``          out    clk_tx       2
   ``macN_tx_tvalid``         out    clk_tx       1
   ``macN_tx_tready``         in     clk_tx       1
   ``macN_tx_tlast``          out    clk_tx       1
   ``macN_tx_tuser``          out    clk_tx       1       abort, valid with tlast
   ``macN_rx_tdata``          in     clk_rxN      16      MAC receive data
   ``macN_rx_tkeep``          in     clk_rxN      2
   ``macN_rx_tvalid``         in     clk_rxN      1
   ``macN_rx_tlast``          in     clk_rxN      1
   ``macN_rx_tuser``          in     clk_rxN      1       FCS error, valid with tlast
   =========================  =====  ===========  ======  ==========================================

Byte order. Byte ``n`` of a frame travels in lane ``n mod W`` of beat
``n / W``, where ``W`` is 8 on the host streams and 2 on the MAC clients, and
lane ``i`` is ``tdata[8i+7:8i]``. ``tkeep`` is all ones except on the last
beat, where it is contiguous from bit 0. Multi-byte header fields are in
network order (the most significant byte first).

Frames. Every frame on every client is 60 to 1,522 bytes long, odd lengths
included, and excludes the FCS. A frame of a replicated stream carries a VLAN
tag (bytes 12 to 15), and gets a 6-byte R-tag on the MAC clients, so it may
be 1,528 bytes long there. On the MAC receive clients ``tvalid`` stays high
from the first to the last beat of a frame.

Host rate. The block accepts at most one beat in any two consecutive core
cycles on ``s_axis_tx`` and presents at most one beat in any two on
``m_axis_rx``. While it has data and room it keeps that rate, which is
2,667 Mb/s.

2 Transmit
==========

2.1 Segment requests
--------------------

The dispatcher asks DMA for each frame in segments. A segment is the next 256
bytes (32 beats) of the frame that the descriptor names, or the remainder at
its end, which carries ``tlast``. A frame has exactly the number of segments
given in its stream's word B (1 to 6), and the dispatcher issues exactly that
many requests, the first with ``dma_req_first`` set. DMA answers requests in
order on ``s_axis_tx`` with ``tdest`` 0. Requests of one frame are issued in
order, and requests for two ports may interleave. A request is issued only
for a port whose staging buffer has room for the segment, so the host stream
never waits on a full buffer.

The ingress checks each frame as it arrives:

- a frame longer than 1,522 bytes is dropped and counted in
  ``OVERSIZE_DROPPED``;
- ``tlast`` on a beat that does not end the last segment, a last segment
  without ``tlast``, or a ``tdest`` 0 beat with no request outstanding is a
  format error: the frame is dropped, the beat is consumed, and
  ``FORMAT_ERRORS`` counts it.

The remaining requests of a frame ended early by tlast get no data. The
ingress passes over them at one per core cycle, and a beat for a later
request that arrives before it has done so holds ``s_axis_tx_tready`` low
until then.

Configuration packets (``tdest`` 1) may arrive between any two beats of
frame data. The ingress passes them to the configuration block and goes on
with the segment afterwards.

2.2 Launch
----------

A staged frame of port ``p`` is eligible when the PTP time is at or past its
launch time and bit ``tc`` (its traffic class) of the port's gate states is
1. Each port holds up to four staged frames and releases the eligible one
with the earliest launch time, ties in staging order, so that a frame behind
a closed gate does not hold back a frame of another class. A frame that has
been sent, dropped or flushed no longer takes one of the four places.
Frames are released one at a time, and a frame that has started completes,
unless the drop limit, a time change or a core reset ends it early (below
and section 9).

Latency. A frame counts as staged once its record has reached ``clk_tx``. If
the frame was staged at least four ``clk_tx`` cycles before its launch time
and port ``p`` is not sending another frame, the first beat of an eligible frame is on
``macN_tx_tdata`` with ``tvalid`` high no later than the fourth rising edge
of ``clk_tx`` after the edge at which the PTP time first reaches its launch
time (or at which its gate opens, whichever is later). Beats of one frame
follow without gaps while ``tready`` is high.

Drop limit. A frame that has not started when the PTP time reaches its
launch time plus ``DROP_LIMIT`` is dropped and counted in ``TX_DROPPED_p``.
A frame has started once its first beat is presented with ``tvalid`` high,
whether or not ``tready`` is high. A frame that has started is ended early
and counted in ``TX_DROPPED_p`` if its beat waits on ``tready`` low at any
``clk_tx`` edge at or past that time. A ``DROP_LIMIT`` of 0 disables both.

Time changes. A time set or step (``TIME_COMMAND``), or a reset of
``clk_tx``, discards every launch that was computed from the old time. Queue
entries and frames not yet requested are counted in ``FLUSHED_LAUNCHES`` (a
launch that the walker holds for insertion at that moment is discarded
without being counted), and frames already requested or staged in
``TX_FLUSHED``. A frame counts as requested once its first segment is
chosen, even while that request waits. A frame that is being transmitted
when its time changes is ended early and counted in ``TX_FLUSHED``. A frame
that ends within seven ``clk_tx`` cycles before ``rst_tx_n`` is asserted may
count in ``TX_FLUSHED`` instead of ``TX_FRAMES_p``. A replicated frame counts once
for each port in ``TX_FLUSHED``, ``TX_DROPPED_p`` and ``TX_FRAMES_p``. The
epoch has two bits, so at most three time commands may be given within one
``LEAD_TIME``.

Early end. A frame that is ended early keeps the beat that it presents
unchanged until that beat is taken, and its next beat carries ``tlast`` and
``tuser`` (abort). If the beat presented is already the frame's last, the
frame ends with that beat and counts as it shows, in ``TX_FRAMES_p``
without ``tuser`` and in ``TX_FLUSHED`` with it.

Enables. Clearing ``TX_ENABLE`` stops further sweeps, and launches already
queued or staged are still sent. Likewise, launches queued before a stream's
enable bit is cleared are still sent.

R-tag. A frame of a replicated stream is sent on both ports, with the 802.1CB
R-tag inserted after its VLAN tag, at byte 16:

.. table:: R-tag bytes

   =======  ===================================
   Bytes    Contents
   =======  ===================================
   16, 17   0xF1, 0xC1
   18, 19   0x00, 0x00
   20, 21   sequence number, high byte first
   =======  ===================================

The bytes that followed byte 15 move up by six. Frames of other streams are
sent unchanged, on the port named in word B.

3 Schedule
==========

The schedule repeats every ``CYCLE_TIME`` ns from ``BASE_TIME``. Cycle ``n``
(n >= 0) starts at ``S(n) = BASE_TIME + n * CYCLE_TIME``. Each cycle is
divided into ``2^WINDOW_SHIFT`` launch windows of ``L = CYCLE_TIME >>
WINDOW_SHIFT`` ns. Window ``w`` holds the offsets from ``w * L`` to
``(w + 1) * L - 1``, and the last window also every larger offset.

The executed-cycle counter ``X`` (23 bits) is 0 after a core reset and
increases by one after each cycle that the walker executes. In executed cycle
``n``, stream ``s`` with period exponent ``k`` launches if ``X mod 2^k`` equals
``phase mod 2^k``. Its launch time is ``S(n) + offset`` and its sequence
number is ``(X >> k) mod 2^16``.

Alignment. ``X mod 128`` always equals ``n mod 128``. When the schedule
starts (``TX_ENABLE`` and at least one enabled stream), and after each time
set or step, the walker chooses the first cycle ``n`` whose first sweep can
still begin in time and for which ``n mod 128`` equals ``X mod 128``. Cycles
before it are skipped. Phases therefore stay aligned with ``BASE_TIME`` and
sequence numbers stay continuous, at the cost of waiting up to 127 cycles.
Before ``BASE_TIME``, cycle 0 is the first cycle.

Sweeps. The walker reads all 256 entries of the stream table for each window,
one per core cycle, and inserts into the queue every enabled stream that
launches in that cycle with an offset in that window. The sweep of a window
that opens at time ``T`` starts at ``T - LEAD_TIME - 3,200 ns`` or as soon as
the previous sweep ends. A new ``LEAD_TIME`` applies from the next sweep, and
no window is swept twice. A launch inserted when the time has already passed
``launch - LEAD_TIME`` is counted in ``LATE_LAUNCHES`` and is still sent.
Lateness is judged on the core's time snapshot, which is up to 150 ns old.
The queue holds ``QUEUE_DEPTH`` entries; when it is full the walker waits.

Dispatch. The dispatcher removes the head of the queue once the time reaches
``launch - LEAD_TIME`` and fetches the frame. ``LEAD_TIME`` must be at least
the DMA latency plus 9.6 us, which covers the fetch of a 1,522-byte frame for
each port at one launch time, the age of the time snapshot and the block's
own delays (Sugarberry-TSN specification, section 14.3). At the reset value of 20,000 ns the DMA latency may therefore be
up to 10.4 us.

4 Receive
=========

Each received frame is classified on bytes 12 to 21:

.. table:: Receive classification

   ==========================================  ==========================================
   Bytes                                        Treatment
   ==========================================  ==========================================
   12-13 = 0x88B5                               dropped, ``RX_CONFIG_DROPPED_p``
   12-13 = 0x8100 and 16-17 = 0x88B5            dropped, ``RX_CONFIG_DROPPED_p``
   12-13 = 0x8100 and 16-17 = 0xF1C1            R-tag removed, sequence recovery
   anything else, or a frame under 22 bytes     forwarded unchanged
   ==========================================  ==========================================

The stream of a tagged frame is byte 15 (the low 8 bits of the VLAN ID), and
its sequence number is bytes 20 and 21.

Recovery. With ``RECOVERY_ENABLE`` set, each stream keeps a recovery sequence
number ``R``, a 32-bit history ``H`` (bit ``i`` set when ``R - i`` has been
received) and a take-any flag. For a frame with sequence number ``s``, let
``d`` be ``s - R`` as a signed 16-bit number:

- with take-any set, or when more than ``RECOVERY_TIMEOUT`` units of 65,536
  ns have passed since the time in history word B (section 7), the frame is
  accepted;
- if ``d >= 32`` or ``d <= -32`` the frame is a rogue: it is dropped and
  counted in ``RX_ROGUE``;
- if ``d <= 0`` and bit ``-d`` of ``H`` is set, it is a duplicate: it is
  dropped and counted in ``RX_DUPLICATES``;
- otherwise it is accepted.

An accepted frame is forwarded. The history is written only when a forwarded
frame ends without error, and take-any is then cleared. Take-any and the
timeout are judged again at the good end. If either holds, ``R`` becomes ``s``
and ``H`` 1. Otherwise ``s`` is entered into the stream's history as it stands
at the frame's end, not as it stood at its header (for ``d > 0`` against the
``R`` of that moment, ``H`` shifts by ``d``, bit 0 is set and ``R`` becomes
``s``). A frame that ends with an error leaves the history unchanged, so the
other port's copy can still be accepted. While one copy of a sequence number
is being forwarded, the other port's copy is forwarded too. Every good end of
an unmarked copy marks the other port's copy of the same stream and number, if
one is in flight, as the second copy, whether or not the end writes the
history: it ends with ``tuser`` set and writes nothing, so DMA keeps exactly
one. The order of two ends is the order in which their last beats leave the
crossing FIFOs, which the host can see reversed by up to a few beats of
interleaving. An unmarked good end whose number is already in ``H``, or has
left the window, writes nothing, and its frame is delivered without ``tuser``.
Two good ends in the same core cycle are entered one after the other, port 0
first. When both ports present the same stream in one core cycle, port 0 is
served first. With ``RECOVERY_ENABLE`` clear, tagged frames are forwarded with
the R-tag removed. A change of ``RECOVERY_ENABLE`` applies to frames decided
after it. While ``clk_tx`` is in reset, recovery uses the last time seen
before it.

Forwarding. The first beat of each frame waits for the recovery decision, so
a dropped frame is dropped whole. Other beats are forwarded as they arrive.
The two ports and the configuration responses are interleaved beat by beat on
``m_axis_rx``, told apart by ``tid``. ``tuser`` on the last beat is set for a
frame that ended with an FCS error, was cut short by an overflow, or is the
second good copy.

Overflow. Each port's crossing FIFO holds 16 beats, and one entry is kept for
the end of a frame. If a frame finds the FIFO full, it is ended there with
``tuser`` set, and the following frames of that port are dropped whole until
a whole frame fits again. Each such frame counts once in ``RX_OVERFLOW_p``.

5 Configuration packets
=======================

The host writes configuration as packets on ``s_axis_tx`` with ``tdest`` 1.
Beat 0 holds bytes 0 to 7 (destination and the start of the source address),
beat 1 bytes 8 to 15, of which bytes 12 and 13 must be the EtherType 0x88B5
and bytes 14 and 15 are a tag that is returned. Each further beat is one
command. A packet with another EtherType, or shorter than two beats, is
discarded and counted in ``CONFIG_DISCARDED``, and gets no response.

.. table:: Command beat

   ==========  ================================================
   Bits        Field
   ==========  ================================================
   63:60       opcode: 1 write, 2 read
   59:56       space (table 1)
   55:48       reserved, ignored
   47:32       index
   31:0        write data
   ==========  ================================================

Commands run in order, and each completes before the next starts. Every
packet gets one response packet on ``m_axis_rx`` with ``tid`` 2. The response
echoes beats 0 and 1 with their ``tkeep``, then gives one beat for each
command, with ``tlast`` on the final beat.

.. table:: Response beat

   ==========  ================================================
   Bits        Field
   ==========  ================================================
   63:60       opcode of the command
   59:56       space
   55:52       status: 0 done, 1 bad opcode or partial beat,
               2 bad space or index, 3 refused
   51:48       0
   47:32       index
   31:0        read data, 0 for a write
   ==========  ================================================

A command with status 1 is not carried out, and its answer carries the
opcode, space and index as received and 0 in bits 31:0. Status 1 takes
precedence over 2 and 3.

.. table:: Spaces (table 1)

   =====  ======================  ==========  ===============================
   Space  Contents                Indices     Access
   =====  ======================  ==========  ===============================
   0      registers               0 to 0x29   as in section 6
   1      stream word A           0 to 255    read, write
   2      stream word B           0 to 255    read, write
   3      gate list, port 0       0 to 255    write admin bank, read both
   4      gate list, port 1       0 to 255    write admin bank, read both
   5      history word A          0 to 255    read, write
   6      history word B          0 to 255    read, write
   =====  ======================  ==========  ===============================

A write to a gate-list entry of the operating bank, or to either bank of a
port whose swap is pending, is refused (status 3). Other indices and spaces
give status 2.

6 Registers
===========

Registers are 32 bits wide, and bits that the table does not name read as
0. Writes to read-only registers are ignored with status 0, and indices that
the table does not list give status 2. Table words read back as written
(a segment count of 0 reads as 0 and acts as 1). The registers are listed below with their reset values.

.. table:: Registers (space 0)

   =====  =====================  ====  =============  ==================================================
   Index  Name                   Acc.  Reset          Function
   =====  =====================  ====  =============  ==================================================
   0x00   ID                     RO    0x53544E31     block identifier
   0x01   CONTROL                RW    0x00000004     bit 0 TX_ENABLE, bit 2 RECOVERY_ENABLE
   0x02   IRQ_STATUS             W1C   0              one bit per event group (table 7)
   0x03   IRQ_ENABLE             RW    0              ``irq`` = OR of IRQ_STATUS AND IRQ_ENABLE
   0x04   BASE_TIME_LO           RW    0              schedule base time, ns, bits 31:0
   0x05   BASE_TIME_HI           RW    0              bits 63:32
   0x06   CYCLE_TIME             RW    1,000,000      ns; ``CYCLE_TIME >> WINDOW_SHIFT`` >= 4,000
   0x07   WINDOW_SHIFT           RW    0              bits 2:0, windows per cycle = 2^WINDOW_SHIFT
   0x08   LEAD_TIME              RW    20,000         ns
   0x09   DROP_LIMIT             RW    100,000        ns, 0 disables drops
   0x0A   TIME_LO                RW    0              operand of TIME_COMMAND, bits 31:0
   0x0B   TIME_HI                RW    0              bits 63:32
   0x0C   TIME_COMMAND           WO    --             1 set time to TIME, 2 step time by TIME (signed),
                                                      other values are ignored. Reads as 0.
   0x0D   RATE                   RW    0x10000000     ns per clk_tx cycle, 8.24 fixed point
   0x0E   GCL_CONTROL            RW    0              see below
   0x0F   RECOVERY_TIMEOUT       RW    0              bits 13:0, units of 65,536 ns, 0 disables
   0x10   ENABLED_STREAMS        RO    0              streams with the enable bit set
   0x11   TIME_SNAPSHOT_LO       RO    --             PTP time as seen by the core, bits 31:0
   0x12   TIME_SNAPSHOT_HI       RO    0              bits 63:32, taken with the read of 0x11.
                                                      Reads 0 until 0x11 has been read.
   0x13   STATUS                 RO    --             bit 0 initialised, bit 1 clk_tx alive,
                                                      bits 3:2 epoch
   0x18   LATE_LAUNCHES          RO    0              counters, 32 bits, wrapping
   0x19   FLUSHED_LAUNCHES       RO    0
   0x1A   TX_DROPPED_0           RO    0
   0x1B   TX_DROPPED_1           RO    0
   0x1C   TX_FLUSHED             RO    0
   0x1D   TX_FRAMES_0            RO    0
   0x1E   TX_FRAMES_1            RO    0
   0x1F   OVERSIZE_DROPPED       RO    0
   0x20   FORMAT_ERRORS          RO    0
   0x21   CONFIG_DISCARDED       RO    0
   0x22   RX_CONFIG_DROPPED_0    RO    0              16 bits
   0x23   RX_CONFIG_DROPPED_1    RO    0              16 bits
   0x24   RX_OVERFLOW_0          RO    0              16 bits
   0x25   RX_OVERFLOW_1          RO    0              16 bits
   0x26   RX_DUPLICATES          RO    0
   0x27   RX_ROGUE               RO    0
   0x28   RX_FRAMES_0            RO    0              frames forwarded from port 0, with or
                                                      without ``tuser``
   0x29   RX_FRAMES_1            RO    0
   =====  =====================  ====  =============  ==================================================

GCL_CONTROL. Bits 7:0 and 15:8 are the admin list lengths of ports 0 and 1
(0 meaning all gates open). A length above 128 reads back as written and acts
as 128. Writing 1 to bit 16 or 17 requests a
swap for port 0 or 1. Reading bits 16 and 17 gives the pending swaps, and
bits 18 and 19 the operating banks. A swap takes effect at the next cycle
start on ``clk_tx``: the admin bank becomes the operating bank with the admin
length that was in GCL_CONTROL when the swap was requested, and the pending
bit clears. A length written while the swap is pending applies at the next
swap.

Time. TIME_COMMAND 1 sets the PTP time to TIME and clears its fraction.
TIME_COMMAND 2 adds TIME as a signed number. Each command changes the epoch
(STATUS bits 3:2), which discards the launches of the old time (section 2.2).
The PTP time advances by RATE every ``clk_tx`` cycle. Time commands and the
clk_tx settings (RATE, BASE_TIME, CYCLE_TIME, DROP_LIMIT, list lengths, swaps)
take effect on ``clk_tx`` within 40 ``clk_tx`` cycles of the last beat of
their packet or of the last beat of the packet's response, whichever is later.
After ``rst_tx_n`` is released the time counts from 0 within three ``clk_tx``
cycles. A reset of ``clk_tx`` alone restarts the time at 0, changes the epoch,
and the configuration block sends RATE, BASE_TIME, CYCLE_TIME, DROP_LIMIT and
the list lengths to ``clk_tx`` again.

Status and counters. STATUS bit 1 clears within two ``clk_core`` cycles of
the assertion of ``rst_tx_n`` and sets within three ``clk_tx`` cycles and
four ``clk_core`` cycles of its release. Each counter shows its event no
later than given below, and a read after that returns it.

.. table:: Counter latency

   ==================================  ================================================  ==========================================
   Counters                            Event                                             Shown
   ==================================  ================================================  ==========================================
   LATE_LAUNCHES                       insertion of a late launch                        before the launch's first request
                                                                                         on ``dma_req``
   FLUSHED_LAUNCHES                    change of STATUS bits 3:2                         within 3 ``clk_core`` cycles
   TX_FRAMES_p, TX_FLUSHED             last beat taken on ``macN_tx`` (sent or           within 3 ``clk_tx`` and 5 ``clk_core``
                                       aborted)                                          cycles
   TX_DROPPED_p, TX_FLUSHED            PTP time reaching launch plus ``DROP_LIMIT``,     within 7 ``clk_tx`` and 5 ``clk_core``
                                       a beat waiting on ``tready`` after it, or a       cycles
                                       frame found with an old epoch
   TX_FLUSHED                          assertion of ``rst_tx_n`` (frames staged, or      within 4 ``clk_core`` cycles
                                       sent and not yet counted)
   TX_FLUSHED                          last beat taken on ``s_axis_tx`` of a frame       1 ``clk_core`` cycle later
                                       that a ``clk_tx`` reset met while it was fetched
   OVERSIZE_DROPPED, FORMAT_ERRORS     last beat of the frame, or a stray beat, taken    1 ``clk_core`` cycle later
                                       on ``s_axis_tx``
   CONFIG_DISCARDED                    packet discarded                                  before any response to a later packet
   RX_CONFIG_DROPPED_p, RX_OVERFLOW_p  word on ``macN_rx`` that decides the frame        within 2 ``clk_rxN`` and 3 ``clk_core``
                                       (bytes 20 and 21, the last word of a shorter      cycles
                                       frame, or the word that finds the FIFO full)
   RX_DUPLICATES, RX_ROGUE             frame dropped by recovery                         before any beat of that port's next
                                                                                         frame on ``m_axis_rx``
   RX_FRAMES_p                         frame forwarded                                   by the edge that loads its last beat
                                                                                         onto ``m_axis_rx``
   ==================================  ================================================  ==========================================

7 Tables
========

Stream table. Each of the 256 streams has two words. The walker reads both
words of an entry in the same cycle.

.. table:: Stream word A (space 1)

   ======  ===========  ===========================================
   Bits    Field        Meaning
   ======  ===========  ===========================================
   24:0    offset       ns from the start of the cycle
   31:25   phase        launch cycle, modulo 2^k
   ======  ===========  ===========================================

.. table:: Stream word B (space 2)

   ======  ============  ===========================================
   Bits    Field         Meaning
   ======  ============  ===========================================
   15:0    descriptor    passed on ``dma_req_descriptor``
   18:16   k             period of 2^k cycles
   19      port          port of a stream that is not replicated
   20      replicate     send on both ports with an R-tag
   23:21   class         traffic class, selects the gate
   24      enable        the stream launches
   27:25   segments      segments per frame, 1 to 6 (0 reads as 1)
   31:28   reserved      0
   ======  ============  ===========================================

Gate lists. Each port has 256 entries in two banks of 128 (index bit 7 is
the bank). At every cycle start the operating list starts at its first entry.
Each entry holds its gate states for its interval, then the next entry
follows. After the last entry, its states hold until the next cycle start.
Before ``BASE_TIME``, and with a list length of 0, every gate is open. Each
entry takes the executor 48 ns. A new gate state applies within two
``clk_tx`` cycles of its due time, later by the delay that shorter entries
before it have left. Each entry adds 48 ns less its length to that delay,
down to none, and the delay never moves the due times of the entries that
follow.
After a time set or step, or a change of ``BASE_TIME`` or ``CYCLE_TIME``,
the executor takes about 70 ``clk_tx`` cycles to find the current cycle,
during which every gate is open or keeps its state. A swap pending when the
executor restarts after a change of the time, ``BASE_TIME`` or
``CYCLE_TIME`` takes effect at that restart.

.. table:: Gate-list entry (spaces 3 and 4)

   ======  ===========  ===========================================
   Bits    Field        Meaning
   ======  ===========  ===========================================
   7:0     states       bit ``t`` set: traffic class ``t`` open
   31:8    interval     ns
   ======  ===========  ===========================================

History. Each stream has a history word A (the 32-bit history ``H``) and a
word B: bits 15:0 the recovery sequence number ``R``, bit 16 take-any, bits
31:17 the time of the last good end that wrote the history, in units of
65,536 ns.

Initialisation. After a core reset the block writes every stream entry as 0
(disabled) and every history entry as empty with take-any set, which takes
about 260 core cycles. Until then ``s_axis_tx_tready`` stays low, no
configuration packet is accepted, and received frames are dropped as
overflow. STATUS bit 0 shows the end of initialisation. The gate lists are
not initialised.

8 Interrupts
============

Each bit of IRQ_STATUS is set when one of its counters advances and is
cleared by writing 1 to it. The bit is set at the ``clk_core`` edge after its
counter shows the event (section 6), bits 5 and 6 one edge later, and
``irq`` follows at the next edge. The clear of ``RX_CONFIG_DROPPED_p`` and
``RX_OVERFLOW_p`` by ``rst_rxN_n`` is not an advance and sets no bit. An
advance of ``RX_CONFIG_DROPPED_p`` or ``RX_OVERFLOW_p`` within 4 ``clk_core``
cycles before ``rst_rxN_n`` is asserted may set no bit.

.. table:: Interrupt groups

   =====  ==========================================================
   Bit    Counters
   =====  ==========================================================
   0      LATE_LAUNCHES
   1      FLUSHED_LAUNCHES, TX_FLUSHED
   2      TX_DROPPED_0, TX_DROPPED_1
   3      OVERSIZE_DROPPED, FORMAT_ERRORS
   4      CONFIG_DISCARDED
   5      RX_CONFIG_DROPPED_0, RX_CONFIG_DROPPED_1
   6      RX_OVERFLOW_0, RX_OVERFLOW_1
   7      RX_ROGUE
   =====  ==========================================================

9 Resets
========

Each of the four resets is asserted asynchronously and released through a
synchroniser of its own clock. Every reset must be held low for at least
128 ns (eight ``clk_tx`` cycles), which clears its domain's logic and the near
side of every crossing it touches. A crossing's far side is held empty, and
its sender sees it full, from the first or second edge of the far side's
clock after the assertion until the third edge after both sides are out of
reset.

.. table:: Effect of each reset alone

   ===============  ==========================================================
   Reset            Effect
   ===============  ==========================================================
   ``rst_core_n``   registers, counters (but for RX_CONFIG_DROPPED_p and
                    RX_OVERFLOW_p, which are kept on ``clk_rxN`` and cleared
                    by ``rst_rxN_n``), queue and request lists return to their
                    reset values; the tables are initialised (section 7);
                    staged frames are discarded on ``clk_tx``, and a frame
                    being sent ends with ``tlast`` and ``tuser`` no later than
                    the third beat after the one presented at the assertion;
                    frames in receive are cut short or dropped as overflow;
                    the gate-list executors keep their operating banks, lists
                    and lengths, and the lengths sent after the reset are
                    admin lengths for the next swap
   ``rst_tx_n``     PTP time to 0, gate lists to all open with bank 0
                    operating and a pending swap cancelled, staged frames
                    lost, a frame in transmission is cut short without
                    ``tlast``, frames being fetched are fetched to their
                    end without being staged; the core changes the epoch
                    (section 2.2) and sends the clk_tx settings again; a
                    time command written meanwhile is dropped but still
                    changes the epoch
   ``rst_rxN_n``    the port's receive logic and FIFO are cleared; a frame
                    being forwarded from that port passes up to two more
                    beats and then ends with an added one-byte beat
                    (``tkeep`` 0x01) carrying ``tlast`` and ``tuser``, and
                    one of which no beat was forwarded yet is dropped; if
                    the client is in the middle of a frame when the port
                    leaves reset, the rest of that frame is discarded
                    without a count
   ===============  ==========================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tx_tready`` is low during a core reset and its initialisation, and
``macN_tx_tvalid`` is low during a ``clk_tx`` reset. ``m_axis_rx_tvalid``
and ``dma_req_valid`` are low during a core reset. After a core reset the
configuration block changes the epoch and sends its reset settings to
``clk_tx``, as after a ``clk_tx`` reset.

10 Requests that meet
=====================

The outcome where two requests meet on one address or resource is listed
below.

.. table:: Concurrent requests

   ====================================================  ==================================================
   Case                                                  Outcome
   ====================================================  ==================================================
   Both ports present the same stream in one cycle       port 0 is decided first; port 1 sees its result
   Configuration write to the stream entry that the      the write waits one cycle; the walker reads the old
   walker reads in that cycle                            word, and the next sweep the new one
   Configuration write to a history entry that           the write completes first, and the recovery decision
   recovery reads                                        uses the written word
   Configuration write to a gate-list entry              only the admin bank can be written; the executor
                                                         reads only the operating bank
   Gate-list swap                                        takes effect at the next cycle start; writes to that
                                                         port's list are refused until then
   Time set or rate change with launches queued          a set or step discards them (section 2.2); a rate
                                                         change keeps them
   Segments and configuration packets on ``s_axis_tx``   packets may come between any two beats; each is
                                                         consumed whole before frame data goes on
   Frame whose gate is closed at its launch time         waits for the gate up to ``DROP_LIMIT``; other
                                                         classes on the port go ahead of it
   Word A and word B of one stream written by two        the walker can see one new and one old word; disable
   commands                                              the stream in word B before changing word A. Port,
                                                         class and replicate flag are taken at the sweep,
                                                         descriptor and segment count when the launch leaves
                                                         the queue
   ====================================================  ==================================================
