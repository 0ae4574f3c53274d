Units and their interfaces
==========================

The block is one flat level. Every unit below is one module in ``rtl/``, and
the top ``ulpa`` only instantiates and connects them. Signals in this
document are named as in ``rtl/ulpa.sv``. ``rst`` inside a unit is the
synchronized, active-high reset of its domain. ``CH_W`` is 5. Ring lines are
counted from the ring base (``line``) unless called global (``global line =
(8 * ring_base + line) mod 2048``). All valid/ready pairs transfer on a
rising edge where both are high.

Wrappers
--------

``ulpa_sram``
  One fakeram_256x64 with its input registers and read-capture register. A
  request (``req``, ``we``, ``addr``, ``wdata``) presented in cycle ``t`` is
  registered at edge ``t+1``, the macro samples it at ``t+2``, and read data
  is in ``rdata`` with ``rvalid`` high during cycle ``t+3``. The macro clock
  is gated by the registered request. With ``test_mode`` high the capture
  register loads the write-data register instead of the macro output.

``ulpa_clock_gate``
  The kit's ICG cell. ``enable`` must include the domain's reset, so that a
  gated register still sees the reset.

``ulpa_sync``
  Two flops, for Gray pointers and level signals.

``ulpa_reset_sync``
  Two flops that load 1 while the pin is low. In test mode the reset
  follows the pin.

Ingress (``ulpa_ingress``)
--------------------------

Pairs SDU and keystream beats as the interface document says, XORs them,
builds the headers, shifts the SDU behind them, and writes 16-byte lines.

Configuration packets go to ``ulpa_config`` over ``cfg_valid``,
``cfg_channel``, ``cfg_data`` and ``cfg_ready`` (a valid/ready pair). Ingress
takes no further beat until the packet has been taken.

Channel view. Ingress drives ``view_channel`` from its pin register (the
channel of the SDU whose first beat it holds). ``ulpa_context`` answers
combinationally from its flops with that channel's ``view_*`` fields, and
ingress registers the answer and judges the SDU a cycle later, from its beat
register. ``view_free_lines`` and ``view_free_descs`` already subtract what
is allocated and not released. ``view_ring_tail`` and ``view_desc_tail`` are
the ring-relative positions of the next line and descriptor to allocate, and
``view_rlc_sn`` the RLC SN of the next stored PDU. A channel number at or
above ``NUM_CHANNELS`` reads as disabled. Because the registered view can
miss an allocation of the last two cycles, ingress keeps its own tails, free
counts and RLC SN for back-to-back SDUs of one channel and uses them in
place of the view.

Events are one-cycle pulses. The context registers each one and applies it
at the following edge, so it shows in the view two cycles after the pulse:

* ``alloc_valid``, ``alloc_channel``, ``alloc_lines``: an admitted SDU. The
  context advances the ring tail by ``alloc_lines`` (modulo the ring size),
  the descriptor tail by one, the allocated totals, and the RLC SN counter by
  one (modulo the SN size).
* ``drop_valid``, ``drop_channel``, ``drop_lines``: a dropped SDU. The
  context adds one to the channel's drop counter, and ``drop_lines`` lines
  and one descriptor to both the allocated and the released totals.
* ``pub_valid``, ``pub_channel``, ``pub_length``, ``pub_line``,
  ``pub_rlc_sn``: a PDU whose last line staging has accepted. Ingress
  writes its descriptor (``dwr_*``) in the same cycle. The trimmer and the
  descriptor fetches see it two cycles after the pulse, and the context
  adds ``pub_length`` to the buffered bytes. The trimmer takes
  ``pub_length`` as well. When the PDU belongs to the channel that it is
  visiting, and its window already holds the lengths of every staged PDU of
  that channel, with no fetch in flight and room for one more, the length
  goes straight into the window and the PDU needs no descriptor fetch. A
  fetch would bring the length four cycles later, too late for a queue that
  decides a 16-byte subPDU every cycle. Publishes come in allocation order,
  at most one a cycle.

Staging writes: ``wr_valid``, ``wr_line`` (global), ``wr_data``, and
``wr_accept``, which staging drives combinationally and which is low when an
assembler read takes the same bank in that cycle. A write holds until
accepted. Lines of one PDU are written in order.

Descriptor writes: ``dwr_valid``, ``dwr_index`` (global), ``dwr_word``. A
write is always taken.

Descriptor RAM (``ulpa_desc``)
------------------------------

Four ``ulpa_sram``; descriptor ``d`` lies in macro ``d mod 4``, row ``d /
4``. A read (``drd_valid``, ``drd_row``) fetches the four descriptors ``4 *
drd_row`` to ``4 * drd_row + 3`` at once. An accepted read in cycle ``t``
returns ``drd_words`` (descriptor ``4 * row + k`` in bits ``[64k+63:64k]``)
with ``drd_words_valid`` in cycle ``t+3``.

A write with no read beside it goes to its macro at once. A read wins over
a write presented in the same cycle, and the write waits one cycle in a held
register. A held write wins over everything: ``drd_accept`` is low in its
cycle, the read has to be presented again, and a new write in that cycle is
held in turn. Each descriptor is therefore written at most one cycle after
it is presented, which is the cycle of its publish, and a read accepted in
any later cycle returns the new word.

Grant crossing (``ulpa_grant_cdc``)
-----------------------------------

Four entries from ``clk_grant`` to ``clk_core``. The grant pins load an
entry and the Gray write pointer directly. On the core side ``g_valid`` and
``g_bytes`` show the oldest grant, straight from the entry and the
synchronized pointer, and ``g_pop`` removes it. A count of grants dropped on
a full FIFO travels as a marked entry, which the core side takes by itself
and reports as ``gdrop_valid`` with ``gdrop_count``. The grant side writes
a new count only while none of the occupied entries, from its synchronized
read pointer to its write pointer, is marked. An entry counts as occupied
when its writes and its reads differ in parity, which the two pointers give
without a register. Either domain's reset
empties both sides, in the order that keeps the read side from seeing a
pointer jump: the read side is held in reset no later than the write side
changes its pointer.

Trimmer to assembler (``cmd_*``)
--------------------------------

One command per subPDU, then one end command per MAC PDU, over a valid/ready
pair.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cmd_end``
     - 0: a subPDU. 1: the MAC PDU ends with ``cmd_pad`` bytes of padding
       (0 allowed).
   * - ``cmd_first``
     - First command of a MAC PDU.
   * - ``cmd_channel``
     - Channel of the subPDU.
   * - ``cmd_prefix``, ``cmd_prefix_len``
     - Bytes the assembler sends before the data: MAC subheader, RLC
       header with P and SI set, and SO when present (4 to 8 bytes; byte 0
       in ``[7:0]``).
   * - ``cmd_ring_base``, ``cmd_ring_size``
     - The channel's ring, for the line wrap.
   * - ``cmd_line``, ``cmd_byte``
     - Ring-relative line and byte offset of the first data byte.
   * - ``cmd_data_len``
     - Data bytes from the ring, 1 or more. Lines follow one another in
       the ring, wrapping at ``8 * cmd_ring_size``.
   * - ``cmd_release``, ``cmd_release_lines``
     - The subPDU ends its PDU, whose ``cmd_release_lines`` lines the
       assembler releases once it has read the last of them.
   * - ``cmd_pad``
     - With ``cmd_end``: padding bytes, the first of them 0x3F.

Hand-off and commit (``leave_*``, ``commit_*``)
-----------------------------------------------

When the trimmer leaves a channel, with the take after which it moves on or
at the end of the grant, it drives ``leave_valid`` for one cycle with the
channel's new state. Status registers the hand-off at the next edge and
offers it to the context as ``commit_*``, with ``commit_valid`` and the
one-hot ``commit_select[NUM_CHANNELS-1:0]`` high for one cycle. The context
applies the commit at the edge after that. Every ``leave_*`` output of the
trimmer is an input of status, which drives a ``commit_*`` output of the
same width into the context.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Meaning
   * - ``leave_channel[4:0]``
     - The channel left.
   * - ``leave_taken[9:0]``
     - PDUs taken whole during the visit. The head moves on by this many.
   * - ``leave_bytes[15:0]``
     - Bytes taken during the visit, by which the buffered bytes fall.
   * - ``leave_head_line[10:0]``, ``leave_head_sn[17:0]``,
       ``leave_so[13:0]``
     - First line, RLC SN and segment offset of the new head PDU.
   * - ``leave_desc_head[9:0]``
     - Descriptor of the new head PDU, counted from the descriptor ring
       base.
   * - ``leave_bj[24:0]``
     - Bj after the visit, signed. The context raises it to -2^20 when it
       lies below.
   * - ``leave_poll_pdu_count[7:0]``, ``leave_poll_byte_count[19:0]``
     - Poll counters after the visit.
   * - ``leave_polled``, ``leave_polled_sn[17:0]``
     - A P bit was set during the visit, and the RLC SN of the last PDU
       that carried it.
   * - ``leave_moved``
     - A take in the hand-off cycle moved the head one PDU on, so the new
       head's length is in ``leave_ahead_len[1]``.
   * - ``leave_ahead_count[2:0]``
     - Valid entries of ``leave_ahead_len``, 0 to 5.
   * - ``leave_ahead_len[4:0][13:0]``
     - Lengths that the trimmer holds for the channel. ``[0]`` is the head
       PDU before the take of the hand-off cycle, and ``[j]`` the PDU ``j``
       places after it.

Status registers ``leave_moved``, ``leave_ahead_count`` and
``leave_ahead_len`` in every cycle, because ``leave_valid`` comes too late
in the cycle to enable them, and the context reads their copies only in the
cycle of ``commit_valid``.

At the commit the context refills the channel's run-ahead table from these
lengths. It counts those from the new head on (``commit_ahead_count``, less
one when ``commit_moved`` is high), at most 4. When that count is larger
than what the table keeps after dropping the PDUs taken, the table takes
the count and the lengths, each in the slot of its descriptor (``d mod 4``
for descriptor ``d``). Otherwise it only drops the slots of the PDUs taken.
The table is then full again at the commit instead of some ten cycles
later, which a grant that follows closely would spend waiting for a fetch.

Releases (``rel_*``)
--------------------

``rel_valid``, ``rel_channel``, ``rel_lines``: one pulse a cycle at most. The
context adds ``rel_lines`` to the channel's released lines and one to its
released descriptors. The assembler sends it only after the PDU's last line
has left staging.

Status beats (``st_*``)
-----------------------

``ulpa_status`` offers the beats of a status packet over ``st_valid``,
``st_ready``, ``st_data``, ``st_first`` and ``st_last``. The assembler takes
a beat only when it holds no MAC PDU beat and has no MAC PDU to start, so a
grant waits behind at most one status beat.

Staging reads (``rd_*``)
------------------------

Two read ports. ``rd_valid[p]`` with ``rd_line0`` or ``rd_line1`` (global)
in cycle ``t`` returns ``rd_data0`` or ``rd_data1`` with ``rd_data_valid[p]``
in cycle ``t+3``, straight from the banks' capture registers through the
read mux, so the assembler registers it at edge ``t+4``. Two reads in one
cycle must be in different banks. A read always wins its bank.

Grant latency budget
--------------------

The bound of 12 cycles holds only if the units keep to these edges, for a
grant sampled at G0:

.. list-table::
   :header-rows: 1

   * - Edge
     - What loads
   * - C1, C2
     - the two synchronizer stages of the write pointer
   * - C3
     - the trimmer's first decision, from ``g_valid``, ``g_bytes`` and the
       run-ahead copy, into its command register (``cmd_valid`` high after
       C3)
   * - C4
     - the bank's input registers, with the read that the assembler
       presents combinationally from ``cmd_*`` in the cycle after C3
   * - C5
     - the macro
   * - C6
     - the capture register
   * - C7
     - the assembler's line buffer
   * - C8
     - the merged beat
   * - C9
     - the output register (``pdu_valid`` high after C9)
   * - C10
     - the encoder takes the beat

C1 is the first core edge after G0 at any phase, so a first subPDU that
fills the first beat gives C10, the 10th edge. A first beat that needs the
second command's line waits one cycle for it, and one that the first two
subPDUs leave short needs a third command with a set-up cycle and a second
merge, so the first beat transfers at most 12 core edges after G0. A status
beat on its way out adds none, since the output takes no status beat once
``cmd_valid`` is up. The bound has no edge to spare.
