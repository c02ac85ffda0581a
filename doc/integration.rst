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
Gigabit TSN ports. It is one hard block, ``sugarberry_tsn``, in sky130hd
with eight SRAM macros, placed between the DMA engine of the SoC on its west
edge and two Gigabit MACs on its east edge. Its ports, packets, registers
and tables are given in the Sugarberry-TSN interface description, and its
architecture in the Sugarberry-TSN specification.

Every figure in these notes comes from the final layout of run r23a or
from the hand-off views that its sign-off run r23b rebuilt from that layout
(views of run r23b), unless the text names another run.

2 Outline and pins
==================

The outline below is fixed at RTL freeze. The SRAM rows lie along the north
and south edges of the core and the logic band between them.

.. table:: Outline, run r23a

   ==========  ==========  ===========  =======================
   Outline     Width (um)  Height (um)  Origin
   ==========  ==========  ===========  =======================
   Die         2,900.76    1,936.64     (0, 0)
   Core        2,896.16    1,931.20     (2.30, 2.72)
   ==========  ==========  ===========  =======================

Every signal pin is a met3 rectangle of 0.80 x 0.30 um on the west or east
edge of the die, at a pitch of 1.36 um or a multiple of it. The north and
south edges carry no pin. The pin groups are listed below with the
y-coordinates of their centres and their timing budgets. A budget is the
external delay that the SoC may use on the path, measured from the mean
clock arrival at the block's registers.

.. table:: Pin map by edge, run r23a

   ================================  =======  ===========================  ================  ===================
   Pins                              Edge     y (um)                       Clock             External budget
   ================================  =======  ===========================  ================  ===================
   ``clk_core``                      west     18.02                        --                --
   ``scan_in[4:1]``                  west     477.70 to 481.78             ``clk_core``      40% of 40 ns
   ``test_mode``                     west     491.30                       static            none
   ``rst_core_n``                    west     504.90                       asynchronous      none
   ``s_axis_tx_*``                   west     734.74 to 911.54             ``clk_core``      4.8 ns in and out
   ``scan_out[4:0]``                 west     736.10 to 741.54             ``clk_core``      40% of 40 ns
   ``dma_req_*``                     west     828.58 to 1,356.26           ``clk_core``      4.8 ns in and out
   ``m_axis_rx_*``                   west     1,118.26 to 1,407.94         ``clk_core``      4.8 ns in and out
   ``irq``                           west     1,142.74                     ``clk_core``      4.8 ns
   ``scan_in[0]``                    west     1,462.34                     ``clk_core``      40% of 40 ns
   ``scan_en``                       west     1,463.70                     static            none
   ``mac1_tx_*``                     east     513.06 to 586.50             ``clk_tx``        7.2 ns in and out
   ``mac1_rx_*``                     east     742.90 to 770.10             ``clk_rx1``       7.2 ns
   ``rst_rx1_n``                     east     806.82                       asynchronous      none
   ``clk_rx1``                       east     895.22                       --                --
   ``clk_tx``                        east     896.58                       --                --
   ``rst_tx_n``                      east     897.94                       asynchronous      none
   ``scan_out[7:5]``                 east     899.30 to 902.02             chain clock       40% of 40 ns
   ``scan_in[7:5]``                  east     903.38 to 1,054.34           chain clock       40% of 40 ns
   ``mac0_tx_*``                     east     1,055.70 to 1,084.26         ``clk_tx``        7.2 ns in and out
   ``mac0_rx_*``                     east     1,373.94 to 1,401.14         ``clk_rx0``       7.2 ns
   ``rst_rx0_n``                     east     1,417.46                     asynchronous      none
   ``clk_rx0``                       east     1,471.86                     --                --
   ================================  =======  ===========================  ================  ===================

Within its group the pin placer sets each pin by the placement, so the
positions can move between layouts. The exact position of every pin is in
the LEF abstract (section 9). Every output is driven by one buffer, and
every data input drives one, so most pin capacitances in the Liberty model
are those of single buffer inputs (3.0 to 5.1 fF at tt). The exceptions are
``test_mode`` (20 fF), ``scan_en`` (15 fF), ``rst_core_n`` (13 fF) and
``mac0_tx_tready`` (12 fF).

3 Power
=======

The grid has met4 straps running north and south at a pitch of 27.14 um and
met5 straps running east and west at 27.2 um per rail, 1.6 um wide. met5
crosses every macro. The standard cells use ``VPWR`` and ``VGND``, and the
macros ``vccd1`` and ``vssd1``, which join the same grid. The block has no
power ring of its own.

The SoC ring must join every met5 strap at both its west and its east end.
The abstract gives each strap end as a 1.6 x 1.6 um pin square at the die
edge. The strap ends are listed below.

.. table:: met5 strap ends, run r23a

   ======  =======  ======================================  ========================
   Rail    Straps   Centre y (um)                           Pin squares, x (um)
   ======  =======  ======================================  ========================
   VPWR    71       29.92 + 27.2 k, k = 0 to 70             0 to 1.6, 2,899.16 to
                                                            2,900.76
   VGND    71       16.32 + 27.2 k, k = 0 to 70             as VPWR
   ======  =======  ======================================  ========================

The static IR drop was judged with the block fed at exactly these 142 strap
ends of each rail, at the typical corner, against a limit of 3% per rail.
The sign-off of run r23b read 0.26% on VGND and 0.27% on VPWR (4.66 and
4.80 mV, at ``u_stream0.u_macro``) at 96.3 mW. A ring that joins fewer
strap ends gives a larger drop than this figure, so such a feed must be
judged again.

4 Clocks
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

Each clock enters at its pin (section 2) and reaches its registers through
the block's own tree. Because the port budgets count from the mean clock
arrival at the block's registers, the SoC must balance its own tree to the
insertion delays below. They are the mean arrival over each clock's
registers, from the pin with an ideal edge, as the timing model gives them
(views of run r23b, mode ``func``).

.. table:: Insertion delay from the clock pin, views of run r23b

   ==============  ==========  ==========  ==========
   Clock           ss (ns)     tt (ns)     ff (ns)
   ==============  ==========  ==========  ==========
   ``clk_core``    3.189       1.788       1.208
   ``clk_tx``      3.036       1.655       1.099
   ``clk_rx0``     2.866       1.542       1.017
   ``clk_rx1``     3.182       1.716       1.130
   ==============  ==========  ==========  ==========

The corners are ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
-40 C). The block's SDC assumes a ``sky130_fd_sc_hd__clkbuf_8`` driving each
clock pin, which added about 0.07 ns at ss to these figures in run r19d.

The trunk report of ``clk_core`` gives its spread over the 10,212 flops of
the domain, with arrivals midway between the early and the late edge. The
figures below include that driver.

.. table:: clk_core tree, trunk report of run r23a

   ======  ==========  ==========  ==========  ====================
   Corner  Mean (ns)   Min (ns)    Max (ns)    Domain spread (ns)
   ======  ==========  ==========  ==========  ====================
   ss      3.360       3.141       3.482       0.342
   tt      1.884       1.715       1.967       0.252
   ff      1.274       1.143       1.332       0.189
   ======  ==========  ==========  ==========  ====================

The target for ``clk_core`` insertion is at most 3.5 ns at ss, which run
r23a meets. The SoC tree must be balanced to the views of the release that
it integrates. The views of release 1.1 (run r16c) gave 2.917 ns at ss for
``clk_core`` and 5.589 ns for ``clk_tx``.

5 Resets
========

The four resets are active low, asserted asynchronously and released through
a synchroniser of the block's own clock. Each must be held low for at least
128 ns (Sugarberry-TSN interface description, section 9), and its clock must
run for at least two cycles after release. They may be asserted and released
in any order, alone or together. A crossing between two domains stays closed
until both are out of reset, so no sequencing is needed for correctness.
Each reset pin is timed as a maximum delay of half its clock's period to its
synchroniser, without clock latency.

At power-up, all four clocks are started, all four resets are held for at
least 128 ns, and they are released. The core then initialises its tables
with ``s_axis_tx_tready`` low (Sugarberry-TSN interface description,
section 7). ``STATUS`` bit 0 shows the end of initialisation and bit 1
shows that ``clk_tx`` is out of reset.

A reset of ``clk_tx`` alone restarts the PTP time at 0 and discards every
launch, so software must set the time again afterwards. A frame that is being
sent stops without ``tlast``, so the MAC transmit client should be reset
together with ``rst_tx_n``. A core reset alone ends a frame that is being sent
with ``tlast`` and ``tuser`` (Sugarberry-TSN interface description, section
9), which the MAC treats as an abort. After a receive reset the port ignores
the client until it is idle or ends a frame.

6 Test mode and scan
====================

``test_mode`` and ``scan_en`` are tied low in the application. In test
``test_mode`` is held high, which opens every clock gate and turns the SRAM
chip selects off, and ``scan_en`` high shifts the chains. The block has
eight scan chains, each on one clock, with 17,882 flops in all. They are
listed below.

.. table:: Scan chains, run r23a

   =====  ==============  ======  ======================  =======================
   Chain  Clock           Flops   ``scan_in`` pin         ``scan_out`` pin
   =====  ==============  ======  ======================  =======================
   0      ``clk_core``    2,042   west, y 1,462.34        west, y 741.54
   1      ``clk_core``    2,042   west, y 481.78          west, y 736.10
   2      ``clk_core``    2,042   west, y 480.42          west, y 738.82
   3      ``clk_core``    2,042   west, y 479.06          west, y 740.18
   4      ``clk_core``    2,042   west, y 477.70          west, y 737.46
   5      ``clk_tx``      3,408   east, y 903.38          east, y 899.30
   6      ``clk_rx0``     2,132   east, y 1,052.98        east, y 900.66
   7      ``clk_rx1``     2,132   east, y 1,054.34        east, y 902.02
   =====  ==============  ======  ======================  =======================

A chain shifts one bit per rising edge of its clock, at up to 25 MHz, with
its data budget at 40% of the 40 ns period. The tester must release the four
reset pins and give every clock at least two edges before a scan shift,
because the reset synchronisers have no test-mode path and are not in the
chains. The pins must then stay released, and every reset stays deasserted
while the chains shift. The chains are stitched in the layout, so
``scan_in`` and ``scan_out`` are connected only in the routed netlist.

7 Host software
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
   ``LEAD_TIME`` must be at least the DMA latency plus 9.6 us
   (Sugarberry-TSN interface description, section 3).
3. Write the streams. For each stream, write word A (offset and phase), then
   word B with the enable bit set. To change a running stream, clear its
   enable bit in word B first, then write word A, wait one window plus
   ``LEAD_TIME`` and 3.2 us, then write the new word B. The wait lets every
   launch queued before the enable bit was cleared leave the queue, so that
   none mixes old and new fields (Sugarberry-TSN interface description,
   section 10).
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

8 DMA and MAC client obligations
================================

8.1 DMA
-------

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
  minus 9.6 us (Sugarberry-TSN interface description, section 3), and sustain one beat in two core cycles while a request is
  outstanding.

Requests are sent only when the block has room for the segment, so
``s_axis_tx_tready`` is low only during reset and initialisation, while a
configuration packet is consumed, for one or two cycles while the staging
region wakes, and while the block passes over the remaining requests of a
frame ended early by ``tlast`` (Sugarberry-TSN interface description, section
2.1). A packet is consumed only as fast as its responses leave ``m_axis_rx``,
so frame data behind it waits while ``m_axis_rx_tready`` is low.

On receive, DMA reassembles frames by ``m_axis_rx_tid`` (0 and 1 for the
ports, 2 for configuration responses). A frame whose last beat has
``tuser`` set must be discarded. This marks FCS errors, overflows and the
second good copy of a replicated frame. ``m_axis_rx_tready`` should stay high.
Each port's receive FIFO rides out about 0.9 us of stall at line rate
(Sugarberry-TSN specification, section 14.5), and a longer stall cuts the
frame in progress and drops the following frames as overflow.

8.2 MAC clients
---------------

Each MAC client is a 16-bit AXI4-Stream per direction (Sugarberry-TSN
interface description, section 1). The MAC adds preamble and FCS on transmit
and removes the FCS on receive, so frames on the clients are 60 to 1,522
bytes, or 1,528 bytes with an R-tag.

Transmit. The MAC must honour ``tkeep[1:0]`` on the last beat, so that odd
lengths are sent exactly. Once a frame has started, its beats follow without
gaps while ``tready`` is high, and the MAC should hold ``tready`` high for a
whole frame, because a frame that cannot start within ``DROP_LIMIT`` of its
launch is dropped, and one whose beat waits on ``tready`` past that time is
ended with an abort. A last beat with ``tuser`` set is an abort, and the MAC
must end that frame with a bad FCS. The launch latency is measured to the
first beat on the client, which the block presents by the third ``clk_tx``
edge after the launch time against a limit of four, so the MAC's own delay to
the wire adds to it.

Receive. There is no ``tready``, so the MAC may send a beat in every cycle of
its recovered clock. ``tuser`` on the last beat marks an FCS error and
``tkeep[1:0]`` the odd last byte.

9 Hand-off views
================

``make views`` builds the views below from the final database of
``make final`` into ``build/sugarberry_tsn/handoff/``. They are build
products and are not kept in the repository.

.. table:: Hand-off views

   ======================================  =======  =========================================================
   File                                    Format   Contents
   ======================================  =======  =========================================================
   ``sugarberry_tsn.gds``                  GDS      the block with the standard cells and the kit's SRAM
                                                    layouts merged in, pin shapes on datatypes 16 and 20
   ``sugarberry_tsn.lef``                  LEF      outline, 294 met3 signal pins with antenna values,
                                                    obstructions on li1 to met5, met5 supply pins at the
                                                    142 strap ends of each rail
   ``liberty/sugarberry_tsn_func_*.lib``   Liberty  timing model of mode ``func`` at ss, tt and ff, one file
                                                    a corner
   ``sugarberry_tsn.v``                    Verilog  routed netlist with scan chains, without supply pins
   ``sugarberry_tsn.pg.v``                 Verilog  the same netlist with ``VPWR`` and ``VGND`` on every cell
   ``spef/sugarberry_tsn.*.spef``          SPEF     extracted parasitics at ss, tt and ff
   ``func.sdc``, ``shift.sdc``             SDC      constraints of each mode as timed after the tree
   ``trunk/*.rpt``                         text     trunk report at every corner and mode
   ======================================  =======  =========================================================

Both netlists leave out the fill cells. The SPEF files are the extraction of
the repair stage, whose wires the final stage keeps unchanged. Each timing
model was written in a session with its corner alone, from the ``func`` SDC
without its ``set_driving_cell`` lines, so that no driver is counted into
the arcs.

Each output has two clock-to-output groups for the rising edge of its
clock: earliest arrivals in the group with ``sdf_cond : "1'b1"`` and
latest in the other, as the file's header says. A top that reads both
times hold with the earlier and setup with the later. Their tables were
timed in the modelling session at every index (``scripts/output_arcs.py``,
run record r20): clock slews of 0, 0.05, 0.1, 0.2, 0.4 and 0.63 ns and
the clock pin's ``max_transition`` of about 1.0 ns (and 0.22 ns on some
tables), and loads
of the port's own capacitance plus 0, 2.5, 5, 10, 20, 40, 80, 160 and
320 fF, up to the port's ``max_capacitance``. Between those points a
reader interpolates; at ss in run r20a, three probes off the points (7, 30
and 100 fF, clock slews of 0.15, 0 and 0.3 ns) came within 0.0018 ns of
flat timing, either way.

The SDC files give the port delays against a reference register of the
block (``-reference_pin``), as the block was timed after its tree. They also
hold the derates of 5% on cells and nets and 10% on the SRAMs. The delay
arcs of the timing model are written without these derates, while its
setup and hold arcs include them. A top that times the model must therefore
apply the same derates to it.

The views are read back by ``make views-check``, which ``make signoff`` also
runs. Each check prints one PASS or FAIL line and fails the target on a
fault. The results on the views of run r23b are listed below.

.. table:: Read-back of the views of run r23b

   ==============  ====================================================  ==========================================
   Check           Method                                                Result
   ==============  ====================================================  ==========================================
   Abstract        the LEF placed as a macro in an empty top that        PASS: 294 signal pins, 284 feed points
                   instantiates the block, its pins and obstructions     on met5, outline 2,900.76 x 1,936.64 um
                   compared with the final layout and feed points
   GDS             top cell, outline, met1 to met5, pin labels and       PASS: 296 pins labelled, 6 + 2 SRAMs
                   the SRAM cells against the kit's layouts              with the kit's layouts
   Timing model    port slacks of the model in the empty top against     PASS at ss, tt and ff: 568 slacks each
                   the flat final netlist with its SPEF and SDC          within 0.010 ns, worst 0.0001 ns
   SDC             every object that each file names, looked up in       PASS: 304 objects in each of ``func``
                   the final netlist                                     and ``shift``, none unmatched
   ==============  ====================================================  ==========================================

The timing model is compared at input setup and hold and at output setup
and hold of every data and scan port, with port delays taken from the clock
edge at the pin. The tolerance is 0.010 ns. The worst difference was
0.0001 ns at each corner. The check's loads
(10 fF) and clock slew (0) lie on points of the clock-to-output tables, so
the probes off the points above are the measure of the tables between
points. The four reset pins are not compared, because their bound is a
maximum delay without clock latency, while the model gives them recovery arcs that
count the latency inside the block.

10 Keep-outs
============

The abstract blocks the whole outline on li1 and met1 to met5, so the SoC
must place no cell and route no wire over the block. On met3 the
obstruction stops 0.80 um short of the die edge, which is the depth of the
signal pins, and on met5 it stops 1.6 um short of the west and east edges,
which is the size of the strap ends. SoC wires reach the signal pins on met3
and the strap ends on met5 from outside the die only.

The abstract carries the antenna areas of the block's own pin nets, which
the top router should read. No sign-off check of this project has judged
antennas on nets that cross the block edge.

11 Caveats
==========

The SRAM macros come with a typical Liberty only (tt, 1.80 V, 25 C), and
every corner uses it with a derate of 10% each way. Every figure that rests
on an SRAM path is therefore an estimate. This holds for the timing models
at all three corners, whose headers carry an estimate line, and for the
sign-off timing of the block.

The DRC deck of the sign-off saw the SRAMs as black boxes and did not run
its density rules. LVS took the SRAMs as the kit's black boxes too. The
SRAM layouts themselves, the density of the block and the density of the
SoC around it must therefore be checked at the top, with the merged GDS.
