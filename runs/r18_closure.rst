.. ----------------------------------------------------------------------------
.. r18_closure.rst
.. Release 1.2 closure: trunk, clock-pin slew and trim
.. ----------------------------------------------------------------------------

=====================================================================
Run r18: release 1.2 closure
=====================================================================

1 Cause
=======

Run r17e (commit 0c1a336) saved 6.87 mW of clock power against release
1.1 but was not released. Its sign-off found 583 of 17,823 clock pins over
the 150 ps limit at tt (worst 210.23 ps at
``u_time_sync.core_time[61]``), because the leaves had been sized for a
slew aim of 0.3 ns at ss, which gives about 0.2 ns at tt. Its trunk report
failed as well. The latest ``clk_core`` flop came at 3.640 ns against
3.5 ns, and the second and third trunk segments routed at 1.094 and 1.127
of their course. The trunk had followed the G1 copies to 3,347 um, and
the router detoured it where it met the snapshot and receive-port regions
at the A1 tap. The branches were balanced on placement estimates, and the
routed tree came out 0.35 to 0.5 ns later, unevenly between the regions.
Clock power (22.21 mW against 21.8 mW) and the hold buffers at scan data
inputs (340 against 267) missed their aims too.

2 Changes
=========

Runs r18b (commit 8cc2082) and r18d (commit e9a4c1f) changed the flow as
follows. The Sugarberry-TSN specification gives each rule (sections 11,
12.2, 14.8, 14.9 and 14.12).

- The trunk is back on release 1.1's course of 2,972 um, with a soft
  placement keep-out along its east leg. A tap east of the course's end
  sits at the end, and its distribution net carries the clock on.
- The tree stage routes the design globally once the trees are built and
  balances every branch on its global-route midpoint. It logs the
  balanced midpoints on a second global route, and the scan restitch
  reads its arrivals there.
- Nets that drive clock pins are held to 0.2 ns at ss and the trees' own
  nets to 0.3 ns. An x8 cell whose net exceeds 0.2 ns is raised to the x16
  cell of its kind, and G1's leaves are clkinv_16.
- A gate that drives its flops directly and exceeds 0.2 ns is split into
  n = (S - 0.05 ns) / 0.15 ns copies, rounded up and at most four (r18d). A
  gate with a part still over the aim gives every part a tree (r18d).
- A gate that the tree builder left driving a few flops far apart takes a
  clkbuf_8 leaf at the middle of its loads (r18d).
- The repair stage trims the tap delay cells of the latest branch on the
  extracted routed layout. From r18d it refuses a swap that takes the
  worst setup slack below 0.
- The trunk report runs on the final layout and counts, at every corner,
  the register and SRAM clock pins over 150 ps.
- The trunk's non-default rule doubles width and spacing on met4 only, and
  met3 keeps the default rule (r18d).

The scan shift with every gate cell closed and the gate copy check, which
cover the split copies (design review R51), and the tree stage's
equivalence were merged alongside and ran on r18d.

3 Trials
========

Each run after r17e changed the flow against the one before and reached a
final layout, apart from r18c, which was judged on its routed trunk and
clock pins. The latest flop and domain skew are the trunk report's at ss
on the final layout, and the clock pins are those over 150 ps at tt in
the same report (for r17e, in its sign-off). Clock power is ``make
idle-power`` at full load and tt.

.. table:: Runs of the closure

   =====  ==============================================  ========  ========  ===================  ============  ========
   Run    Change against the one before                   Latest    Domain    Trunk segments,      Clock pins    Clock
                                                          flop      skew      routed over          over 150 ps   power
                                                          (ns)      (ns)      planned              (worst, ps)   (mW)
   =====  ==============================================  ========  ========  ===================  ============  ========
   r17e   release 1.2 attempt                             3.640     0.516     1.002, 1.094, 1.127  583 (210)     22.21
   r18a   course of release 1.1 with keep-out, balance    3.481     0.478     0.994, 1.023, 1.013  10 (151)      --
          on global routes, trim, 0.2 ns aim on every
          tree net, gates over the aim given trees
   r18b   trees back at 0.3 ns, x8 cells over 0.2 ns      3.396     0.432     0.995, 1.011, 1.102  18 (174)      24.614
          raised, direct gates split, G1 on clkinv_16
   r18c   met3 at default spacing, double width kept,     --        --        --, --, 1.102        18 (175)      --
          split gates over the aim given trees
   r18d   met3 at default width and spacing, split        3.222     0.385     0.994, 1.019, 1.006  0 (146)       24.546
          count from the gate's own slew, leaves below
          gates left driving flops, trim setup rule
   r18e   every leaf first at the x8 cell of its kind,    3.424     0.365     0.994, 1.007, 1.015  0 (148)       22.828
          raised where over 0.2 ns, G1 on clkinv_8
   =====  ==============================================  ========  ========  ===================  ============  ========

r18a was run on the code before commit 8cc2082 and was not committed. An
aim of 0.2 ns on every tree net took the port-clock trees a level deeper.
Balanced on global routes, ``clk_tx`` came at 3.78 to 3.95 ns and
``clk_rx1`` at 3.62 to 3.78 ns, against 3.531 to 3.670 and 3.344 to
3.425 ns on r18d at 0.3 ns. Only 64 gates kept driving their flops, 240
were refused for their slew and given trees, and 10 clock pins were still
over 150 ps at tt. The global-route offsets of the branches ran from
+0.11 to +0.37 ns. The trim took out four clkbuf_1 and swapped one cell.

r18b brought the trees back to 0.3 ns and met the slew at the clock pins
by raising 114 leaves and splitting 250 of the 304 direct gates. Its third
trunk segment routed 1,092.2 um against 990.7 um (1.102) and failed the
trunk report. The met3 wire of double width jogged between tracks at every
met4 strap, one in every 13.6 um. The 18 clock pins over 150 ps at tt all
sat behind sdlclkp_4 cells: two gates that the tree builder had left
driving 10 and 8 flops (``u_window_timer.window_length[11..20]`` and
synchronisers of ``u_event_fifo1``). The trim took four cells, from 3.642
to 3.558 ns in the repair stage's timing.

r18c was not committed. It put met3 at the default spacing but kept the
double width, and gave split gates still over the aim trees (268 direct,
250 split, 36 given trees). The third segment routed exactly as on r18b,
with the same jogs, and 18 clock pins stayed over 150 ps (worst 175 ps).
Spacing alone was not the cause.

r18d, the release candidate, took met3 to the default width as well, and
its segments routed within 2% of their course. The split count from the
gate's own slew and the two leaves below the gates left driving their
flops brought every clock pin under 150 ps at tt. The tree stage logged
the lines below.

.. code-block:: text

   Gates that drive their flops: 268, 250 split, 36 split gates given trees, worst estimated slew 0.200 ns
   Leaves raised to the x16 cell for their slew: 123
   Leaves added below gates left driving their flops: 2
   Balanced on global routes clk_core: branch midpoints 3.251 to 3.521 ns
   Balanced on global routes clk_tx: branch midpoints 3.531 to 3.670 ns
   Balanced on global routes clk_rx0: branch midpoints 3.037 to 3.196 ns
   Balanced on global routes clk_rx1: branch midpoints 3.344 to 3.425 ns

The trim changed one cell and then met a latest branch with no delay
cell, the window timer's.

.. code-block:: text

   Tap trim: latest flop 3.399 ns behind u_gate_a2.u_cell, worst setup slack 0.66 ns
   Tap trim: clock_delay_79 on u_gate_a2.u_cell from sky130_fd_sc_hd__clkdlybuf4s15_1 to sky130_fd_sc_hd__clkbuf_1, latest flop 3.399 -> 3.383 ns
   Tap trim: the latest branch u_window_timer.u_gate_timer.u_cell has no delay cell
   Tap trim: 1 delay cells trimmed

The trim's figures come from the repair stage's own timing, which came
0.161 ns later than the final layout's trunk report on r18d (3.383
against 3.222 ns) and 0.128 ns later on r18a (3.609 against 3.481 ns).
The latest flop of r18d, ``u_window_timer.window_length[12]`` at
3.222 ns, sits below one of the two added leaves (``gate_leaf_028141``,
a clkbuf_8 below ``u_window_timer.clockgate$_5``).

r18e (commit 7701c11, branch r18e) took every leaf first to the x8 cell of
its kind (480 leaves) and raised 184 of them where they exceeded 0.2 ns,
with G1's leaves on clkinv_8. Its clock network drew 22.828 mW at full
load, 1.72 mW less than r18d and the lowest seen under the slew rules,
with 60.049 mW of standard cells in all and 6.948 mW (11.6%) at idle. Its
latest flop came 0.202 ns later, at 3.424 ns. Its restitch placed one
lock-up latch (``scan_lockup_7_0``, chain 7). The tree stage's
equivalence then ended without an answer (exit 2) on that latch, which
has no partner in the stitched netlist, and sign-off's structure check
would need the latch allowance back. r18e was not signed off and not
taken, because a second sign-off with both changes did not fit the time
left.

4 Balance on global routes
==========================

The table gives each region's routed arrivals against the midpoint that
the tree stage balanced on: the placement estimate on r17e and the
global route on r18a and r18d. The figure is the routed midpoint minus
the tree stage's, at ss.

.. table:: Routed against the tree stage, by region

   ==========  ======================  ======================  ======================
   Region      r17e, placement         r18a, global route      r18d, global route
               estimate
   ==========  ======================  ======================  ======================
   G1          +0.294 ns               -0.024 ns               -0.345 ns
   G2          +0.053 ns               -0.164 ns               -0.332 ns
   G3          +0.062 ns               -0.194 ns               -0.334 ns
   G4          +0.067 ns               -0.241 ns               -0.362 ns
   spread      0.241 ns                0.217 ns                0.030 ns
   ==========  ======================  ======================  ======================

On r17e G1 came out 0.23 to 0.24 ns later than the other regions against
its estimate, which the balance could not see. On r18d every region came out
about 0.34 ns sooner than on the global route, within 0.030 ns of each
other, so the balance held on the routed layout. r18a's regions spread
over 0.217 ns against their global-route midpoints. That run differed from
r18d in its slew aims and its trunk rule as well, and the cause of its
spread was not traced.

5 Results
=========

The table gives release 1.1 (run r16b, from its record and sign-off), run
r17e and run r18d, the layout of commit e9a4c1f. Power is ``make
idle-power`` at tt on the routed extraction, the port-clock insertions are
the timing model's mean register arrival (``make views``), and the
``clk_core`` insertion and skew are the trunk report's latest flop and
domain skew. The census is ``make clock-network``, the hold buffers
``make hold-buffer-ends``, the area ``make utilisation`` and the slacks
the flow's routed timing (``make routed-timing``).

.. table:: Release 1.1, run r17e and run r18d

   ==============================================  =========================  =========================  =========================
   Figure                                          r16b                       r17e                       r18d
   ==============================================  =========================  =========================  =========================
   clock network at full load, all clocks          29.08 mW                   22.21 mW                   24.546 mW
   clock network at idle, all clocks               6.91 mW                    4.79 mW                    4.967 mW
   standard cells at full load, at idle            66.38, 8.80 mW (13.3%)     59.42, 6.75 mW (11.4%)     61.691, 6.873 mW (11.1%)
   leaf nets, mean loads                           1,458, 11                  1,344, 13.2                1,589, 11.2
   leaves under four loads                         388                        27                         38
   clock cells: buf_16, buf_12, buf_8              1,440, 192, 259            0, 0, 0                    0, 0, 0
   clock cells: clkbuf_16, clkinv_16               310, 196                   574, 138                   646, 389
   clock cells: clkbuf_8, clkinv_8                 --                         225, 546                   160, 253
   clock cells: sdlclkp_4, sdlclkp_1               --                         --                         733, 13
   clock cells: clkinv_4, clkbuf_1                 --                         --                         67, 35
   delay cells: clkdlybuf4s50_1, s25_1, s15_1      --                         --                         25, 15, 8
   clk_core latest flop at ss, tt, ff              3.224, 1.769, 1.196 ns     3.640, 2.082, 1.447 ns     3.222, 1.793, 1.219 ns
   clk_core domain skew at ss, tt, ff              0.373, 0.229, 0.172 ns     0.516 ns at ss             0.385, 0.219, 0.167 ns
   clk_core timing model at ss, tt, ff             --                         --                         2.876, 1.608, 1.090 ns
   clk_tx mean insertion at ss, tt, ff             5.589 ns at ss             3.415, 1.880, 1.259 ns     3.167, 1.737, 1.154 ns
   clk_rx0 mean insertion at ss, tt, ff            4.281 ns at ss             2.895, 1.580, 1.056 ns     2.704, 1.449, 0.953 ns
   clk_rx1 mean insertion at ss, tt, ff            4.874 ns at ss             3.504, 1.903, 1.267 ns     2.971, 1.607, 1.060 ns
   worst clock-pin slew at tt                      --                         210 ps (sign-off)          146 ps (trunk report)
   trunk segments, routed over planned             1.031, 1.089, 1.002        1.002, 1.094, 1.127        0.994, 1.019, 1.006
   hold buffers, at scan data inputs               2,954, 2,666               822, 340                   561, 272
   hold buffers at D, A and other ends             288                        482                        289
   standard cells, area                            87,108, 1,062,375 um2      84,812, 1,032,754 um2      85,184, 1,031,212 um2
   global-route overflow                           1,636 tracks               1,541 tracks               1,128 tracks
   global-route wire length                        --                         --                         7,970,073 um
   routed wire, the router's total                 --                         5,882,431 um               5,901,165 um
   scan links                                      336 mm                     359.5 mm                   377.8 mm
   setup at ss, func and shift (flow, routed)      +0.902 ns                  +0.586, +14.579 ns         +0.655, +14.240 ns
   hold at ff, func and shift (flow, routed)       +0.139 ns                  +0.158, +0.158 ns          +0.114, +0.114 ns
   ==============================================  =========================  =========================  =========================

Clock power is not split by clock or by cell, because the power report
gives the clock network as one group. Of r18d's other hold buffers, 164
end at A, 103 at D, 19 at A2 and 3 at RESET_B. Its restitch found 29 links that rose by
the margin before it and none after, and placed no lock-up latch. On
global routes 286 scan links lay under the 0.1 ns repair margin at ff
before the restitch and 3 after it, so most of the 272 buffers at scan
data inputs come from the difference between the global routes and the
extracted wires. The census counts 530 ``clk_core`` leaves of 19.3 loads
on average, 11 of them under four, and 499, 269 and 291 port-clock leaves
of 6.7, 7.9 and 7.3 loads. Of the 1,589 leaves 555 are driven straight
from an sdlclkp_4.

The global router puts 984 of r18d's 1,128 overflowing tracks on
horizontal edges, most of them over G3 and the receive-port boxes
(x = 800 to 1,400 um, y = 1,000 to 1,600 um), and 144 on vertical edges,
60 of them in the west of G4. The congestion picture
(``doc/images/congestion_r18d.png``), drawn from the route guides against
the derated tracks, shows vertical demand over capacity in the east of G1
beyond x = 2,000 um, in the west of G4 and at the capture stages on the
east edge, and next to none on the horizontal layers. The two do not
agree on where the overflow lies, and neither was traced further. The
layout of r18d is shown below.

.. image:: ../doc/images/layout_r18d.png
   :width: 100%

The aims of release 1.2 stand as follows on r18d.

.. table:: Aims on run r18d

   ==================================  =======================  ==================  ==========
   Aim                                 Limit                    r18d                Result
   ==================================  =======================  ==================  ==========
   clock network at full load          at most 21.8 mW          24.546 mW           missed
   clock network at idle               at most 7.5 mW           4.967 mW            met
   idle share of full load             at most 15%              11.1%               met
   ``clk_core`` insertion at ss        at most 3.5 ns           3.222 ns            met
   port-clock insertion at ss          at most 3.5 ns           3.167 ns (clk_tx)   met
   clock pins over 150 ps at tt        none                     none                met
   hold buffers at scan data inputs    at most 267              272                 missed
   standard-cell area                  below 1,062,375 um2      1,031,212 um2       met
   ==================================  =======================  ==================  ==========

Clock power misses by 2.75 mW. Against r17e the network gained the 251
split gate copies (sdlclkp_4) and x16 cells in place of x8 ones (389
clkinv_16 against 138, 646 clkbuf_16 against 574), where the rise is taken
to lie. r18e's 22.828 mW is the best seen under the slew rules, still
1.03 mW over, at the cost of 0.202 ns of insertion and a lock-up latch.
The hold buffers at scan data inputs miss by 5. The gates-closed shift
run (730 gate cells closed), its regional, port and split bad cases, the
gate copy check (302 copies), the scan shift on 8 chains of 17,815 flops,
the four-state run, the gated share (92.3%), the views check and the tree
stage's equivalence all passed on r18d.

6 Open items
============

No crosstalk analysis was run. The met3 trunk segments at the default
spacing carry 0.045 and 0.053 pF of coupling at ss, taken as grounded
(design review R65). The trim times setup only for a swap, not for a cell
taken out, and the restitch does not run again after it (R60). The
repair stage's timing, on which the trim acts, reads 0.13 to 0.16 ns later
than the final layout, and its cause was not traced. The trunk report at
ss counts 4,905 clock pins over 150 ps (worst 0.262 ns), which no limit
covers. Runs r18a and r18c were not committed, and r18e was neither
signed off nor taken. The remaining findings on the closure stay as the
design review gives them (R53, R61 to R63, R66 and R69).

7 Sign-off of r18d
==================

The whole sign-off of r18d ran once with ``--record`` (``signoff run``,
47 minutes here, with the project's own scripts run beside it) and gave
SIGNOFF PASS with 29 checks. Lines from its report:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 78 s
   PASS  slack        48 of 48 items passed, 872 s
   PASS  power        6 of 6 items passed, 1081 s
   PASS  equiv        6 of 6 items passed, 1119 s
   PASS  clocks       28 of 28 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  lvs          11 of 11 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 2796 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sugarberry_tsn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup slack +0.856 ns (``func``, ss) and hold +0.128 ns
(ff), over both modes and every corner; clock pins at tt at most
145.98 ps (``u_rx_fifo1.wr_gray_stage1[0]``), none over 150 ps; port
register skew at ss 0.175 ns on ``clk_core``, 0.127 ns on ``clk_tx``,
0.116 and 0.160 ns on the receive clocks; total power 93.51 mW on the
workload at tt, of which the clock network 19.99 mW (r17e 91.83 and
18.23 mW, r16b 97.91 and 24.26 mW); IR drop 0.264%; wire 5,901,166 um;
standard-cell area 1,031,352 um2; 0 router, antenna and DRC violations.

A clean clone of commit 08e9f7a ran ``make signoff SIGNOFF_FLAGS=--release``
once, with the locked limits beside it (run r18f, 74 minutes at four
threads, layout included). Its final DEF equals that of r18d byte for
byte. Sign-off gave ``SIGNOFF PASS sugarberry_tsn: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, the record within its
bounds, and every project script of the target passed, among them the
trunk report (latest flop 3.222 ns at ss, no clock pin over 150 ps at tt),
the tree stage's equivalence and its bad case (the NOR named as the
suspect), the scan shift with every gate cell closed (27 regional, 23 port
and 680 other cells) and its three bad cases, idle power (11.1%) and the
views' read-back.
