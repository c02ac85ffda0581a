.. ----------------------------------------------------------------------------
.. r17_power_placement.rst
.. Clock power, port-clock placement and scan restitch
.. ----------------------------------------------------------------------------

=====================================================================
Run r17: clock power, port-clock placement and the scan restitch
=====================================================================

1 Cause
=======

Release 1.1 (run r16b, commit d477f00) met every target but spent power
and area without need. Its clock network drew 29.08 of 66.38 mW at full
load and 6.91 of 8.80 mW at idle (``make idle-power``, tt, routed
extraction). The port clocks' trees had been built from the library's
general buffers: 1,440 buf_16, 192 buf_12 and 259 buf_8, with leaves of 11
loads on average and 388 leaves under four. The placer had put
``u_ptp_clock`` and both gate control executors in the west strip, 1.4 to
2.4 mm from the gate lists that they read every ``clk_tx`` cycle, and
``u_rx_port0`` across the band and into the north strip, so that the views
gave port-clock insertions of 5.589 ns (``clk_tx``), 4.281 ns and
4.874 ns at ss. The chains were stitched before the trees, and 2,666 of
the 2,954 hold buffers drove scan data inputs.

2 Changes
=========

- Placement regions for every port-clock unit, from the nets between units,
  SRAM ports and pins (``make unit-nets``; Sugarberry-TSN specification,
  section 12.3). The ``clk_tx`` units sit over the read ports that they use,
  the snapshot beside the A1 tap, the receive ports beside their FIFOs'
  write side and the capture stages at their pins. These regions stay
  through the second placement pass.
- A spine for each port clock (``flow/port_spines.tcl``): clkinv_16
  inverters from the pin through the middle of the clock's loads, each port
  gate copied so that a copy's loads span at most 400 um and hold at most
  300 flops, each copy on tap inverters of its own.
- Clock cells only: the data buffers are barred while the trees are built,
  and every clock cell is kept from timing repair, which had turned
  clkbuf_16 into buf_16. Leaves hold up to 24 sinks: clkbuf_8 below the
  port gates and inferred gates, clkinv_8 in the regional subtrees, whose
  slew aim is 0.3 ns. An inferred gate with at most 16 loads within 150 um
  drives them itself, and every other gate sits at the middle of its loads.
- The chains are stitched again in the tree stage from the ff clock
  arrivals (``flow/scan_restitch.tcl``), with lock-up latches where a link
  still rises by the shift hold margin.
- The scan shift simulation also runs with every regional gate's enable
  tied to 0, with its bad case (design review R37).

3 Trials
========

Each trial below changed one thing against the one before, judged at the
tree stage on estimated wires or on the final layout. Figures at ss unless
given.

.. table:: Trials

   =====  ============================================  ===========================================================
   Trial  Change                                        Result
   =====  ============================================  ===========================================================
   1      regions, clock cells in every ``-buf_list``   a gate beside A1 grown to sdlclkp_4 overlapped a tap cell
                                                        (DPL-0033); the port trees still held 1,267 buf_16
   2      spines and gate copies                        tap nets listed among the spine nets: 3,964 port sinks
                                                        behind an odd count of inversions
   3      tap nets apart, ``u_time_sync`` in ptp box    ``clk_tx`` mean 3.91 ns; A1 spread 0.63 ns (the snapshot
                                                        registers 500 um from the A1 tap)
   4      copies grouped by span, inferred gates of     ``clk_tx`` 3.24, ``clk_rx0`` 2.90, ``clk_rx1`` 3.14 ns;
          the port clocks at the middle of their loads  ``clk_core`` 4.46 ns (the snapshot's tree took 4 levels)
   5      port regions kept in the second pass,         hold -0.72 ns at ``u_stream0`` addr1: the north SRAM copy
          snapshot beside the A1 tap                    in a channel, its balance cells in the north strip
   6      SRAM copies in the band, data buffers barred  ``clk_core`` 3.71 ns: the window timer spread over 1.1 mm
          while the trees are built                     with six tree levels
   7      window timer in G1, receive ports beside      tree stage: every trunk report limit met (latest flop
          their FIFOs                                   3.469 ns, skew 0.302 ns)
   =====  ============================================  ===========================================================

The final layouts of the trials that reached one are listed below.

.. table:: Final layouts

   =====  ============================================  ========  =========  ========  ========  ========  ==========
   Run    Change against the one before                 Clock     Idle       Latest    Domain    Hold      Standard
                                                        power     share      flop      skew      buffers   cell area
                                                        (mW)                 (ns)      (ns)      (SCD)     (um2)
   =====  ============================================  ========  =========  ========  ========  ========  ==========
   r16b   release 1.1                                   29.08     13.3%      3.224     0.373     2,954     1,062,375
                                                                                                 (2,666)
   r17a   trial 7 with the restitch                     23.49     11.7%      3.992     0.598     784       1,035,593
                                                                                                 (411)
   r17b   G1 back to 0.86 of the band, slew aims        21.68     11.1%      3.873     0.517     692       1,024,028
          of 0.3 ns                                                                              (339)
   r17c   copies G1 13, G2 5, G3 3, G4 3                22.17     11.4%      3.892     0.598     --        --
   r17d   clkinv_8 leaves in the regional subtrees      21.87     11.0%      3.569     0.536     739       1,041,324
                                                                                                 (372)
   r17e   G3 back to 2 copies, snapshot box off the     22.21     11.4%      3.640     0.516     822       1,032,754
          trunk course                                                                           (340)
   =====  ============================================  ========  =========  ========  ========  ========  ==========

4 What limits the clk_core insertion
====================================

The trunk report of the tree stage, on estimated wires, met the 3.5 ns
from trial 7 on, but the routed layouts came out 0.35 to 0.5 ns later. The
trunk itself is frozen, and its routed segments 1 and 2 carry more wire
delay than their estimate: on r17b the second segment took 0.221 ns of
wire to the third inverter and 0.170 ns more to the G1 tap, against 0.04
and 0.01 ns at the tree stage. The branches are balanced at the tree stage
to the latest midpoint, so every branch is padded to a level that routing
then raises. The smaller leaves cost the rest: a clkbuf_8 leaf took 0.46 ns
with 0.35 ns of input slew against 0.20 ns for the clkinv_16 leaf of
r16b. Inverter leaves (clkinv_8, r17d) won back 0.30 ns.

On r17e the second trunk segment also routed at 1.127 of its planned
course (1,257 um against 1,115 um), over the 10% that the trunk report
allows, and the first at 1.094. The course of release 1.1's trunk (2,972 um)
grew to 3,347 um, because its last tap follows the G1 copies, and the
segments meet the snapshot and receive-port regions at the A1 tap, where the
router detoured them. r17d and r17e show that moving the snapshot box off the
course and taking one tap off the first segment did not bring the second
segment back within 10%.

The next step is a balance on the routed database: the tap delay cells are
chosen at the tree stage, and a scripted ECO after extraction that removes
or resizes the delay cells of the late branches would take the level down
to the routed latest branch instead of the estimate. It was not tried.

5 Results
=========

The table gives release 1.1 (run r16b, from the release 1.1 record and its
sign-off) against run r17e, the layout of commit 0c1a336. Power is from
``make idle-power`` at tt on the routed extraction, insertions of the
port clocks are the timing model's mean register arrival (``make views``),
``clk_core``'s are the trunk report's latest flop and domain skew, and the
census is ``make clock-network``.

.. table:: Release 1.1 against run r17e

   ==============================================  ==========================  ==========================
   Figure                                          r16b                        r17e
   ==============================================  ==========================  ==========================
   clock network at full load, all clocks          29.08 mW                    22.21 mW
   clock network at idle, all clocks               6.91 mW                     4.79 mW
   standard cells at full load, at idle            66.38, 8.80 mW (13.3%)      59.42, 6.75 mW (11.4%)
   leaf nets, mean loads                           1,458, 11                   1,344, 13.2
   leaves under four loads                         388                         27
   clock cells: buf_16, buf_12, buf_8              1,440, 192, 259             0, 0, 0
   clock cells: clkbuf_16, clkinv_16               310, 196                    574, 138
   clock cells: clkbuf_8, clkinv_8                 --                          225, 546
   clk_core latest flop at ss, tt, ff              3.224, 1.769, 1.196 ns      3.640, 2.082, 1.447 ns
   clk_core domain skew at ss                      0.373 ns                    0.516 ns
   clk_tx mean insertion at ss, tt, ff             5.589 ns at ss              3.415, 1.880, 1.259 ns
   clk_rx0 mean insertion at ss, tt, ff            4.281 ns at ss              2.895, 1.580, 1.056 ns
   clk_rx1 mean insertion at ss, tt, ff            4.874 ns at ss              3.504, 1.903, 1.267 ns
   hold buffers, at scan data inputs               2,954, 2,666                822, 340
   hold buffers at D, A and other ends             288                         482
   standard cells, area                            87,108, 1,062,375 um2       84,812, 1,032,754 um2
   global-route overflow                           1,636 tracks                1,541 tracks
   routed wire, the router's total                 --                          5,882,431 um
   scan links                                      336 mm                      359.5 mm
   setup at ss, func and shift (flow, routed)      +0.902 ns                   +0.586, +14.579 ns
   hold at ff, func and shift (flow, routed)       +0.139 ns                   +0.158, +0.158 ns
   ==============================================  ==========================  ==========================

Clock power is not split by clock: the power report gives the clock
network as one group. The r16b figures for the tt and ff insertion of the
port clocks were not kept. The overflow of r17e lies on vertical edges,
worst in the west part of G4, in G1 near x = 1,900 um and in the north-east
corner east of ``u_stream1``, where the second placement pass put G1's
overflow (``doc/images/congestion_r17e.png``).

.. image:: ../doc/images/layout_r17e.png
   :width: 100%

Against the aims: clock power at full load 22.21 mW against 21.8 mW
(missed by 0.41 mW; r17b reached 21.68 mW with clkbuf_8 leaves, which the
insertion could not afford), idle 4.79 mW against 7.5 mW (met), port
insertion at most 3.5 ns (``clk_tx`` and ``clk_rx0`` met, ``clk_rx1`` 4 ps
over), hold buffers at scan data inputs 340 against 267 (missed), and
standard-cell area below 1,062,375 um2 (met). The ``clk_core`` insertion of
release 1.1 is not held (3.640 ns against 3.5 ns) and the trunk report
fails, so release 1.1 stays the release.

6 Sign-off of r17e
==================

The whole sign-off ran once on r17e, without ``--record`` and without the
release bars (``signoff run``, 54 minutes here beside the CI run). 27
checks passed, among them slack (setup +0.758 ns, hold +0.143 ns over both
modes and every corner), electrical, crossings, equivalence, RTL match on
the final netlist with the new chain order, gate-level simulation, power,
IR drop (0.26%), routing, antenna, DRC and LVS. Three failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
   FAIL  clocks       26 of 28 items passed
         fail slew/func/tt_025C_1v80: 210.23 ps (at most 150), u_time_sync.core_time[61]$_DFFE_PN0P_/CLK; 583 of 17823 pins over
         fail slew/shift/tt_025C_1v80: 210.23 ps (at most 150), u_time_sync.core_time[61]$_DFFE_PN0P_/CLK; 583 of 17823 pins over
   FAIL  record       15 of 19 items passed
         fail cell_area_um2: 1.0329e+06, recorded as 1.0626e+06 (within 2.13e+04)
         fail power_mw: 91.83, recorded as 97.906 (within 1.96)
         fail setup_slack_ns: 0.75776, recorded as 1.0874 (within 0.24)
         fail wire_length_um: 5.8865e+06, recorded as 5.6115e+06 (within 1.12e+05)

The latch allowance matched nothing because r17e has no lock-up latch; it
is left out of the configuration since, and ``signoff run --only
structure`` then passed. The record compares with release 1.1's figures
and would be renewed with a release. The clock slew is a real miss: the
locked limit holds clock pins to 150 ps at tt, and the slew aim of 0.3 ns
at ss, taken in trial r17b to bring a leaf to 24 sinks, gives about 0.2 ns
at tt. The leaf derivation of the specification (section 14.12) checked the
leaves against the 1.0 ns slew limit of the constraints only. The leaves
must come back to an aim of about 0.2 ns at ss, which costs the leaf count
and some of the power saved, and the insertion must then be met above them.

The sign-off's own figures for r17e: standard-cell area 1,032,900 um2, wire
length 5,886,474 um against 5,611,511 um on r16b (4.9% more, from the
region fences and the restitched scan links), total power 91.83 mW against
97.91 mW and clock power 18.23 mW against 24.26 mW at its own corner and
workload.
