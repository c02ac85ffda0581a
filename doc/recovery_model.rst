.. ----------------------------------------------------------------------------
.. recovery_model.rst
.. Murphi models of the 802.1CB sequence recovery
.. ----------------------------------------------------------------------------

8.3 Recovery protocol models
----------------------------

The sequence recovery was checked with two explicit-state Murphi models
(rumur) before its RTL was relied on. The protocol model treats the frames of
both ports as messages to the recovery and the recovery's output as messages
to the host, and any message that the receiving state does not expect is an
error. The pipeline model steps the history read-modify-write pipeline one
``clk_core`` cycle at a time. Both are run by ``make model`` (``model/``),
which fails when a model reports an error or runs past five minutes.

Sizes. Both models are scaled down from the RTL. Sequence numbers are taken
modulo 8 and the history is 2 entries long, against 16 bits and 32 entries
in the RTL. The recovery rules depend only on differences of sequence
numbers, so each model renames the numbers whenever the oldest live one
retires, and the oldest live number is always 0. The networks send numbers
from a live window of 3, each port at most 2 copies of each number, in any
order, with any copy lost or ending with an FCS error. The recovery number
``R`` is held to at most one behind the window (below that, numbers would
alias modulo 8). The recovery timeout is modelled only as take-any being
set again after every copy of the oldest number has gone and nothing in the
window has been delivered.

Checks. Both models check the properties below.

.. table:: Properties checked

   ===========  ==============================================================
   Property     Check
   ===========  ==============================================================
   ownership    a port never has a second in-flight entry, and the history of
                a number is written only by the first copy that ends good
   data         no number reaches the host twice as a good frame, and a
                number of which one copy ended good without being a rogue
                has reached the host once by the time it retires
   history      every bit set in ``H`` is a delivered number, and bit 0 is
                set whenever take-any is clear
   order        ``R`` never moves backwards (protocol model), each port's
                frames reach the host framed first beat to last beat in
                arrival order (protocol model), and every in-flight entry
                holds the current word of its stream (pipeline model)
   progress     no deadlock, a header waits at most one cycle for its read
                and a last beat at most one cycle for the write port
                (pipeline model)
   ===========  ==============================================================

The host does not see a stream's good frames in sequence order, because
frames that the networks reorder within the window pass. No order check is
made on that.

Protocol model. Each port holds at most one frame, which is a header message
followed by a good or an errored end. The recovery decides at the header
against the shared history and forwards the frame, or drops it whole as a
duplicate or a rogue. It writes the history at a good end. The host takes
a first beat and a last beat per frame and port, with ``tuser`` on the last.

Pipeline model. One rule is one clock cycle, in which each port can present
a header, a good or an errored last beat, or nothing. The stages are listed
below.

.. table:: Pipeline stages

   =====  ================  ======================================================
   Cycle  Stage             Action
   =====  ================  ======================================================
   t      read request      one header per cycle, port 0 first, address to the
                            read port of both history SRAMs
   t+1    read data         SRAM output after the falling edge, registered at the
                            end of the cycle
   t+2    decision          take-any, rogue, duplicate or accept, in-flight
                            register loaded at the end of the cycle
   t+3    forwarding        the first beat is released, the rest follows
   u      write-back        at a good last beat, word A and word B written
                            through the read-write port at the end of the cycle
   =====  ================  ======================================================

Both history tables are modelled as separate arrays written together. A read
and a write of one address at the same edge return undefined data from the
SRAM, and the model fails if undefined data is used. Frames have no length
in the model, so a last beat can come in any cycle after the in-flight load.
This covers shorter frames than the real minimum and so more interleavings.

Results. The models pass at the sizes in the table below. The two-stream
run is ``make -C model two-streams``. The other sizes were run once by
changing the constants, with 4 threads.

.. table:: Model sizes, state counts and run times

   ========  =======  =======  ======  ======  ==========  ============  ========
   Model     Streams  Modulus  Length  Copies  Window      States        Time (s)
   ========  =======  =======  ======  ======  ==========  ============  ========
   protocol  1        8        2       2       3           2,273,298     9
   protocol  1        8        3       2       3           3,563,364     15
   protocol  1        8        2       3       3           16,751,093    78
   protocol  1        16       3       2       4           not finished  > 300
   pipeline  1        8        2       2       3           1,934,322     21
   pipeline  1        8        2       1       3           91,664        1
   pipeline  1        8        3       1       3           152,822       2
   pipeline  2        8        2       1       2           16,212,919    224
   pipeline  2        8        2       1       3           not finished  > 300
   ========  =======  =======  ======  ======  ==========  ============  ========

Findings. The rules as first written failed in four ways, each with a short
counterexample. Each model keeps a constant per fix, and ``make -C model
literal`` turns each one off and fails unless its model then reports an
error. The bench cases are in ``tests/cases/recovery_counterexamples.txt``.

.. table:: Counterexamples and fixes

   ======================  ==========================================  ==========================================
   Constant (model)        Failure with the constant false             Fix
   ======================  ==========================================  ==========================================
   ``MERGE_AT_END``        The write-back writes the word computed at  The write-back enters ``s`` into the word
   (protocol)              the header. Port 0 takes 0 and port 1       of its stream as it is at the frame's
                           takes 1 under take-any. Port 1 ends good    end. Each in-flight register keeps a copy
                           (``R`` = 1), then port 0 writes its header  of its stream's word and takes every word
                           word and ``R`` returns to 0, so a late      written to that stream.
                           copy of 1 would be accepted again.
   ``SECOND_COPY_FLAG``    A second copy is judged from the history    A good end that writes ``s`` sets the
   (protocol)              at its end. Both ports take 0. Port 0 ends  second-copy flag of the other port's
                           good and then delivers 1 and 2, so 0        in-flight entry with the same stream and
                           leaves the window. Port 1's copy of 0 ends  number. A flagged copy ends with
                           good, is taken for the first and writes     ``tuser`` and writes nothing.
                           the history again.
   ``FULL_BYPASS``         The bypass covers only a read and a write   Every register that holds a read word
   (pipeline)              at one edge. Port 1 takes 2 under           (read data and decision) takes the word
                           take-any, and port 0's copy of 2 is read    being written to its stream, and the
                           one cycle later. Port 1 ends good in the    decision uses it in the same cycle.
                           cycle in which port 0's copy is decided
                           from the old data, so port 0's in-flight
                           entry is loaded stale and unflagged.
   ``END_STALL``           Both ports take 0, and both last beats      When both ports end a frame that writes
   (pipeline)              come in one cycle with neither copy         in one cycle, port 1's last beat waits
                           flagged, which needs two writes in one      one cycle and then sees port 0's write.
                           cycle.
   ======================  ==========================================  ==========================================

The pipeline model reports the first ``FULL_BYPASS`` failure through the
in-flight word check. With that check removed it runs on to the visible
failure, in which number 2 reaches the host twice as a good frame.

With the four fixes both models pass. The first two fixes are changes of the
rules and belong in the Sugarberry-TSN interface description, section 4: the
history entry of a good end is computed against the history at that end, and
a copy that ends good after the other port's copy of the same number has
written the history ends with ``tuser``. The last two are pipeline rules for
``tsn_seq_recovery``.

Decisions. The following choices were made in writing the models and are
part of the behaviour that they check.

- A frame accepted under take-any is entered with ``R`` set to its number and
  only bit 0 of ``H`` set, whatever ``H`` held before.
- A good copy that was not flagged and whose number is older than the window
  at its end is delivered good and leaves the history unchanged. No other
  copy of that number can have ended good, because such a copy would have
  been in flight at the same time and would have set the flag, and later
  copies are rogues. Taking such a copy as the second would instead lose the
  number whenever the other copy ended with an error.
- The flag is set only by a write of the same stream and number. A copy
  that is dropped or ends with an error sets nothing.
- A header that arrives at the head of its FIFO asks for its read in the
  next cycle. The single read port serves port 0 first, so port 1 waits at
  most one cycle.
- The bypass into the decision stage is a combinational path from the
  write data to the in-flight register, which must be timed.

Not covered. The models leave out ``RECOVERY_ENABLE`` clear, untagged
frames, the recovery timeout beyond the case above, the last-accept time in
word B, configuration reads and writes of the history and its
initialisation, resets, FIFO overflow (a truncated frame behaves as an
errored end), the counters, the egress interleaving and ``m_axis_rx_tready``
(the host is always ready in the pipeline model), and more than two streams.
The history length, sequence width and window are far below the RTL's, so
cases in which ``R`` moves 32 or more during one frame are covered only at
the scaled size.
