.. ----------------------------------------------------------------------------
.. r01_first_placement.rst
.. First placement of the complete RTL
.. ----------------------------------------------------------------------------

=================================
Run r01: first complete placement
=================================

1 Run
=====

The complete RTL of commit 5da3be8 was synthesized at ``QUEUE_DEPTH`` 64 and
taken through the floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement. It gave 77,494 cells and a core of
2,943 x 1,961 um, larger than the plan's 2,690 x 1,795 um because the cells
take 0.88 mm2 where the plan estimated 0.45 mm2.

2 Result
========

The table gives placed slack at ss_100C_1v60 with ideal clocks.

.. table:: Placed slack, r01

   =========  ===========  ==========  ============  ============
   Clock      func setup   func hold   shift setup   shift hold
   =========  ===========  ==========  ============  ============
   clk_core   -2.093       0.615       14.383        0.615
   clk_tx     0.175        0.671       14.737        0.671
   clk_rx0    2.740        0.614       21.177        0.614
   clk_rx1    2.507        0.600       21.328        0.600
   =========  ===========  ==========  ============  ============

All 169 failing clk_core endpoints started in the sequence recovery. The
worst ran from ``u_seq_recovery.c_stream[7]`` to the chip select of
``u_hist1``, at -2.093 ns, through the stream compare of the bypass, the
sequence difference, the history shift and bit select, the commit choice
and the write enable, about 45 levels in one cycle.

3 Diagnosis and what followed
=============================

The regional soft regions were first kept through legalisation, where they
acted as fences and moved unrelated logic up to 2 mm (clk_core at -14 ns);
the detailed placement stage now drops them before repair, which gave the
figures above. The recovery path is a fault of the RTL's pipelining, not of
the floorplan; it is listed for the recovery pipeline's rework.
