.. ----------------------------------------------------------------------------
.. r20_timing_model.rst
.. Release 1.4: clock-to-output tables of the timing models timed at every index
.. ----------------------------------------------------------------------------

=====================================================================
Run r20: clock-to-output tables of the timing models
=====================================================================

1 Cause
=======

The views' read-back of release 1.3 (run r19e) failed the timing model at
ss: 7 of 568 port slacks lay beyond the check's tolerance of 0.010 ns, all
output hold at ``dma_req_descriptor`` and ``dma_req_stream``, worst
-0.0113 ns at ``dma_req_descriptor[11]``. At tt and ff the worst
differences were 0.0034 and 0.0030 ns. Every output difference at every
corner had the same sign: the model gave less slack than flat timing, for
hold and for setup, while every input slack agreed within 0.0001 ns.

2 Diagnosis
===========

All figures in this section are from sessions on the build of run r19e
(the layout of r19d), at ss, with the model-writing session's own
constraints and parasitics.

The router's model writer gives each output two clock-to-output groups for
each clock edge: early times in the group with an ``sdf_cond``, late times
in the other, as the file's header says. A reader that sees both times
hold with the earlier and setup with the later.

With derates off and no external load, the writing session times the
arrival at ``dma_req_descriptor[11]`` at 7.4661 ns rising and 7.5393 ns
falling, earliest and latest alike (one path). The model's early group
gives 7.4587 and 7.5320 ns there, its late group 7.4719 and 7.5463 ns.
Over the 155 outputs, rising, the early group lay 0.0029 to 0.0074 ns
before the session's earliest arrival and the late group 0.0004 to
0.0065 ns after its latest.

The following did not move the written values: derates on or off, clock
reconvergence pessimism removal off, the inputs of a gate that carry one
signal timed one by one, and an input transition on the clock port. With
ideal clocks, the early and late groups of ``dma_req_descriptor[11]`` lay
within 0.001 ns of the session's arrivals. The clock tree itself agrees: the model's minimum and
maximum clock tree paths of ``clk_core`` at a clock slew of 0 (2.7786 and
3.0771 ns) equal the session's clock latency report. The offsets therefore
arise where the writer joins the clock tree to the clock-to-output path;
its help lists no option that changes this, and the cause was not traced
further.

A second error came from the load axis. The writer takes the axis of the
output driver's own table, shifted so that its first point is the port's
capacitance; the next point lies at 24.4 fF. Flat timing of
``dma_req_descriptor[11]`` rises by 4.78 ps/fF from 0 to 5 fF and by
3.52 ps/fF from 5 to 20 fF, so a straight line between the two points lies
up to about 0.005 ns early at 10 fF. Early, this is pessimistic for hold;
late, it would be optimistic for setup.

3 Change
========

Commit b3def70. ``scripts/output_arcs.py`` lists each clock-to-output
table of the written model: clock slews at the writer's rows and at 0.05,
0.1, 0.2 and 0.4 ns, loads at the port's capacitance plus 0, 2.5, 5, 10,
20, 40, 80, 160 and 320 fF up to the port's ``max_capacitance``. The
modelling session (``flow/timing_model.tcl``) sets each clock slew on the
clock port and each load on the output, with derates off as the writer has
them, and times the earliest and latest arrival from the clock's rising
edge. The script writes them into the early and late groups, each table
with a template of its own axes, and leaves the slew tables, the input
arcs and every other group as written. It stops on a table not measured,
a point not timed, an unpaired group or a group type that it does not
handle; ``make views-bad-case`` shows it stopping on a measured file
without its last point. The writer's own file stays in
``handoff/checks/model_writer_CORNER.lib``. A corner takes about 30 s.

4 Results
=========

On the views of r19e, with the models written again by the changed script
by hand:

.. code-block:: text

   Timing model PASS ss_100C_1v60: 568 port slacks within 0.010 ns, worst difference 0.0001 ns
   Timing model PASS tt_025C_1v80: 568 port slacks within 0.010 ns, worst difference 0.0001 ns
   Timing model PASS ff_n40C_1v95: 568 port slacks within 0.010 ns, worst difference 0.0001 ns

The check's loads (10 fF) and clock slew (0) lie on points of the new
tables. Three probes off those points at ss, with every output loaded alike
and one slew on every clock port, compared the new model and the writer's
against flat timing:

.. table:: Worst output difference off the table points, ss

   ==============================  =================  ===================
   Load, clock slew                New tables (ns)    Writer's (ns)
   ==============================  =================  ===================
   7 fF, 0.15 ns                   0.0010             0.0094
   30 fF, 0                        0.0018             0.0078
   100 fF, 0.3 ns                  0.0018             0.0140
   ==============================  =================  ===================

Between points the new tables err either way by up to 0.0018 ns (the
setup slack of the model up to 0.0018 ns better than flat), where the
writer's were pessimistic by up to 0.0140 ns.

Release run r20a: a clean clone of commit c103e87 with the locked limits
beside it, ``make signoff SIGNOFF_FLAGS=--release``, 57 minutes with the
layout. It gave SIGNOFF PASS with 30 checks passed, the record among them,
with the sign-off figures of r19e (setup +1.207 ns, hold +0.095 ns, power
96.58 mW, IR drop 0.27%). Its final DEF equals that of r19d byte for byte
(SHA-256 6a6c39b7...). Every project script of the target passed, the
views' read-back with it:

.. code-block:: text

   Timing model PASS ss_100C_1v60: 568 port slacks within 0.010 ns, worst difference 0.0001 ns
   Timing model PASS tt_025C_1v80: 568 port slacks within 0.010 ns, worst difference 0.0001 ns
   Timing model PASS ff_n40C_1v95: 568 port slacks within 0.010 ns, worst difference 0.0001 ns

Each model had 155 clock-to-output arcs and 620 tables rewritten, from
21,330 timed points at ss, 25,110 at tt and 26,226 at ff. The insertions
of the views are those of r19e (ss: ``clk_core`` 2.999, ``clk_tx`` 2.707,
``clk_rx0`` 2.716, ``clk_rx1`` 3.073 ns). ``make views-bad-case`` on that
build took 15 s; each of the four checks failed on its bad view, and the
output-arc script stopped on the measured file without its last point:

.. code-block:: text

   Output arcs FAIL: scan_out[7] clk_rx1 rise fall: no arrival at ('0.997513', '0.3200000')
   Views bad cases: all four checks and the output-arc script fail

5 Open items
============

The cause of the writer's offsets was not found. The input arcs and the
clock tree groups are the writer's, and agree with flat timing within
0.0001 ns at every corner. The probes above ran at ss only.
