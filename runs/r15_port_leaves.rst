.. ----------------------------------------------------------------------------
.. r15_port_leaves.rst
.. Port-register leaves and slew repair on routed wires
.. ----------------------------------------------------------------------------

=====================================================
Run r15: port-register leaves and routed slew repair
=====================================================

1 Causes
========

The whole sign-off of r14e (``runs/r14_port_gates.rst``) failed on two
items, both on the layout and none in the RTL, which stays as in r14.

Port skew of ``clk_tx``, 0.575 ns against 0.5 ns. Sign-off's arrivals at
ss show the three early port registers on one leaf net of the
``u_gate_tx0`` tree, 0.21 ns before the next port register of the clock:

.. code-block:: text

   sink  clk_tx  u_tx_port0.fifo_count[0]$_DFF_PN0_/CLK   6.206295
   sink  clk_tx  u_tx_port0.fifo_read[0]$_DFFE_PN0P_/CLK  6.206736
   sink  clk_tx  u_tx_port0.fifo_read[1]$_DFFE_PN0P_/CLK  6.206834
   sink  clk_tx  u_tx_port0.free_pointer[3]$_DFFE_PN0P_/CLK 6.413

The leaf ``clknet_leaf_42__08420_`` (4 sinks, ``buf_12``) hangs nine
buffer levels below the gate. The tree stage had balanced the port gates'
branches by their means only, and read this leaf 0.482 ns early on
estimated wires.

Slew, 15 pins over 1.0 ns at ss. Read in a session of the flow with
sign-off's own SPEF of r14e, 12 of the 15 pins showed; the other 3 showed
once ``test_mode`` and ``scan_en`` were left free. So the record of r14
was wrong to blame the extraction: the flow's electrical report held the
test ports at 0 by case analysis, which makes their nets constant and
leaves them out, while sign-off checks them. The nets over the limit were
few and long:

.. code-block:: text

   net35128  load_slew35396 (1606, 484) -> load_slew38378 (1604, 324)   1,920 um of wire
   _08456_   _11250_ inv_6  (1662, 518) -> load_slew38379 (1600, 341)   1,987 um of wire
   net23607  rebuffer23607 inv_6 (1590, 480) -> 8 loads near (1655, 40) 1,543 um of wire

Their pins lie 0.2 to 0.5 mm apart, in and below the 60 um channel between
``u_stage1`` and ``u_gcl0``. The routes went down the next channel
(between ``u_gcl0`` and ``u_gcl1``, where the global route's tightest
area lies), along the strip below the south row and up again; net35128
alone has 831 um of met1. Repair sizes its buffers on straight-line
estimates and never saw that length. The south row's SRAMs face that
strip with their 73-pin side, and 963 cells of ``u_tx_port1`` sit in it.

2 Fixes and runs
================

Each run rebuilt from the tree stage (``make final``, four threads) on the
placement of r14.

r15a (aim 0.25 ns, channels cleared in the ECO). The tree stage now gives
each leaf that carries a port register more than the aim before its
clock's mean one delay cell after its driver, chosen by trial among
``clkdlybuf4s50_2`` to ``clkbuf_16`` so that the leaf's port registers
come nearest the mean, within a late bound and a clock-slew ceiling. On
``clk_tx`` 11 leaves and on ``clk_rx1`` one got a cell:

.. code-block:: text

   Port registers of clk_tx: 90, mean arrival 6.983 ns, from -0.482 to +0.000 ns of it
   Port leaf clknet_leaf_42__08420_ of clk_tx: sky130_fd_sc_hd__clkdlybuf4s25_2, earliest port register -0.482 -> +0.046 ns
   Delay cells on port leaves: 12
   Port registers of clk_tx: 90, mean arrival 6.986 ns, from -0.183 to +0.044 ns of it

The ECO also moved cells out of the macro channels before each
legalisation, as the earlier stages do (294 cells there after the first
repair). That made it worse: the moved cells' nets were routed anew, and
the routed rounds read 48 and then 44 pins over the limit with the test
ports free. The run was stopped in the ECO, and the channel clearing
dropped from it.

r15b. The ECO without the clearing, counting with the test ports free,
repairs the limits on the routed extraction twice at most: 26 pins over
after the first routing, 4 after the second. The flow's timing of the
result read one pin over (``load_slew35654/A``, 1.05 ns).

r15c. After those rounds, each net still over the limit gets a
``buf_8`` at the point of its routed wire farthest from its pins, and a
weak buffer or inverter driving it is raised to size 8; the ECO then
routes once more. One net (net31666, 1,788 um of wire) got a repeater, and
the flow read no pin over. Sign-off on r15c (``--only clocks,electrical``):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 718 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst u_gcl0.u_macro/din0[16] 1.009 ns (at most 1), u_config._3352_/A2 1.004 ns (at most 1)
   port_skew/func/ss_100C_1v60/clk_rx0 pass 0.44347 ns (at most 0.5), u_rx_capture0.cap_tdata[7]$_DFFE_PP_/CLK at 4.452, mean 4.896
   port_skew/func/ss_100C_1v60/clk_rx1 pass 0.18322 ns (at most 0.5)
   port_skew/func/ss_100C_1v60/clk_tx pass 0.23226 ns (at most 0.5)

So the port skew of ``clk_tx`` was mended, ``clk_rx0`` had only 0.057 ns to
spare, and sign-off's extraction of the final layout read two pins a few
picoseconds over that the flow's read under the limit. The receive
capture leaf of ``clk_rx0`` had read -0.153 ns at the tree stage, within
the aim, and -0.408 ns on the routed extraction (the flow's own reading,
from a session on ``eco/ss_100C_1v60.spef``).

r15d (aim 0.12 ns, late bound 0.25 ns). 21 leaves got a delay cell, among
them the capture leaf of ``clk_rx0``; at the tree stage the port registers
lay from -0.080 to +0.068 ns (``clk_tx``), -0.117 to +0.139 ns
(``clk_rx0``) and -0.042 to +0.259 ns (``clk_rx1``) of their means. The ECO
read 19 and then 2 pins over the limit in its routed rounds, and none
before the repeaters.

r15e. The repeaters take the nets over 0.95 ns, leaving room for the
difference seen on r15c:

.. code-block:: text

   Routed round 1: 19 pins over the slew limit
   Routed round 2: 2 pins over the slew limit
   Before repeaters: 1 pins over 0.95 ns
   Driver rebuffer14675 raised from sky130_fd_sc_hd__inv_6 to sky130_fd_sc_hd__inv_8
   Repeater on net14675 (1522 um of wire) at (2097.4, 244.0)
   After repeaters: 0 pins over the slew limit, 0 over 0.95 ns
   Antenna violations: 0

Sign-off on r15e (``--only clocks,electrical``) still found one pin over:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 656 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer17298/A 1.012 ns (at most 1)

Read in the flow with each SPEF, the same pin gave 0.938 ns on the flow's
extraction and 1.012 ns on sign-off's. The wire capacitance was nearly the
same (0.341 and 0.344 pF); the resistance was not. Sign-off's extraction
sets each via's resistance from the kit (mcon 9.3, via 4.5, via2 3.41,
via3 3.41, via4 0.38 ohm per cut), and the platform's technology LEF, which
the flow reads, gives the cut layers none. The ECO now reads those figures
from the kit's nominal technology LEF and sets them before it extracts;
the flow then read 0.975 ns for the same pin, so the repeaters take the
nets over 0.93 ns (commit 2fca51c).

r15f (commit 2fca51c), rebuilt from the ECO of r15e:

.. code-block:: text

   Cut resistances (ohm per cut): mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38
   Routed round 1: 24 pins over the slew limit
   Routed round 2: 5 pins over the slew limit
   Before repeaters: 4 pins over 0.93 ns
   Repeater on net35512 (1871 um of wire) at (2075.8, 491.2)
   Repeater on net33861 (2272 um of wire) at (861.7, 254.8)
   Repeater on net3457 (1886 um of wire) at (2088.7, 450.6)
   After repeaters: 0 pins over the slew limit, 0 over 0.93 ns
   Antenna violations: 0

3 Result of r15f
================

.. table:: Run r15f, flow's figures

   ==================================  ===================================
   Figure                              Value
   ==================================  ===================================
   setup slack, ss, func               +0.518 ns (clk_tx), +0.719 (clk_core)
   hold slack, ff                      +0.132 ns (clk_rx0)
   pins over the slew limit            0 at ss and ff, both modes, test ports free
   port registers from clock mean      -0.139..+0.047 ns (clk_tx), -0.355..+0.140 (clk_rx0), -0.102..+0.190 (clk_rx1), routed, ss
   delay cells on port leaves          21
   hold buffers inserted by the ECO    3,010 (2,949 on r14e)
   global-route overflow               5,046 tracks (4,860 on r14e)
   router violations, antennas         0, 0
   ==================================  ===================================

Slacks and electrical counts are from ``make routed-timing`` on the eco
stage with its extraction, every mode and corner. The port-register
figures come from a session of the flow's procedures (``clock_mean``,
``port_registers`` in ``flow/cts.tcl``) on the ss extraction; on r14e the
same session read 0.562 ns where sign-off read 0.575 ns, and on r15c
0.226 and 0.408 ns where sign-off read 0.232 and 0.443 ns. Sign-off on r15f
(``--only clocks,electrical``, before the release run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 791 s
   PASS  clocks       28 of 28 items passed, 1357 s
   port_skew/func/ss_100C_1v60/clk_rx0 pass 0.4005 ns (at most 0.5), u_rx_capture0.cap_tvalid$_DFF_PN0_/CLK at 4.564, mean 4.964
   port_skew/func/ss_100C_1v60/clk_rx1 pass 0.1724 ns (at most 0.5)
   port_skew/func/ss_100C_1v60/clk_tx pass 0.15988 ns (at most 0.5)
   port_skew/func/ss_100C_1v60/clk_core pass 0.14436 ns (at most 0.5)
   slew/func/tt_025C_1v80 pass 132.46 ps (at most 150)

The trunk report (``make trunk-report``, route stage) gives ``clk_core``
insertion 4.975 ns at ss (G2; 4.967 ns on r14e), region skew 0.117 to
0.154 ns, domain spread 0.246 ns and region means -0.035 to +0.093 ns of
the domain mean. The views of r15f read back: timing models within 0.010
ns of flat timing at every corner (worst 0.0083 ns at ss), abstract, GDS
and both SDC files pass. The whole judgement of this layout is the release
run, section 4, made from a clean clone of the same commit.

4 Release run
=============

A clean clone of commit 2fca51c ran ``make signoff
SIGNOFF_FLAGS=--release`` once (136 minutes at four threads, layout
included). Its final DEF equals that of r15f byte for byte. Lines from the
report, in which the lock check was not applicable because the clone had
no locked limits beside it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 267 s
   PASS  bench        18 of 18 items passed, 497 s
   PASS  crossings    7 of 7 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  electrical   19 of 19 items passed, 1158 s
   PASS  slack        48 of 48 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1539 s
   PASS  power        6 of 6 items passed, 1764 s
   PASS  clocks       28 of 28 items passed, 1832 s
   PASS  rtl          6 of 6 items passed, 2025 s
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  routing      6 of 6 items passed, 2260 s
   PASS  lvs          11 of 11 items passed, 3380 s
   PASS  drc          3 of 3 items passed, 5261 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 10368, recorded as 10372 (within 0.02)
           fail setup_slack_ns: 0.76114, recorded as 1.1948 (within 0.24)
   SIGNOFF FAIL sugarberry_tsn (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every design check passed. ``record`` compared the run with
``runs/signoff.csv`` as the whole sign-off of r14e had written it, and
two figures had moved with the new layout: the worst setup slack (0.761
ns, 0.43 ns below r14e's, beyond 2% of the 12 ns period) and the count of
excepted endpoints (four fewer). The file should have been renewed with
``--record`` on r15f before the release run. The clone had no copy of the
locked limits beside it, so ``lock`` was not applicable; ``signoff lock``
passes in the project.

The project's own checks that ``make signoff`` ran after it, on the same
layout:

.. code-block:: text

   Trunk func ss_100C_1v60: 12 failures        (insertion 4.982 ns at ss, pending row)
   Trunk func tt_025C_1v80: pass
   Scan shift PASS: all 8 chains, 17815 flops
   Gated share PASS: 9433 of 10216 clk_core flops behind a regional gate (92.3%, limit 90%)
   Idle power PASS: idle 8.077 mW is 12.0% of workload 67.461 mW (limit 15%), parasitics extracted
   Utilisation cells: 89332 standard cells 1072808 um2, macros 1713352 um2, 49.8% of the core
   Timing model PASS ss_100C_1v60: 568 port slacks within 0.010 ns, worst difference 0.0083 ns
   SDC PASS func: func.sdc, 900 commands, 304 objects, none unmatched

The four-state simulation passed on the RTL and on the netlist, and the
abstract and GDS read-backs passed. ``make signoff`` itself exited with
an error, from the sign-off verdict and from the trunk report's insertion
failures. IR drop was 0.26% (VPWR) with the feed points of the final DEF.

Afterwards ``signoff run --only slack,exceptions --record`` on the release
clone's build renewed the two checks' figures in ``runs/signoff.csv``.

4.1 Second release run
----------------------

A clean clone of commit b4d6294, whose flow and sources equal those of
2fca51c (the commits between them are records and documents), ran
``make signoff SIGNOFF_FLAGS=--release`` once more, with a copy of the
locked limits beside the clone. It took 126 minutes at four threads,
layout included, and its final DEF again equals that of r15f byte for
byte. Lines from the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        18 of 18 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 804 s
   PASS  electrical   19 of 19 items passed, 1442 s
   PASS  slack        48 of 48 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  clocks       28 of 28 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2131 s
   PASS  lvs          11 of 11 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 4822 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sugarberry_tsn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the first release run: setup slack 0.761 ns,
hold slack 0.141 ns, 98.6 mW, 10,368 excepted endpoints. The mutant
survivors were 11, 17 and 21 of the draw over all modules, as on r14.
The project's own checks after it gave the same lines as in the first
run: the trunk report fails at ss on insertion alone (4.975 ns on the
route stage's extraction and 4.982 ns on the ECO's, the pending row), and the scan shift (8 chains,
17,815 flops), four-state, gated share (92.3%), idle power (12.0%),
utilisation (49.8%), views and read-backs pass. ``make signoff`` exited
with an error from the trunk report.

5 Left open
===========

* The detoured routes have a cause that the ECO only works round: the
  south row's SRAMs face the strip below them with their 73-pin side,
  the strip holds 963 cells of ``u_tx_port1``, and the channels between
  the macros carry the nets to it. Turning the south row over would face
  that side to the logic; it was not tried, because the read ports, which
  face the logic now, carry the timing-critical reads.
* The routed extraction moves port registers by up to 0.26 ns against
  their clock's mean compared with the tree stage's estimate, so the tree
  stage aims at 0.12 ns to hold 0.5 ns after routing. No check in the
  flow measures the routed figure; sign-off does.
* Global route overflows by about 5,000 tracks; its cause beyond the
  south row's detours was not analysed.
* The ECO inserts 3,010 hold buffers (``eco.log`` of r15f: 15 endpoints
  under the 0.1 ns hold margin in the first scene it reports, 530 cells
  resized, worst hold slack from 0.083 to 0.138 ns). Following each
  buffer named ``hold*`` in the databases of r15f to the first other cell
  that it drives: of 4,439 in the ECO's database, 3,929 end at a scan
  flop's SCD pin, 286 at a D pin, 195 at an A pin and 29 elsewhere; of
  1,429 in the routed database before the ECO, 1,169 end at SCD. Nine in
  ten are thus on the shift mode's chain links, held to the flow's 0.1 ns
  margin, and the ECO's extraction adds 2,760 of them. Ordering each
  chain by clock leaf after the tree stage, which could lower the links'
  clock skew, was not tried. The counts are from
  ``scripts/hold_buffer_ends.tcl`` (``make hold-buffer-ends``).
