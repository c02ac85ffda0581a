.. ----------------------------------------------------------------------------
.. r09_signoff_fixes.rst
.. Layout faults from the first whole sign-off
.. ----------------------------------------------------------------------------

==============================================
Run r09: layout faults from the first sign-off
==============================================

1 Run
=====

The first whole sign-off of the final layout found four faults in the
layout flow. The flow was fixed and the layout rebuilt by ``make final``
from synthesis on, at four threads, on the RTL of run r07 (reset bypass
removed, ``queue_filled`` register). It was then timed by ``make
routed-timing`` and ``make trunk-report``, and checked by the sign-off
groups electrical, parasitics and structure.

2 Cause and fix
===============

Net and cell names. The trunk stage named each trunk buffer and its output
net ``clock_trunk_N``, and the tree stage did the same for its balancing
delay cells (``clock_delay_u_gate_a1_0``). Twenty-three names were both a
cell and a net, so Yosys refused the final netlist, and every check that
reads the netlist could not run. The same clash broke the parasitics. In the
sign-off SPEF a node of the net ``clock_trunk_1`` (``clock_trunk_1:23``)
reads as pin 23 of the cell ``clock_trunk_1``, and over 1,000 such nodes of
the three trunk nets were dropped.

.. code-block:: text

   [WARNING STA-1652] .../ss_100C_1v60.spef line 622531, pin clock_trunk_1:23 not found.

The trunk nets were routed with their wide rule, and the final DEF holds
their wires, so nothing was open. The nets are now named
``clock_trunk_N_net`` and ``clock_delay_..._net`` (``flow/clock_trunk.tcl``,
``flow/cts.tcl``). The repair and antenna commands of
``flow/global_route.tcl`` and ``flow/eco.tcl`` keep their cell and net
names apart, and the old netlist had no other clash. The finishing stage
(``flow/finish.tcl``) now stops if any net has the name of a cell. The same
test finds the 23 clashes on the old layout.

scan_en tree. The stitching stage built the tree of ``buf_8`` cells with 24
loads on every level, so each of the 4 top buffers drove 16 buffers over a
quarter of the die. ``scan_en`` is held by case analysis in both modes.
Timing repair saw no path through the tree, so it removed or shrank most of
its buffers, and the final layout kept 467 of the 1,092 (323 of them
``buf_2``). Repair of slew and load saw none of the constant nets, because
``-case_ports`` reaches only a port's own net and was given at one stage
alone. The tree (``flow/scan_stitch.tcl``) is now a ``buf_16`` at the pin,
four levels of ``buf_16`` with four loads each and 1,024 ``buf_8`` with at
most 24 flops each, every buffer at the centre of its loads. Its cells are
kept from timing repair. Every repair of slew and load (``repair_limits``
in ``flow/common.tcl``) now lifts the case analysis on ``test_mode`` and
``scan_en`` and sets it again afterwards. A first rebuild with
``-case_ports`` alone cleared the ``scan_en`` tree but left 228 pins of the
``test_mode`` nets over the limit at ss (up to 2.01 ns, at the clock gates'
test enables).

Port buffers. The flow placed no port buffers of its own, and
``m_axis_rx_tready``, ``mac1_tx_tready`` and ``s_axis_tx_tdest`` met
logic directly. The repair stage after stitching (``flow/detail_place.tcl``)
now buffers every port with a ``buf_4`` (107 inputs and 155 outputs) and
keeps those buffers from timing repair. An input that is still unbuffered
gets one from ``insert_buffer``, and the stage stops if any port is left
without a buffer. No input needed ``insert_buffer`` in this run. The
finishing stage repeats the check on the final layout, where inverters,
delay buffers and antenna diodes count as buffers, as they do in sign-off.
On the old layout it names exactly the three ports above.

Killed router. The sign-off routing check was killed (exit -9) on tile 46
while other jobs ran. Nothing in the layout points to a cause, and the
routing group was not run again here.

Final stage. The rebuilt route stage failed hold at ``u_stage1``'s SRAM
(-0.251 ns at ss, -0.011 ns at ff), because the tree stage's repair had
left a ``clk_core`` tree buffer (``clkbuf_7_2__f__08364_``) as a ``buf_1``
driving 420 um of wire. The ECO stage on extracted wires added 1,735 hold
buffers and routed with 0 violations, so the final layout is now taken
from it (``FINAL_FROM`` in ``flow/backend.mk``).

3 Result
========

The final netlist reads in Yosys without an error. The route stage ended
with 0 router violations and 5.67 m of wire, the ECO stage with 0, and the
antenna check found 0 violations after each. Global routing ended with 770
tracks of overflow, none of them on an edge short of free tracks. Slack of
the ECO stage on extracted wires is given below, in ns. TNS is 0 in every
mode and corner.

.. table:: Routed slack, r09 (ns)

   ========  ======  =====================  =====================
   Clock     Check   func ss / ff           shift ss / ff
   ========  ======  =====================  =====================
   clk_core  setup   +0.990 / +4.184        +14.879 / +17.344
   clk_core  hold    +0.457 / +0.122        +0.457 / +0.122
   clk_tx    setup   +0.301 / +6.229        +17.013 / +17.935
   clk_tx    hold    +0.649 / +0.153        +0.649 / +0.153
   clk_rx0   setup   +1.346 / +6.063        +19.684 / +21.768
   clk_rx0   hold    +0.570 / +0.146        +0.570 / +0.146
   clk_rx1   setup   +1.301 / +6.030        +18.611 / +21.485
   clk_rx1   hold    +0.569 / +0.135        +0.569 / +0.135
   ========  ======  =====================  =====================

The trunk report on the route stage gives the clk_core figures below, the
same in both modes. Insertion stays over the 3.5 ns limit at ss in every
region. The report also fails the clock-path slew at ss and tt, on the
tree buffer named in section 4.

.. table:: clk_core trunk, routed (ns)

   ============  =========  ===========  ============  ============  ==========
   Corner        Mean       Max          Region skew   Domain skew   Port reg.
   ============  =========  ===========  ============  ============  ==========
   ss_100C_1v60  5.218      5.359        0.289 (G1)    0.323         0.174
   tt_025C_1v80  2.840      2.943        0.126 (G1)    0.193         0.093
   ff_n40C_1v95  1.863      1.947        0.099 (G1)    0.159         0.082
   ============  =========  ===========  ============  ============  ==========

The sign-off faults before and after the fix are compared below, with the
route stage's layout as the middle column. On the final layout the
structure and parasitics groups fail only on their rows in the pending
list, which are now out of date, and the electrical group fails only on
the tree buffer named in section 4.

.. table:: Sign-off faults

   ======================  =================  ======================  ===============
   Fault                   First sign-off     Route stage             ECO stage
   ======================  =================  ======================  ===============
   nets named as cells     23                 0                       0
   slew over 1.0 ns        311 ss, 59 tt,     6 ss, 2 tt, 0 ff        2 ss, 2 tt, 0 ff
                           7 ff
   ports without buffer    3                  0                       0
   parasitics              trunk nodes        pass                    pass
                           dropped
   ======================  =================  ======================  ===============

4 Open
======

* The tree buffer ``clkbuf_7_2__f__08364_`` stays a ``buf_1`` (slew
  1.79 ns at ss and 1.08 ns at tt on its output and on
  ``clkbuf_leaf_6__08364_/A``, 97 fF against 81 fF), since no repair
  sizes clock cells after the tree. On the route stage four more pins at
  ss sat on a ``test_mode`` net (1.24 ns), which the flow's own timing
  does not show under case analysis. The ECO stage cleared them.
* Insertion at ss is about 0.4 ns later than in run r05 (mean 5.218
  against 4.785 ns). Before balancing, the G1 branch was already 5.36 ns
  against 4.76 ns in the tree of r05, on a design that now has 639 tree
  roots against 11. The cause was not traced.
* The sign-off groups other than electrical, parasitics and structure were
  not run on this layout.
