.. ----------------------------------------------------------------------------
.. integration.rst
.. SoC integration notes for Sugarberry-TSN
.. ----------------------------------------------------------------------------

=================================
Sugarberry-TSN integration notes
=================================

1 Block
=======

Sugarberry-TSN is the scheduled talker and listener engine for two redundant
Gigabit TSN ports. It is one hard block, ``sugarberry_tsn``, placed between
the DMA engine of the SoC on its west edge and two Gigabit MACs on its east
edge. The core is 2,899.84 x 1,933.92 um at ``QUEUE_DEPTH`` 48, derived from
the synthesized netlist (Sugarberry-TSN specification, section 14.1). Its
ports, packets, registers and tables are given in the
Sugarberry-TSN interface description, and its architecture in the
Sugarberry-TSN specification.

2 Pins
======

The pin groups, their edges and their timing budgets are listed below. The
budget is the external delay that the SoC may use on each path, measured from
the mean clock arrival at the block's registers.

.. table:: Pin groups

   ===================================  ======================  ================  ===================
   Pins                                 Edge                    Clock             External budget
   ===================================  ======================  ================  ===================
   ``clk_core``                         south-west corner       --                --
   ``s_axis_tx_*``                      west                    ``clk_core``      4.8 ns in and out
   ``m_axis_rx_*``                      west                    ``clk_core``      4.8 ns in and out
   ``dma_req_*``                        west                    ``clk_core``      4.8 ns in and out
   ``irq``                              west                    ``clk_core``      4.8 ns
   ``rst_core_n``, ``test_mode``,       west                    asynchronous      none
   ``scan_en``                                                  or static
   ``scan_in[4:0]``, ``scan_out[4:0]``  west                    ``clk_core``      40% of 40 ns
   ``mac0_tx_*``, ``mac0_rx_*``         east, north part        ``clk_tx``,       7.2 ns in and out
                                                                ``clk_rx0``
   ``clk_tx``                           east, between ports     --                --
   ``mac1_tx_*``, ``mac1_rx_*``         east, south part        ``clk_tx``,       7.2 ns in and out
                                                                ``clk_rx1``
   ``clk_rx0``, ``clk_rx1``             east, with its port     --                --
   ``rst_tx_n``, ``rst_rx0_n``,         east                    asynchronous      none
   ``rst_rx1_n``
   ``scan_in[7:5]``, ``scan_out[7:5]``  east                    own chain clock   40% of 40 ns
   ===================================  ======================  ================  ===================

West pins lie within the height of the logic band, from y = 477 to
y = 1,473 um above the die's south edge. Because the budgets count from the
mean arrival at the block's registers, the SoC must balance its own clock
tree to the block's insertion delay, which is given for each clock in the
trunk report and the Liberty view. The target for ``clk_core`` is at most
3.5 ns. The final layout of run r11 reaches 4.69 ns at ss (2.56 ns at tt and
1.67 ns at ff), so this figure is not final.

3 Clocks
========

The block needs four clocks, all mutually asynchronous. They are listed
below.

.. table:: Clocks

   ==============  ==================================  =========  =============================
   Clock           Source                              Period     Note
   ==============  ==================================  =========  =============================
   ``clk_core``    SoC clock controller                12.0 ns    83.3 MHz, signed off at 12 ns
   ``clk_tx``      Ethernet reference of both MACs     16.0 ns    62.5 MHz
   ``clk_rx0``     receive clock recovered by MAC 0    16.0 ns    62.5 MHz plus or minus
                                                                  100 ppm, timed at 15.998 ns
   ``clk_rx1``     receive clock recovered by MAC 1    16.0 ns    as ``clk_rx0``
   ==============  ==================================  =========  =============================

Both transmit clients share ``clk_tx``, which also clocks the PTP time. In
scan shift all four clock pins run at 25 MHz. A receive clock must run while
its reset is released. If a MAC loses its recovered clock, the SoC must
assert that port's receive reset until the clock is back.

4 Resets
========

The four resets are active low, asserted asynchronously and released through
a synchroniser of the block's own clock. Each must be held low for at least
128 ns (Sugarberry-TSN interface description, section 9), and its clock must
run for at least two cycles after release. They may be asserted and released in any
order, alone or together. A crossing between two domains stays closed until
both are out of reset, so no sequencing is needed for correctness.

At power-up, all four clocks are started, all four resets are held for at
least 128 ns, and they are released. The core then writes its tables for
256 core cycles (3.1 us) with ``s_axis_tx_tready`` low. ``STATUS``
bit 0 shows the end of initialisation and bit 1 shows that ``clk_tx`` is out
of reset.

The reset synchronisers have no test-mode path and are not in the scan
chains. Before a scan shift the tester must release the four reset pins and
give every clock at least two edges. The pins must then stay released, and
every reset stays deasserted while the chains shift.

A reset of ``clk_tx`` alone restarts the PTP time at 0 and discards every
launch, so software must set the time again afterwards. A frame that is being
sent stops without ``tlast``, so the MAC transmit client should be reset
together with ``rst_tx_n``. A core reset alone ends a frame that is being
sent at its next beat with ``tlast`` and ``tuser``, which the MAC treats as
an abort. After a receive reset the port ignores the client until it is idle
or ends a frame.

5 Host software
===============

The host configures the block with configuration packets on ``s_axis_tx``
(Sugarberry-TSN interface description, section 5). Each packet gets one
response on ``m_axis_rx`` with ``tid`` 2. The sequence below brings up the
schedule.

1. Wait for initialisation. A packet sent before it ends is held, so the
   first response (for example a read of ``STATUS``) marks the end.
2. Write ``BASE_TIME``, ``CYCLE_TIME``, ``WINDOW_SHIFT``, ``LEAD_TIME``,
   ``DROP_LIMIT`` and ``RECOVERY_TIMEOUT``. The window
   ``CYCLE_TIME >> WINDOW_SHIFT`` must be at least 4,000 ns, and
   ``WINDOW_SHIFT`` must be large enough that no window plus 3.2 us holds
   more than 48 launches (``QUEUE_DEPTH``).
   ``LEAD_TIME`` must be at least the DMA latency plus 9.2 us.
3. Write the streams. For each stream, write word A (offset and phase), then
   word B with the enable bit set. To change a running stream, clear its
   enable bit in word B first, then write word A, then word B.
4. Write the gate lists into the admin bank of each port (index bit 7 is the
   bank, bank 1 after reset), then write ``GCL_CONTROL`` with the admin list
   lengths and the swap bits. Read ``GCL_CONTROL`` until the pending bits
   clear, which happens at the next cycle start.
5. Set the time with ``TIME_LO``, ``TIME_HI`` and ``TIME_COMMAND`` 1, and set
   ``RATE`` if the reference is not exactly 16 ns.
6. Enable interrupts in ``IRQ_ENABLE``, then set ``TX_ENABLE`` in
   ``CONTROL`` (keeping ``RECOVERY_ENABLE`` as wanted). The schedule starts
   in the first cycle that is aligned with ``BASE_TIME``, which can be up to
   127 cycles later.

Time commands. A set or step discards every queued and staged launch, and the
discarded launches are counted. The servo should therefore adjust ``RATE``,
which keeps the launches, and use steps only for large errors. Four time
commands must never be given within one ``LEAD_TIME``, because the 2-bit
epoch would then repeat while an old frame is still being fetched.

Interrupts. ``irq`` is a level. The handler reads ``IRQ_STATUS`` and the
counters of the groups that are set, and writes 1 to those bits to clear
them.

6 DMA obligations
=================

On transmit, DMA must meet the rules below.

- Answer segment requests in the order they are sent, on ``s_axis_tx``
  with ``tdest`` 0. A segment is the next 256 bytes (32 beats) of the frame
  that the descriptor names, or the remainder at its end, which carries
  ``tlast``.
- Give each stream the segment count that fits its frames in word B. A
  frame of ``n`` bytes has ``ceil(n / 256)`` segments, 1 to 6. Frames are 60
  to 1,522 bytes without FCS, and a frame of a replicated stream carries a
  VLAN tag in bytes 12 to 15 whose low 8 bits of the VLAN ID are the stream
  number.
- Keep ``tkeep`` all ones except on the last beat of a frame, where it is
  contiguous from bit 0.
- Send no frame data without an outstanding request. Configuration packets
  (``tdest`` 1) may go between any two beats.
- Keep the DMA latency, from request to first beat, within ``LEAD_TIME``
  minus 9.2 us, and sustain one beat in two core cycles while a request is
  outstanding.

Requests are sent only when the block has room for the segment, so
``s_axis_tx_tready`` is low only during reset and initialisation, while a
configuration packet is consumed, and for one or two cycles while the staging
region wakes.

On receive, DMA reassembles frames by ``m_axis_rx_tid`` (0 and 1 for the
ports, 2 for configuration responses). A frame whose last beat has
``tuser`` set must be discarded. This marks FCS errors, overflows and the
second good copy of a replicated frame. ``m_axis_rx_tready`` should stay high.
Each port's receive FIFO rides out about 0.9 us of stall at line rate
(Sugarberry-TSN specification, section 14.5), and a longer stall cuts the
frame in progress and drops the following frames as overflow.

7 MAC client obligations
========================

Each MAC client is a 16-bit AXI4-Stream per direction (Sugarberry-TSN
interface description, section 1). The MAC adds preamble and FCS on transmit
and removes the FCS on receive, so frames on the clients are 60 to 1,522
bytes, or 1,528 bytes with an R-tag.

Transmit. The MAC must honour ``tkeep[1:0]`` on the last beat, so that odd
lengths are sent exactly. Once a frame has started, its beats follow without
gaps while ``tready`` is high, and the MAC should hold ``tready`` high for a
whole frame, because a frame that cannot start within ``DROP_LIMIT`` of its
launch is dropped. A last beat with ``tuser`` set is an abort, and the MAC
must end that frame with a bad FCS. The launch latency is measured to the
first beat on the client, which the block presents by the third ``clk_tx``
edge after the launch time against a limit of four, so the MAC's own delay to
the wire adds to it.

Receive. There is no ``tready``, so the MAC may send a beat in every cycle of
its recovered clock. ``tuser`` on the last beat marks an FCS error and
``tkeep[1:0]`` the odd last byte.

8 Hand-off views
================

The Makefile builds the views below from the final routed database.

.. table:: Hand-off views

   ===============  ==========  ==============================================================
   View             Format      Contents
   ===============  ==========  ==============================================================
   layout           GDS         the block merged with the standard cells and SRAM macros
   abstract         LEF         outline, pins, obstructions on met1 to met4, met5 supply straps
   timing model     Liberty     port timing of the block at ss, 1.60 V, 100 C, mode ``func``
   netlist          Verilog     routed gate-level netlist with scan chains
   parasitics       SPEF        extracted parasitics of the routed block
   constraints      SDC         one file per mode, ``func`` and ``shift``
   trunk report     text        insertion, skew and gate-enable slack per region
   ===============  ==========  ==============================================================

The SRAM macros come with typical Liberty only (1.8 V, 25 C). Timing through
them at the slow corner carries a 10% derate, so every figure that rests on
an SRAM path, in the Liberty view and in the sign-off reports, is an
estimate. The scan chains are stitched in the layout, so ``scan_in`` and
``scan_out`` are connected only in the routed netlist.

9 Power
=======

The grid has met4 straps running north-south and met5 straps running
east-west, and met5 crosses every macro. The SoC feeds the block at the ends
of the met5 straps on its west and east edges, where its power ring joins
them. Static IR drop inside the block is at most 3% per rail at the typical
corner, with each SRAM taken at 3 mW. The standard cells use ``VPWR`` and
``VGND``, and the macros ``vccd1`` and ``vssd1``, which join the same grid.
