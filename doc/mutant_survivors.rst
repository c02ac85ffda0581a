.. ----------------------------------------------------------------------------
.. mutant_survivors.rst
.. Sign-off mutants that change no output
.. ----------------------------------------------------------------------------

================================
Sugarberry-TSN surviving mutants
================================

Sign-off draws mutants of the RTL and requires the bench runs to catch them.
A survivor is answered with a better test, and the RTL is never changed to
remove one. Three mutants of the draw over all modules, 16, 20 and 21,
change no output of the block under any stimulus that the Sugarberry-TSN
interface description allows, so no test can catch them. The argument for
each is given below edge by edge. With mutant 16 or 21 switched on, every
output of the twelve bench runs of release 1.5 was compared in every cycle
with the same run without it, and no output differed. That comparison was
not repeated on the ``queue`` run's later cases or the ``gates`` run's case
of frames with one launch time, and it was not made for mutant 20, which
the draw of release 1.7's RTL added.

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

3 Reset of the operating-bank synchroniser
==========================================

Mutant 20 removes the reset of the second stage of ``u_config.u_bank_sync``
(``bank_sync``), which takes the operating bank of each gate list into
``clk_a4``. That flop then loads the first stage at every edge of
``clk_a4``, in the reset as well. Let ``A`` be the assertion of
``core_rst_n``.

- From ``A`` the first stage holds 0 in both designs. The design clears
  ``bank_sync`` at ``A``, and the mutant at the first edge of ``clk_a4``
  after ``A``. That edge comes within one core cycle, because ``clk_core``
  must run during a core reset (Sugarberry-TSN specification, section 2.2)
  and the enable of ``u_gate_a4`` is tied high.
- ``bank_sync`` is read only by ``bank_seen`` and ``swap_pending``, which
  the core reset clears, and by the decode of a configuration command
  (``gcl_refused`` and the ``GCL_CONTROL`` read value), whose command and
  response registers the core reset clears too. None of these registers
  loads while ``core_rst_n`` is low.
- From that first edge on, ``bank_sync`` is 0 in both designs and follows
  the same first stage, so the two designs hold the same state. The bench
  starts with the core reset asserted, so the power-up value of the flop
  is overwritten in the same way.

No register outside ``bank_sync`` differs at any edge, and no output
changes.
