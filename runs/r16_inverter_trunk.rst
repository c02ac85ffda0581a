.. ----------------------------------------------------------------------------
.. r16_inverter_trunk.rst
.. Inverter trunk, gate copies and midpoint balance for clk_core
.. ----------------------------------------------------------------------------

=============================================================
Run r16: inverter trunk, gate copies and the midpoint balance
=============================================================

1 Cause
=======

Release 1.0 (run r15f, commit b4d6294) met every sign-off item but the
clk_core insertion, 4.982 ns at ss against 3.5 ns (G2's latest flop, trunk
report of the final layout). The flow of commit 2fe90ba was rebuilt on this
machine to the tree stage. Before the tap balance its branch means at ss
were A1 4.814, G1 4.679, G3 3.898, G2 3.488 and G4 2.768 ns, as the release
record gives, and the balance padded every branch up to A1. Its latest
branch at the tree stage, on estimated wires, runs through three
clkbuf_16 trunk stages, the A1 twin, two tree levels, the window timer's
gate, three more levels and an inferred gate:

.. code-block:: text

   stage              pin                                          cell        arrival   slew    step
   trunk 2            clock_trunk_2/X                              clkbuf_16     1.483  0.321   0.538
   regional gate      u_gate_a1.u_cell/GCLK                        sdlclkp_4     2.021  0.221   0.518
   subtree level 2    clkbuf_leaf_0__08423_/X                      clkbuf_8      2.858  0.103   0.352
   gate in series     u_window_timer.u_gate_timer.u_cell/GCLK      sdlclkp_4     3.223  0.133   0.364
   subtree level 5    clkbuf_leaf_15_u_window_timer__0065_/X       buf_16        4.062  0.075   0.235
   gate in series     u_window_timer.clockgate$_28/GCLK            sdlclkp_4     4.404  0.119   0.341
   leaf flop          u_window_timer.deadline[54]$_DFFE_PN0P_/CLK  sdfrtp_1      4.633  0.098   0.001

Three causes add up: clkbuf_16 trunk stages of 0.36 to 0.54 ns, gates in
series each behind a tree level of their own, and one gate per region,
whose G1 subtree needed four to five levels over 5,525 flops.

2 Estimates against the trunk stage
===================================

The estimates from the kit's Liberty (Sugarberry-TSN specification,
section 14.8) were checked with the flow's own timing at the trunk stage
(``flow/clock_trunk.tcl``, estimated wires, ss), on the placement of this
run. Arrivals are from the clock pin, whose wire to the first trunk cell
takes 0.12 ns.

.. table:: Trunk and gate stages, estimate and trunk-stage timing at ss

   ==========================================  ===========================  ==========================================
   Stage                                       Estimate                     Trunk stage
   ==========================================  ===========================  ==========================================
   3 clkbuf_16 segments to the G1 gate         about 1.56 ns                1.569 ns at ``u_gate_g1`` (flow of 2fe90ba)
   2 clkinv_16 segments, clkinv_4 taps         about 0.85 ns, 0.39 ns slew  0.981 ns, 0.404 ns slew at the G1 tap
                                                                            (0.859 ns from the first inverter's input)
   3 clkinv_16 segments, 2,972 um              not estimated                1.072 ns, 0.278 ns slew at the G1 tap
   4 clkinv_16 segments                        1.04 ns before tap loads,    1.176 ns, 0.189 ns slew at the last
                                               1.27 ns with them            inverter's output, taps of that trial
   sdlclkp_4 into one clkinv_8                 about 0.44 ns                0.408 ns (0.199 ns input slew); 0.421 ns
                                                                            routed (0.240 ns input slew)
   ==========================================  ===========================  ==========================================

The two-segment figure is 0.13 ns over the estimate from the pin and
within it from the first inverter. What decided the count was the parity
of the tap. With two segments the G1 tap lies on a net after two
inversions, so a G1 copy needs a clkinv_4 ahead of its clkinv_16
distribution driver, and the copies' clocks arrived at 1.50 ns. With three
the tap lies after three inversions and the driver alone serves, 1.43 ns.
Four segments put the copies at 1.90 to 1.94 ns against 1.68 to 1.73 ns
for three on the same taps.

3 Trials
========

Each trial was judged at the tree stage, on estimated wires at ss, by the
branch midpoints (midway between earliest and latest flop) before the tap
balance. The latest of them sets the level to which every other branch is
padded. Copies that clock SRAMs only are padded but set no level.

.. table:: Trials at the trunk and tree stages

   ======  ==============================================  ============================================  =================
   Trial   Change                                          Latest midpoints before the balance (ns)      Kept
   ======  ==============================================  ============================================  =================
   t1      three clkinv_16 segments, G1 in 6 copies on     G1 copies 3.09 to 3.53, A1 3.42               yes
           one distribution driver, clkbuf_8 roots
   t2      two segments                                    G1 copies up to 3.61                          no
   t3      window timer's gate at a tap of its own (RTL),  A1 3.66, G1 copy 3.67, timer 3.41             yes
           copies G1 12, G2 4, G3 2, G4 2, a driver for
           each column of copies
   t4      clkinv_8 roots                                  copies 0.1 to 0.25 earlier, A1 3.75           yes
   t5      gates below A1 beside it, outside its tree;     A1 2.63, timer 3.00, G1 copy 3.52             yes
           clk_core's inferred gates as sdlclkp_4
   t6      clusters moved to the nearest centroid          3.32; clusters of 180 to 653 flops            no
   t7      the same with at most 500 flops                 G2 copy 3.59, at the west end of G2 beside    yes
                                                           ``u_stage0``
   t8      SRAM clock pins on copies of their own, on      G1 copies' clocks 0.15 to 0.17 later from     no
           clkinv_16 taps                                  the added trunk load (stopped)
   t9      SRAM copies on clkinv_4 taps                    3.20 (G1 copy at the west tail of G1); the    yes
                                                           north SRAM copy 3.37, which from t10 on sets
                                                           no level
   t10     clusters of at most 256 (22, 8, 4, 4 copies)    G1 gate clocks 1.72 to 1.79, G2 copy 3.41     no
   t11     a tap for each column of copies                 G2 gate clocks 1.33 against 1.67 to 1.73      yes
   t12     four segments on the column taps                G1 gate clocks 1.90 to 1.94                   no
   r16a    t11 with clusters of 500                        timer 3.08; A1 spread over 0.59               layout
   r16b    flops below A1 delayed to its series gates      timer 3.08                                    layout
   ======  ==============================================  ============================================  =================

t3 is the RTL change of commit 90978e6: the window timer takes ``clk_core``
through its own gate at a tap beside ``u_gate_a1`` instead of below it, as
the specification's rule on gates in series asks once the trunk report shows
such a gate on the latest branch. The bench passed unchanged (design and
bench groups, 18 of 18). The timer's placement moved west with the new
netlist, and its tap with it.

r16a went through routing. Its trunk report at the route stage failed one
item, G1's region skew at 0.576 ns, with insertion 3.433 ns at ss. The flops
straight below ``u_gate_a1`` arrived 0.44 ns before those behind the six
inferred gates of the time snapshot, and the midpoint balance then padded
A1 by half of that too much for its late flops. r16b puts delay cells ahead
of the root of A1's own tree until the two parts' midpoints meet (one
clkbuf_1, 0.48 ns, since the root's input slew slows with any cell). Both
runs rebuilt from the tree stage. Their placement is byte-equal to that of
trials t3 to t12, which all started from it.

4 Result
========

r16b is the layout of commit 21cb448, built by ``make final`` at four
threads; every stage's inputs equal those of that commit. The trunk report of
the final layout (``make trunk-report TRUNK_STAGE=eco``) passes at every
corner in ``func``:

.. table:: clk_core tree of the final layout

   ====================================  ==========  =======================  ==================
   Figure                                Limit       r15f (release 1.0)       r16b
   ====================================  ==========  =======================  ==================
   insertion at ss                       3.5 ns      4.982 ns                 3.224 ns
   insertion at tt                       3.5 ns      met                      1.769 ns
   insertion at ff                       3.5 ns      met                      1.196 ns
   skew in a region, ss                  0.5 ns      0.154 ns                 0.347 ns (G1)
   domain maximum minus minimum, ss      0.7 ns      0.246 ns                 0.373 ns
   port registers from the mean, ss      0.5 ns      --                       0.132 ns
   trunk segments, routed over planned   1.10        --                       1.031, 1.089, 1.002
   delay cells at the taps               --          17                       18
   setup slack, flow, ss                 0           +0.518 ns                +0.902 ns
   hold slack, flow, ff                  0           +0.132 ns                +0.139 ns
   ====================================  ==========  =======================  ==================

The latest flop of the domain is in G3, and the latest of the G1 copies'
flops 0.067 ns earlier:

.. code-block:: text

   stage              pin                                     cell            arrival   slew    step
   trunk 0            clock_trunk_0/Y                         clkinv_16         0.385  0.274   0.274
   trunk 1            clock_trunk_1/Y                         clkinv_16         0.820  0.408   0.406
   trunk 2            clock_trunk_2/Y                         clkinv_16         1.398  0.471   0.519
   tap inverter       clock_tap_20/A                          clkinv_16         1.425  0.474   0.027
   tap inverter       clock_tap_20/Y                          clkinv_16         1.780  0.232   0.355
   gate copy          u_gate_g1.u_cell_copy3/GCLK             sdlclkp_4         2.211  0.143   0.421
   subtree level 1    clkbuf_0__08419__copy3/Y                clkinv_8          2.363  0.101   0.152
   subtree level 2    clkbuf_1_0_0__08419__copy3/Y            clkinv_16         2.638  0.306   0.272
   subtree level 3    clkbuf_2_0__f__08419__copy3/Y           clkinv_16         2.938  0.202   0.282
   subtree level 4    clkbuf_leaf_0__08419__copy3/Y           clkinv_16         3.141  0.134   0.195
   leaf flop          u_dispatch.flushed_count[31]$_DFFE...   sdfrtp_1          3.157  0.137   0.015

Arrivals on nets behind an odd number of inverters are those of the falling
edge there, which the rising edge at the pin makes.

Against the budget of the specification (section 14.8), this G1 branch
takes 1.43 ns of trunk to the tap (0.85 ns), 0.37 ns of distribution
(0.5 ns), 0.42 ns of gate (0.45 ns) and 0.95 ns below it (1.2 ns). The
trunk overruns its share by 0.58 ns, and the other stages make up all but
0.16 ns of it. The G3 copy that sets the domain's latest flop has 0.53 ns of
tap padding ahead of its gate; the level comes from the timer's branch and
G1's copy 3 (midpoints 3.08 and 3.07 ns before the balance).

Every G1 copy's enable has 7.00 to 8.42 ns of setup slack at ss and 2.67
to 3.72 ns of hold slack (same report at ss); no sink is reached through an
odd number of inverters; the worst clock-path slew is 0.552 ns.

4.1 Sign-off
------------

The whole sign-off of the final layout, with ``--record`` in the working
build (``signoff run signoff/sugarberry_tsn.toml --record``, 43 minutes),
gave SIGNOFF PASS with 29 checks passed and renewed ``runs/signoff.csv``
(commit 8278e6f). Among its items:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         clocks: 17827 of 17827 registers' clocks and edges proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       28 of 28 items passed
         port_skew/func/ss_100C_1v60/clk_core: 0.14805 ns (at most 0.5), 0 of 266 port registers over
   PASS  slack        48 of 48 items passed
         setup/func/ss_100C_1v60: 1.0874 ns    hold/func/ff_n40C_1v95: 0.13484 ns
         pulse_width/func/ss_100C_1v60: 4.4432 ns
   PASS  ir           drop/VPWR: 0.26933 % (at most 3)
   PASS  mutants      28 of 30 caught; 20 of 20 in control logic
   SIGNOFF PASS sugarberry_tsn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The equivalence and gate-level checks took the gate copies and the
inverter trunk as they are; no item needed a row of the pending list.

4.2 Release run r16c
--------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
d477f00, with the locked limits beside it, took 70 minutes with the layout.
Its final DEF equals that of r16b (sha256 9af6184e3395bedf...). The
sign-off gave ``SIGNOFF PASS sugarberry_tsn: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` with ``record`` passing against the
renewed ``runs/signoff.csv``, and the project's scripts all passed:

.. code-block:: text

   Trunk func ss_100C_1v60: pass          (and tt, ff, and the three in shift)
   Scan shift PASS: all 8 chains, 17815 flops
   Gated share PASS: 9433 of 10216 clk_core flops behind a regional gate (92.3%, limit 90%)
   Idle power PASS: idle 8.800 mW is 13.3% of workload 66.380 mW (limit 15%), parasitics extracted
   Utilisation PASS
   Timing model PASS ss_100C_1v60: 568 port slacks within 0.010 ns, worst difference 0.0061 ns
   rc=0 seconds=4206

5 Not done and unchecked
========================

The trunk share of the budget is not met: three segments reach the G1 tap
in 1.36 ns routed. Two segments would be 0.3 ns faster to the tap but put
the G1 taps on an even net (section 2). The timer's branch, with an
inferred gate below its own, and G1's copy at the west tail of the region
set the level; the other branches are padded by up to about 0.9 ns, which
costs idle power on the always-on twins' paths. Trunk segment 1 routes at
1.089 of its course, near the 1.10 limit. The G2 and G3 regions were not
placed any denser (0.45); no trial of the region density was run.
