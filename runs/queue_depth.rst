.. ----------------------------------------------------------------------------
.. queue_depth.rst
.. Cell counts of the first synthesis at three queue depths
.. ----------------------------------------------------------------------------

=====================================
Queue depth after the first synthesis
=====================================

1 Run
=====

The complete RTL was synthesized at the slow corner (ss_100C_1v60) with
``QUEUE_DEPTH`` set to 48, 64 and 80 by a parameter override (``make
queue-depth``). Every other setting was that of ``make synth``: registers kept
by name and polarity, clock gates inferred on the port clocks only, and the
functional constraints. The counts include buffers and tie cells, and the area
includes the eight SRAMs (1,713,352 um2).

2 Results
=========

The table gives the netlist of each depth.

.. table:: Cells by queue depth

   ===========  ======  =========  ============  =====================
   QUEUE_DEPTH  Cells   Registers  Area (um2)    Launch queue cells
   ===========  ======  =========  ============  =====================
   48           71,007  17,766     2,519,270     20,108
   64           77,494  19,271     2,598,799     25,933
   80           84,529  20,775     2,677,860     32,565
   ===========  ======  =========  ============  =====================

Each step of 16 entries adds about 6,800 cells, of which the queue holds
6,300. A depth of 48 comes nearest the planned 37,000 cells, but no depth in
the accepted range reaches it, because the level without the queue already
holds about 51,000 cells.

3 Decision
==========

``QUEUE_DEPTH`` is set to 48, the accepted depth nearest the planned 37,000
cells. Even there the level holds 71,007 cells, 1.9 times the plan's
estimate, because the units outside the queue come to about 51,000 cells. In the
depth-48 netlist the queue holds 4,518 registers, and the largest register
counts after it are the two receive FIFOs (1,644 each), the ingress (1,058)
and the transmit ports (889 each). The locked size of the level
(74,000 cells) lies between the two, and the size bar of 1.5 times it is met.
The counts were taken on the RTL as it stood at the first complete
synthesis.
