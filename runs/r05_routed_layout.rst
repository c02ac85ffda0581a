.. ----------------------------------------------------------------------------
.. r05_routed_layout.rst
.. First routed, extracted and streamed layout
.. ----------------------------------------------------------------------------

===========================================
Run r05: first routed and streamed layout
===========================================

1 Run
=====

The RTL of commit ba8b158 (queue depth 48), with the synthesis script's
list of port-clock registers that was then in the work tree but not yet
committed, was built by ``make route``, ``make routed-timing`` and
``make final`` from synthesis on, at four threads, with the placement of
r04. It gave 71,440 cells, 17,775 of them
registers, and a utilisation of 49.9% after legalisation. The global-route
stage (``flow/global_route.tcl``) routes, repairs on the routes' wires,
routes again and adds antenna diodes. The route stage
(``flow/route.tcl``) routes in detail and extracts with sky130A's
``*.calibre`` rules at each corner (max at ss, nom at tt, min at ff).

2 Result
========

The table gives each stage's figures.

.. table:: Stage figures, r05

   ==========================  ===========================================
   Stage                       Figures
   ==========================  ===========================================
   global route, first         46,015 tracks, then 37,142 with upper
                               layers off their tracks
   global route, last round    2,429 tracks on 1,755 gcell edges, none
                               short of free tracks, worst gcell 118%
   repair on global routes     212 buffers, 296 hold buffers; setup
                               +0.61 ns, hold +0.10 ns, TNS 0
   antennas, global routes     0 left (21 repeaters, 38 load gates)
   detailed route              0 violations, 5.76 m of wire, 0 antenna
                               violations (9 diodes, 3 jumpers)
   fill and streaming          387,535 fill cells, 720 pin shapes copied
                               to datatype 20
   ==========================  ===========================================

Slack on extracted wires (ns) is below. No limit of slew, capacitance or
fanout is broken in any mode or corner, so no ECO stage was needed.

.. table:: Routed slack, r05 (ns)

   ========  ======  =====================  =====================
   Clock     Check   func ss / ff           shift ss / ff
   ========  ======  =====================  =====================
   clk_core  setup   +0.764 / +3.943        +14.267 / +17.103
   clk_core  hold    +0.531 / +0.091        +0.531 / +0.091
   clk_tx    setup   +0.574 / +5.823        +14.144 / +17.103
   clk_tx    hold    +0.680 / +0.160        +0.680 / +0.160
   clk_rx0   setup   +3.912 / +6.856        +19.948 / +21.906
   clk_rx0   hold    +0.609 / +0.135        +0.609 / +0.135
   clk_rx1   setup   +3.582 / +6.729        +19.051 / +21.626
   clk_rx1   hold    +0.726 / +0.175        +0.726 / +0.175
   ========  ======  =====================  =====================

The trunk report on the extracted wires gives the clk_core figures below,
the same in both modes.

.. table:: clk_core trunk, routed (ns)

   ============  =========  ===========  ============  ============  ==========
   Corner        Mean       Max          Region skew   Domain skew   Port reg.
   ============  =========  ===========  ============  ============  ==========
   ss_100C_1v60  4.785      4.960        0.276 (G1)    0.316         0.105
   tt_025C_1v80  2.596      2.686        0.167 (G1)    0.167         0.061
   ff_n40C_1v95  1.706      1.768        0.109 (G1)    0.121         0.054
   ============  =========  ===========  ============  ============  ==========

The gate enables have at least 6.12 ns of setup slack (G3, func at ss).

3 Cause and fix
===============

A first pass of the same flow, on the RTL before ba8b158, routed clean too,
but six pins broke the 1.0 ns slew limit at ss after routing (up to 1.56 ns,
at hold buffers on long wires) and one broke its capacitance limit. An ECO
stage built on the router's own repair of extracted wires cleared them in 17
minutes. The global-route stage now repairs the limits once more after
hold repair, and this run needed no ECO. ``flow/eco.tcl`` was then written
anew with the common repair and incremental routing commands. On a copy of
this run's route it added one buffer and 551 hold buffers (the hold margin
of 0.1 ns at ff, judged on the slow rules) and routed with no violation in
3 minutes, but its extracted timing was not checked.

The first trunk report counted antenna load cells that the antenna repair
hung on clock nets as sinks (one at 3.71 ns in G1), which showed a region
skew of 1.43 ns. The report now takes only register and macro clock pins.

4 Open
======

* Global routing still ends with 2,429 tracks of overflow and moves upper
  layers off their tracks; the detailed router closed it, but the 38% of
  wire off the tracks has not been through the KLayout deck.
* Insertion misses the 3.5 ns limit at ss by 1.46 ns in every region
  (run r06).
* The clock-path slew reaches 0.278 ns at tt on a tree buffer's input;
  the register clock pins were not held to sign-off's 0.15 ns at tt.
* Sign-off (``signoff run``) was not run on this layout, and the hold
  margin at ff rests on one extraction per corner in this flow.
