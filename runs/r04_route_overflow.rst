.. ----------------------------------------------------------------------------
.. r04_route_overflow.rst
.. Global-route overflow and the clock regions
.. ----------------------------------------------------------------------------

===============================================
Run r04: global-route overflow and the regions
===============================================

1 Run
=====

The first global route of the r03 clock tree (four threads) stopped with
387,515 tracks of overflow and was still at 314,084 after six rounds. It was
repeated on the same database with a congestion report and route guides,
and the guides were summed per 6.9 um gcell and layer. Each placement change
below was then judged by a global route of its own placement, without a
clock tree, with the nets of over 200 pins (the unbuilt clocks) left out.

2 Checks of the set-up
======================

The tracks on met1 to met4 have the platform's pitches (0.34, 0.46, 0.68
and 0.92 um) and are in step with the rows and sites. Signals are held to
met1 to met4 and clocks above the registers to met3 and met4. The met4
straps and the SRAMs' obstructions take what they should: met4 keeps 56% of
its tracks, which is the share outside the macros less one strap in seven
tracks, and no layer from met1 to met4 crosses an SRAM. Every route between
the die-edge strips and the logic band therefore has to pass the 60 um
channels between macros or the ends of the rows.

The guides showed where the demand came from. The route was 16.7 m of
wire for 102,000 nets, and 16,000 cells stood in the 60 um strips at the
north and south edges (3,260 of them in ``u_window_timer``, 2,212 in
``u_rx_fifo1``), with 2,111 nets crossing a macro row. The placer had put
the cells outside the regions, 462,750 um2 of them, at 39% into the area
that the regions left, and global routing found 48% of the die above
capacity, the worst gcell at 17.9 times its tracks.

3 Cause
=======

The placer fences every cell that is not in a region out of the region
boxes, as the legaliser does. The four boxes of the floorplan cover 86% of
the logic band but hold only half of the logic (442,000 of 905,000 um2), so
the other half (the ports, the crossing FIFOs, the time base, the window
timer and the repair buffers) was placed at 39% into the 1.18 mm2 that was
left: the strips, the macro channels and the east end of the band. From
there each connection crosses a macro row or runs the length of the die.
The registers of the crossing FIFOs that the regional gates clock were also
outside their regions, which is why each subtree spread over the die.

4 Fix
=====

Global placement (``flow/place.tcl``) now does four things before and
after the placer runs:

* every register behind a regional gate joins that gate's region, and a
  unit whose registers lie in one region joins it whole (13,208 cells,
  mostly the crossing FIFOs, ``u_window_timer`` and ``u_txcmd_fifo``);
* each box shrinks about its centre to the area that its cells need at a
  density of 0.45 with 30% for repair, never beyond the floorplan's box;
* the placer sees the routing layers derated as global routing does (met1
  0.45, met2 0.35, met3 and met4 0.1) and spreads cells where routes crowd;
* a second, incremental pass without the fences lets the other cells use
  the room left inside the boxes. No region is kept for legalisation.

The table gives the route of each step, on its own placement.

.. table:: Global route per placement step

   ===================================  ==========  ===========  ============
   Placement                            HPWL (m)    Wire (m)     Overflow
   ===================================  ==========  ===========  ============
   r03 (regions at full size)           10.14       16.72        306,400 (a)
   boxes shrunk, gate registers joined  5.61        8.95         59,611 (b)
   the same at density 0.40             6.94        10.97        91,122 (b)
   routability-driven                   5.77        9.08         35,682
   units joined whole                   5.44        8.17         9,536 (c)
   second pass without fences           4.39        7.01         470
   ===================================  ==========  ===========  ============

(a) After two rounds, with the 0.2 adjustments. (b) After three rounds.
(c) Upper layers taken off their tracks, the router's last resort.

The lower density spread the blocks further apart and added wire, so it
was dropped. The last placement left 0.2% of the die above capacity, the
worst gcell at 112%, and met clk_core by 1.63 ns with ideal clocks.

5 Open
======

These routes had no clock tree, so the real figures are those of r05. The
port units (``u_tx_port0``, ``u_rx_port1``, ``u_gcl_port0`` and
``u_gcl_port1``) still sit west of the middle regions rather than in the
east, and the band's east end is nearly empty.
