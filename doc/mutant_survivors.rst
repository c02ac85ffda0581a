.. ----------------------------------------------------------------------------
.. mutant_survivors.rst
.. Sign-off mutants that change no output
.. ----------------------------------------------------------------------------

================================
Sugarberry-TSN surviving mutants
================================

Sign-off draws mutants of the RTL and requires the bench runs to catch them.
A survivor is answered with a better test, and the RTL is never changed to
remove one. Two mutants of the draw over all modules, 16 and 21, change no
output of the block under any stimulus that the Sugarberry-TSN interface
description allows, so no test can catch them. The argument for each is
given below edge by edge. With each of the two switched on, every output of
the twelve bench runs of release 1.5 was compared in every cycle with the
same run without it, and no output differed. That comparison was not
repeated on the ``queue`` run's later cases.

Mutant 12, which inverts the copy condition of the time snapshot, is caught
by the ``resets`` run. It copies the held word as soon as ``clk_tx`` leaves
reset, so reads just after the release show the time from before the
resets, which ``snapshot_across_release`` checks.

1 List length of port 0 in clk_tx
=================================

Mutant 16 inverts bit 1 of the value that ``u_ptp_clock`` loads into
``gcl_length0`` for a ``TXCMD_GCL_LENGTH`` command. That value is the
output of the case multiplexer, which returns the register itself for
every other code, so the register also inverts its bit 1 at each command of
another code.

- The register loads only at an edge of ``u_gate_settings`` with a command
  from ``u_txcmd_fifo``. After a ``TXCMD_GCL_LENGTH`` command with length
  ``L`` it holds ``L`` with bit 1 inverted.
- Its only reader is ``u_gcl_port0``, which copies it into
  ``pending_length`` at an edge where ``gcl_swap0`` is high. ``gcl_swap0``
  is high only at the edge after a ``TXCMD_GCL_SWAP`` command with data
  bit 0 set.
- ``tsn_config`` sends ``TXCMD_GCL_SWAP`` only from ``S_TXCMD``, as the next
  command after the ``TXCMD_GCL_LENGTH`` of the same ``GCL_CONTROL`` write.
  No resend can come between them: a packet command waits while a resend
  runs, and a resend starts only after a reset. A core reset clears the
  swap that was to follow. A ``clk_tx`` reset moves ``S_TXCMD`` to
  ``S_RESPOND`` while the command FIFO's peer chain is low, which drops the
  swap, and clears both pointers of the FIFO, so no swap command is left to
  read after it.
- The edge that loads the swap command therefore inverts bit 1 back, and at
  the next edge ``pending_length`` takes ``L``. Every swap starts its list
  with the length written (Sugarberry-TSN interface description, section
  6), and no output changes.

2 Reset of the G2 gate enable
=============================

Mutant 21 removes the reset of ``u_gate_ctrl_g2.enable`` (``g2_open``),
which the Sugarberry-TSN specification, sections 2.2 and 10, sets to 1 at
the assertion of the core reset. The register then loads
``ingress_pending`` at every edge of ``clk_a2``, in the reset as well. Let
``R`` be the edge at which ``core_rst_n`` rises. In the design the enable
stays 1 through ``R`` and loads ``ingress_pending`` from ``R + 1`` on, as
the mutant does, so the two differ only in whether G2 sees its edges up to
``R + 1`` while ``ingress_pending`` is low.

- While ``core_rst_n`` is low, every register of G2 with a reset holds its
  reset value, whether or not the gate passes edges.
- The registers of G2 without a reset load only with a valid or a write
  enable made from reset registers or from ``ready_q``, all of which are 0,
  so no edge in the reset changes them.
- At edge ``R + 1``, the mutant shuts G2 only if ``ingress_pending`` was low
  at ``R``, and then no register of G2 would change. ``ready_q`` stays 0,
  because ``init_done`` is low for the 256 cycles of table initialisation.
  The transmit counters and ``outstanding`` hold, because the peer chain of
  ``u_record_fifo0``, a term of ``ingress_pending``, is high. The
  freed-pointer and read-pointer synchronisers already hold
  the 0 that the transmit side shows after a core reset.
- ``region_open`` leaves G2 only ANDed with ``ready_q`` on
  ``s_axis_tx_tready``, with the ``seg`` and ``frame`` handshakes, whose
  valids from the dispatcher are low in and just after the reset, and with
  the event FIFOs' reads, whose valids are low then too.

Both designs therefore hold the same state in G2 at every edge, and no
output changes. The enable itself can be seen only inside the block. The
mutant runs simulate the flattened design, whose internal nets keep no
names, and the bench may not refer into ``dut``, so no assertion on it can
run there.
