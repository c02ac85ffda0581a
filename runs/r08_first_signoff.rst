.. ----------------------------------------------------------------------------
.. r08_first_signoff.rst
.. First whole sign-off run, on the routed layout of run r05
.. ----------------------------------------------------------------------------

=====================================
Run r08: first whole sign-off on r05
=====================================

1 Run
=====

``signoff run signoff/sugarberry_tsn.toml`` ran every check in both modes
on the final DEF, GDS and netlist of run r05 (flow of commit bcae099, RTL
of ba8b158), with ``patience = 2``. The pending list then still held the
rows written before any routed layout existed, so every check that passed
was reported as failing on its stale row; those rows are now removed.

2 Result
========

The table lists each check with its outcome on the layout itself.

.. table:: Checks of run r08

   ===========  ========================================================================
   Check        Outcome on the r05 layout
   ===========  ========================================================================
   lock         pass
   design       pass, 14 of 14
   bench        pass, 17 of 17 (eleven runs)
   coverage     pass
   mutants      pass (survivors 10, 17, 19 of the draw over all modules)
   size         pass
   sdc          pass, 23 of 23
   constrained  pass, 19 of 19
   exceptions   pass, 3 of 3
   slack        pass in every mode at every corner
   corners      pass
   clocks       pass
   placement    pass
   macros       pass
   grid         pass
   antenna      pass (SRAM inputs taken from their LEF's ANTENNAGATEAREA)
   lvs          pass (the SRAMs as the kit's black boxes)
   parasitics   fail: clock_trunk_0 to clock_trunk_2 without full parasitics
   electrical   fail: 311 pins over the 1.0 ns slew limit at ss, worst 2.493 ns
                in the scan_en tree; three inputs without a port buffer
   routing      error: the rule check's router process was killed (exit -9)
   gatesim,     error: the final netlist names a delay cell and a net alike
   equiv, rtl,  (clock_delay_u_gate_a1_0), so it could not be read
   structure,
   crossings,
   power, ir
   drc          pass: the kit's deck found nothing (SRAMs as black boxes; density
                not checked)
   ===========  ========================================================================

A line of the report shows the netlist fault:

::

    error run: yosys exited with 1: .../layout/final.v:100187: ERROR: Cannot add
    cell `\clock_delay_u_gate_a1_0' because a signal with the same name was
    already created at .../layout/final.v:12338.7-12338.30!

The whole run took 72 minutes 36 seconds. Its figures include a sign-off
setup slack of 0.693 ns and hold slack of 0.0086 ns over both modes and all
three corners, 71,432 synthesized cells, a die of 5.62 mm2 and 5.76 m of
signal wire.

3 Diagnosis and what follows
============================

The tree stage creates each balancing delay cell and its output net under
one name. The stages that create cells must name their nets apart, as scan
stitching already does. The scan_en tree is not repaired because the flow
holds scan_en by case analysis, so its buffers drive too far. The three
inputs without a buffer are under case analysis or feed logic directly, and
the flow's port buffering skips them. The trunk nets' missing parasitics
were not yet diagnosed. DRC was still running when the record was first
written and passed at the end. These four faults are the next layout run; the
router check is to be run again with the machine to itself.
