Interface of the uplink PDU pre-assembler
==========================================

The ``ulpa`` block takes PDCP SDUs from the L2 fabric, ciphers them with the
keystream from the cipher engine, stores them as RLC AM PDUs in per-channel
rings, and builds one MAC PDU for every grant from the PHY. This document is
what a testbench needs: every port, every packet format, and the outcome
wherever two requests meet on one resource. The reasons behind the choices
are in the plan.

All multi-byte fields inside a beat are little-endian by bit position: byte
``k`` of a beat is ``data[8k+7:8k]``, and a field given as ``[a:b]`` is that
bit range of ``data``. Fields of the 3GPP headers that the block builds are
big-endian byte strings, as the standards define them, and are written byte
by byte into the stream.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 
     - Core clock, 1.000 ns.
   * - ``rst_core_n``
     - in
     - async
     - Core-domain reset, active low.
   * - ``clk_grant``
     - in
     - 
     - Grant clock from the PHY, 1.3563 ns (737.28 MHz), asynchronous to
       ``clk_core``.
   * - ``rst_grant_n``
     - in
     - async
     - Grant-domain reset, active low.
   * - ``sdu_valid``, ``sdu_ready``
     - in, out
     - clk_core
     - Handshake of the SDU and configuration stream.
   * - ``sdu_data[127:0]``
     - in
     - clk_core
     - Sixteen bytes of SDU or configuration packet.
   * - ``sdu_first``, ``sdu_last``
     - in
     - clk_core
     - First and last beat of a packet.
   * - ``sdu_empty[3:0]``
     - in
     - clk_core
     - On the last beat, the number of unused bytes at the top of the beat.
   * - ``sdu_kind``
     - in
     - clk_core
     - On the first beat: 0 for an SDU, 1 for a configuration packet.
   * - ``sdu_channel[4:0]``
     - in
     - clk_core
     - On the first beat: the logical channel (staging channel index).
   * - ``sdu_length[13:0]``
     - in
     - clk_core
     - On the first beat of an SDU: its length in bytes.
   * - ``sdu_pdcp_sn[17:0]``
     - in
     - clk_core
     - On the first beat of an SDU: its PDCP sequence number.
   * - ``ks_valid``, ``ks_ready``
     - in, out
     - clk_core
     - Handshake of the keystream.
   * - ``ks_data[127:0]``
     - in
     - clk_core
     - Sixteen keystream bytes.
   * - ``ks_first``
     - in
     - clk_core
     - Marks the keystream beat that belongs to the first beat of an SDU.
   * - ``pdu_valid``, ``pdu_ready``
     - out, in
     - clk_core
     - Handshake of the MAC PDU and status stream to the uplink encoder.
   * - ``pdu_data[127:0]``
     - out
     - clk_core
     - Sixteen bytes of MAC PDU or status packet.
   * - ``pdu_first``, ``pdu_last``
     - out
     - clk_core
     - First and last beat of a packet.
   * - ``pdu_empty[3:0]``
     - out
     - clk_core
     - On the last beat, the number of unused bytes at the top of the beat;
       0 on every other beat.
   * - ``pdu_kind``
     - out
     - clk_core
     - 0 for a MAC PDU beat, 1 for a status beat.
   * - ``grant_valid``
     - in
     - clk_grant
     - A grant, one cycle wide. There is no ready.
   * - ``grant_bytes[17:0]``
     - in
     - clk_grant
     - Transport block size in bytes.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``test_mode``
     - in
     - static
     - Test mode. 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains 0 to 14 on ``clk_core``, chain 15 on ``clk_grant``.

A transfer happens on a rising edge of ``clk_core`` where valid and ready
are both high. Valid never depends on ready. While valid stays high, the
sender keeps the beat and its sideband unchanged until the beat transfers.
A sender may withdraw a beat only by taking valid low for at least one
cycle. ``sdu_ready`` and ``ks_ready`` may depend on the other stream's valid
and sideband in the same cycle (see `Pairing of SDU and keystream beats`_),
but never on ``ks_first``. The functional mode holds
``test_mode`` and ``scan_en`` at 0.

SDU stream
----------

An SDU occupies ``ceil(length / 16)`` beats. Byte ``i`` of the SDU is byte
``i mod 16`` of beat ``i / 16``. The last beat has ``sdu_last`` high and
``sdu_empty = 16 * beats - length``. ``sdu_kind``, ``sdu_channel``,
``sdu_length`` and ``sdu_pdcp_sn`` are read on the first beat only.
``sdu_length`` lies from 1 to 9,000. The fabric must send exactly the number
of beats that the length gives; the block allocates from ``sdu_length`` and
ends the SDU at ``sdu_last``, and it never checks the two against each other.

Every SDU beat is paired with one keystream beat. SDU byte ``i`` is XORed
with keystream byte ``i mod 16`` of the keystream beat paired with SDU beat
``i / 16``. The first beat of an SDU is paired with a keystream beat that has
``ks_first`` high, and no other SDU beat is. Configuration packets take no
keystream.

Pairing of SDU and keystream beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data beats of an SDU and their keystream beats transfer in the same cycle,
never one without the other. This keeps the two streams at the same beat
when the core domain is reset, so that the realignment below always works,
whatever the two senders were doing. In each cycle, with ``open`` meaning
that ingress can take a beat:

* a configuration beat (``sdu_first`` and ``sdu_kind`` high) transfers
  alone: ``sdu_ready = open``, and ``ks_ready`` is low for it, except that
  a keystream beat being discarded may transfer in the same cycle;
* an SDU data beat transfers only with a keystream beat:
  ``sdu_ready = open & ks_valid`` and ``ks_ready = open & sdu_valid``;
* an SDU beat that ingress is discarding after a core reset (see
  `Resets`_) transfers alone with ``sdu_ready = open``;
* a keystream beat that ingress is discarding after a core reset transfers
  alone one cycle after it was first offered, and only if it has
  ``ks_first`` low. A keystream beat with ``ks_first`` high ends the
  discarding without being taken and then pairs like any data beat, so the
  keystream is dropped at most one beat in two cycles.

The keystream rule keeps ``ks_first`` out of both readies. The input and
output budgets of the two streams leave about 70 ps from ``ks_first`` to
``ks_ready``, which the clock tree's on-chip variation alone uses up.

``open`` is registered. It is low while the core domain is in reset and
while the ingress pipeline or the configuration path is full.

SDU header building
~~~~~~~~~~~~~~~~~~~

For every SDU that it accepts, ingress builds one RLC AM data PDU and stores
it in the channel's ring. The PDU is the RLC header, the PDCP header and the
ciphered SDU, in that order. Its length is ``sdu_length + H_rlc + H_pdcp``.

.. list-table:: Headers built at ingress (bytes in stream order)
   :header-rows: 1

   * - Header
     - Size
     - Bytes
   * - PDCP, 12-bit SN
     - 2
     - ``1000 SN[11:8]``, ``SN[7:0]``
   * - PDCP, 18-bit SN
     - 3
     - ``100000 SN[17:16]``, ``SN[15:8]``, ``SN[7:0]``
   * - RLC AM, 12-bit SN
     - 2
     - ``1 P SI[1:0] SN[11:8]``, ``SN[7:0]``
   * - RLC AM, 18-bit SN
     - 3
     - ``1 P SI[1:0] 00 SN[17:16]``, ``SN[15:8]``, ``SN[7:0]``

The PDCP SN is ``sdu_pdcp_sn`` taken modulo the channel's SN size. The RLC
SN comes from the channel's RLC SN counter, which advances by one for every
stored PDU and wraps at its SN size. The stored RLC header has ``P = 0`` and
``SI = 00``; the trimmer rewrites both when it sends the PDU.

Keystream stream
----------------

One keystream beat belongs to every SDU beat. ``ks_first`` marks the beat
that belongs to an SDU's first beat. The cipher engine keyed that keystream
with the SDU's COUNT, which is why the PDCP SN travels with the SDU.

Configuration packets
---------------------

A configuration packet is one beat with ``sdu_first``, ``sdu_last`` and
``sdu_kind`` high. ``sdu_channel`` names the channel, and ``data[3:0]`` is
the operation. Other operation codes are ignored. Reserved bits should be 0
and are ignored.

.. list-table:: Operation 0, channel settings
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[8]``
     - enable
     - The channel takes SDUs and takes part in grants.
   * - ``[9]``
     - pdcp_sn18
     - 1 for an 18-bit PDCP SN, 0 for 12 bits.
   * - ``[10]``
     - rlc_sn18
     - 1 for an 18-bit RLC SN, 0 for 12 bits.
   * - ``[21:16]``
     - lcid
     - LCID written into the channel's MAC subheaders.
   * - ``[27:24]``
     - priority
     - Logical channel priority; 0 is the highest.
   * - ``[30:28]``
     - lcg
     - Logical channel group for buffer status.
   * - ``[47:32]``
     - pbr_step
     - Bytes added to Bj at every grant.
   * - ``[67:48]``
     - bucket_size
     - Largest value of Bj, in bytes.
   * - ``[79:72]``
     - poll_pdu
     - PDUs between polls; 0 turns the PDU count off.
   * - ``[99:80]``
     - poll_byte
     - Bytes between polls; 0 turns the byte count off.

The SN sizes may change only while the channel is empty (no PDU allocated,
stored or in flight); otherwise the old sizes are kept and the other fields
are applied.

.. list-table:: Operation 1, channel geometry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[23:16]``
     - ring_base
     - First line of the ring, in units of 8 lines.
   * - ``[31:24]``
     - ring_size
     - Ring size in units of 8 lines (0 to 255).
   * - ``[38:32]``
     - desc_base
     - First descriptor, in units of 8 descriptors.
   * - ``[46:40]``
     - desc_size
     - Descriptor ring size in units of 8 descriptors (0 to 127).
   * - ``[65:48]``
     - rlc_sn_next
     - RLC SN of the next stored PDU.

Geometry is applied only while the channel is disabled and empty; otherwise
the packet is ignored. Applying it sets every ring pointer to the base and
clears the buffered bytes, the segment offset and the poll counters. The
running totals of the status packet are not cleared. Rings of different
channels must not overlap; the block does not check this.

Operation 2 asks for a status packet (see `Status packets`_).

A configuration packet is applied only while no grant is being trimmed,
so priority, PBR and bucket changes take effect at the next grant. Until
it is applied, ingress holds it and takes no further beat. It also waits
while a grant waits in the grant FIFO, so grants that keep the FIFO from
emptying hold it back, and every beat behind it.

Staging
-------

Staging holds 2,048 lines of 16 bytes in eight banks; line ``L`` lies in
bank ``L mod 8``, row ``L / 8``. A channel's ring is the lines
``8 * ring_base`` to ``8 * (ring_base + ring_size) - 1``, taken modulo
2,048. Every PDU starts on a new line and takes ``ceil(length / 16)`` lines.
The descriptor RAM holds 1,024 descriptors; a channel's descriptor ring is
descriptors ``8 * desc_base`` to ``8 * (desc_base + desc_size) - 1``,
modulo 1,024, and holds one descriptor per stored PDU.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``
     - first line of the PDU, counted from the ring base
   * - ``[24:11]``
     - PDU length in bytes
   * - ``[42:25]``
     - PDCP SN
   * - ``[60:43]``
     - RLC SN
   * - ``[63:61]``
     - 0

Admission and drops
~~~~~~~~~~~~~~~~~~~

At the first beat of an SDU, ingress needs ``lines = ceil((sdu_length +
H_rlc + H_pdcp) / 16)`` free lines and one free descriptor in the channel.
It drops the SDU when the channel is disabled, ``sdu_length`` is 0 or over
9,000, or either ring lacks room. A dropped SDU is still taken from both
streams, with its keystream. It counts in the channel's drop counter, and its
lines and its descriptor count as released at once, so the credit totals
below stay exact. A dropped SDU takes no RLC SN.

Free lines are ``8 * ring_size - (allocated lines - released lines)``, and
free descriptors likewise. A PDU's lines and descriptor are allocated at its
first beat and released when the assembler has read the last line of the
subPDU that ends the PDU, never earlier.

A PDU becomes visible to grants (published) only after its last line has
been written into staging and its descriptor into the descriptor RAM. This
happens on the 5th ``clk_core`` edge after the transfer of the SDU's last
beat, or on the 6th when the PDU takes one line more than the SDU has
beats, and each cycle in which an assembler read holds the bank of a line
being written adds one. A grant sampled 9 or more core cycles after that
transfer (10 with the extra line, plus the held cycles) is certain to see
the PDU. Its bytes count in buffered bytes from then on. A channel's buffered bytes are
the lengths of its published PDUs that are not yet wholly taken, less the
segment offset of its head PDU; they fall when the trimmer takes or cuts.

A channel number at or above ``NUM_CHANNELS`` reads as disabled: its SDUs
are dropped without a count, and configuration packets for it are ignored.
Operation 2 is answered whatever channel it names.
After a core reset every channel is disabled, its geometry, Bj, counters and
RLC SN counter are 0, and its SN sizes are 12 bits.

Credits for the fabric
~~~~~~~~~~~~~~~~~~~~~~

The status packet reports, for every channel, running totals of lines
released and descriptors released, each a 16-bit counter that wraps. The
fabric keeps its own totals of lines and descriptors sent (including SDUs
that were dropped). For a channel with ``N`` lines,

``free lines = N - (lines sent - lines released) mod 65536``

is a safe bound at any moment, however late the packet arrives, because
the totals only grow. The fabric must not send an SDU that needs more lines
or descriptors than this bound. An SDU sent within the bound is never
dropped for lack of room.

Grants
------

A grant is one ``clk_grant`` cycle with ``grant_valid`` high. It asks for
one MAC PDU of exactly ``grant_bytes`` bytes. A grant of 0 bytes is
discarded at the pins: it takes no FIFO entry, grows no Bj and brings no
packet. Grants cross to the core domain through a four-entry FIFO, and a
grant leaves the FIFO when the trimmer starts on it. Grants lost to a full
FIFO are counted in the grant domain, and the count crosses in an entry of
its own. It takes a free entry in a cycle with ``grant_valid`` low, once no
earlier count is left in the FIFO, and leaves as soon as it reaches the
head. The four entries therefore hold grants and at most one count. While
a count is in the FIFO it takes three grants, and otherwise four. A grant
that finds all four entries taken is lost and counted (``grant drops`` in
the status packet). An entry is free again for the grant domain from the
third ``clk_grant`` edge after the ``clk_core`` edge at which its grant
started or its count left. A grant presented while the grant domain is in
reset is lost and not counted.

Logical channel prioritization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of every grant, each enabled channel's Bj grows by its
``pbr_step`` and is then limited to ``bucket_size``. Bj is a signed count of
bytes and never falls below -2^20.

The trimmer then fills the grant in two rounds. Channels are visited in
priority order, 0 first, and channels of equal priority in increasing
channel number.

1. Round one visits every enabled channel that has a published PDU and a
   Bj above 0, and takes its PDUs while its Bj stays above 0.
2. Round two visits every enabled channel that has a published PDU left,
   and takes its PDUs while it has any.

Bj decreases by the size of every RLC PDU or segment taken (the ``L`` of its
subheader), in either round. A disabled channel's Bj does not grow. A PDU
published during a grant may or may not be seen by that grant.

Taking, cutting and stopping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trimmer keeps ``R``, the bytes left in the grant, and decides one PDU
per cycle. For the head PDU of the current channel, let ``S`` be its RLC SDU
bytes not yet sent (the PDU length less ``H_rlc`` less the channel's segment
offset ``SO``), ``h`` the RLC header size (``H_rlc``, plus 2 for the SO field
when ``SO > 0``), and ``m(L)`` the MAC subheader size for an RLC PDU of ``L``
bytes: 2 when ``L <= 255`` and 3 otherwise.

* **take**: when ``R >= m(h + S) + h + S``, the rest of the PDU is sent
  whole (``SI = 00`` if ``SO = 0``, else ``SI = 10``), ``R`` falls by that
  amount, and the channel's next PDU becomes its head.
* **cut**: otherwise, when ``R >= m + h + 1`` with ``m = 2`` if
  ``R - 2 <= 255`` and 3 otherwise, a segment of ``n = R - m - h`` data
  bytes is sent (``SI = 01`` if ``SO = 0``, else ``SI = 11``), ``SO`` grows
  by ``n``, and ``R`` becomes 0.
* **stop**: otherwise the grant ends, and ``R`` bytes of padding follow.

The grant also ends when no channel is left to visit. Note that a stop ends
the whole grant: a smaller PDU of a later channel is not tried.

Polling
~~~~~~~

Each channel counts RLC PDUs and segments sent since its last poll, and
their RLC SDU bytes. ``P`` is set in the RLC header of a PDU or segment when,
counting it, the PDU count reaches or passes ``poll_pdu`` (if not 0) or the
byte count reaches or passes ``poll_byte`` (if not 0), or when it leaves the
channel with no published PDU and no byte unsent. Setting ``P`` clears both
counters, and the RLC SN of that PDU becomes the channel's last polled SN.
The counters keep counting while a threshold is 0, and stop at 255 PDUs and
2^20 - 1 bytes.

MAC PDU format
--------------

A MAC PDU is a sequence of subPDUs followed by padding, exactly
``grant_bytes`` long, over ``ceil(grant_bytes / 16)`` beats with
``pdu_kind = 0``. Byte 0 of the MAC PDU is ``pdu_data[7:0]`` of its first
beat. The last beat carries ``pdu_empty = 16 * beats - grant_bytes``.

.. list-table:: A subPDU, in byte order
   :header-rows: 1

   * - Part
     - Bytes
     - Content
   * - MAC subheader
     - 2 or 3
     - ``0 F LCID[5:0]``, then ``L`` in 8 bits (``F = 0``, ``L <= 255``)
       or 16 bits (``F = 1``)
   * - RLC header
     - 2 or 3
     - as stored, with ``P`` and ``SI`` set by the trimmer
   * - SO
     - 0 or 2
     - ``SO[15:8]``, ``SO[7:0]``, present when ``SI`` is 10 or 11
   * - data
     - ``S`` or ``n``
     - RLC SDU bytes from ``SO`` on: PDCP header and ciphered SDU

``L`` counts the RLC header, the SO field and the data. When ``R > 0`` after
the last subPDU, the padding is one byte 0x3F (the padding subheader,
LCID 63) and ``R - 1`` bytes of 0.

Status packets
--------------

A status packet has ``NUM_CHANNELS / 2 + 2`` beats with ``pdu_kind = 1``,
``pdu_empty = 0``, ``pdu_first`` on its first beat and ``pdu_last`` on its
last. One is sent after every grant has been trimmed, and one for every
status request. A request that arrives while a packet is waiting for its
first beat is merged into that packet. A grant of 0 bytes is not trimmed
and brings no packet. Every field is sampled in the cycle its beat enters
the output register, or later up to its transfer.

.. list-table:: Beat 0: buffer status
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16g+15:16g]``
     - Buffered bytes of all channels in LCG ``g``, ``g = 0`` to 7, limited
       to 65,535

.. list-table:: Beat 1: global counters
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Grants lost to a full grant FIFO, wrapping
   * - ``[31:16]``
     - Status packet sequence number, wrapping; the first after a core
       reset is 0
   * - ``[32]``
     - Staging underrun (`Staging-underrun flag`_)
   * - ``[127:33]``
     - Spare, read 0

.. list-table:: Beats 2 onwards: two channels a beat, channel ``2k`` in ``[63:0]`` and ``2k + 1`` in ``[127:64]`` of beat ``k + 2``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Lines released, wrapping
   * - ``[31:16]``
     - Descriptors released, wrapping
   * - ``[43:32]``
     - SDUs dropped, wrapping
   * - ``[61:44]``
     - Last polled RLC SN
   * - ``[63:62]``
     - Spare, read 0

Output order
~~~~~~~~~~~~

MAC PDUs leave in grant order, whole. A status beat leaves only when no MAC
PDU is in progress and none is ready to start. A status beat enters the
output register only when it is empty, so a status packet leaves at one
beat every second cycle at most. A MAC PDU may start between
two beats of a status packet, which then resumes after the MAC PDU's last
beat. So the encoder sees status beats (``pdu_kind = 1``) and MAC PDU beats
(``pdu_kind = 0``) as two streams, each in order, and a status packet never
delays a grant by more than one beat.

Bank collisions
~~~~~~~~~~~~~~~

Each staging bank takes one access a cycle. The assembler reads up to two
lines a cycle, in different banks, and ingress writes one. A read wins over
a write to the same bank; the write waits. The descriptor RAM also lets a
read go ahead of a new descriptor write, which waits one cycle and then
takes precedence over any read. None of this changes what the ports show,
only when.

Throughput and latency
----------------------

**Throughput.** Inside a MAC PDU the block sends one beat in every cycle in
which ``pdu_ready`` is high, while every subPDU is 16 bytes or more. A
shorter subPDU that stands alone between two subPDUs of 16 bytes or more,
and is neither the first nor the last of the MAC PDU, leaves no bubble
either while the trimmer and the line reads are ahead of the output. They
are ahead, for example, behind a first subPDU of 160 bytes, with up to
seven such short subPDUs in the MAC PDU. The one exception is a short
subPDU that starts after the first byte of a beat and ends on its last
byte, which is followed by exactly one cycle with ``pdu_ready`` high and no
beat. Other short subPDUs can leave a bubble, because the trimmer decides
one PDU a cycle. Each other short subPDU leaves at most one cycle with
``pdu_ready`` high and no beat. The workload reports ``FIGURE pdu_bytes_per_cycle``:
16 times the MAC PDU beats, divided by the cycles with ``pdu_ready`` high
from each MAC PDU's first beat to its last, both included.

**Latency.** For a grant sampled at ``clk_grant`` edge G0 that finds the
grant FIFO empty, the trimmer idle and the output holding no MAC PDU beat,
with ``pdu_ready`` high, the first beat of its MAC PDU transfers on one of
the first 12 rising edges of ``clk_core`` after G0, when no bank collision
delays the read of its first line. A status packet in progress can take one
of these cycles. The latency run reports ``FIGURE grant_latency_cycles``,
the largest number of ``clk_core`` edges after G0 up to and including the
first beat's transfer.

Resets
------

Each reset pin is synchronized in its own domain; a domain is in reset from
two of its clock edges after the pin falls to two edges after it rises. A
reset pin must stay low for at least 16 cycles of its own clock, with both
clocks running, because the grant FIFO clears both of its sides through a
request and acknowledge handshake across the two domains. The FIFO takes no
grant until that handshake ends: after a grant reset of 16 cycles or more
it has ended when the grant domain leaves reset, and after a core reset it
ends about 12 ``clk_grant`` cycles after the core domain leaves reset.

**Core reset alone.** All core-domain state returns to its reset value:
every channel is disabled with zero geometry, staged PDUs are lost, and the
counters, sequence number and last polled SNs are 0. ``sdu_ready``,
``ks_ready`` and ``pdu_valid`` are low in reset. A MAC PDU in progress ends
without its last beat, and the encoder must drop it. Grants waiting in the
grant FIFO are lost, without a count, and the grant side's count of grants
lost to a full FIFO that status has not yet reported is cleared. After the reset, ingress discards SDU
beats up to the next ``sdu_first`` and keystream beats up to the next
``ks_first``, each stream alone as `Pairing of SDU and keystream beats`_
describes, and then pairs the two again.

**Grant reset alone.** The grant FIFO is emptied on both sides, and the
grant drop count on the grant side is cleared; the count already reported
in status stays. Grants in the FIFO are lost without a count. A grant
presented while the grant domain is in reset is lost. The core domain is
not reset: a grant being trimmed or sent completes.

In both cases the block accepts a transfer on the first cycle after its
domain leaves reset: an SDU or configuration beat after a core reset, a
grant after a grant reset. Grants sampled while the grant FIFO finishes its
clear after a core reset are lost, like grants during a reset.

Test mode
---------

With ``test_mode`` high, each synchronized reset follows its pin directly,
every SRAM read-capture register loads its bank's write-data register in
place of the macro's output, and every clock gate is opened by ``scan_en``.
Chains 0 to 14 hold ``clk_core`` flops and chain 15 ``clk_grant`` flops. The
scan flops invert, so a chain's output is its input inverted once for every
flop that the chain holds.

Underrun flag and padding rule
------------------------------

The staging-underrun flag is part of the block. The padding rule still
needs interoperability approval and is not: the block cuts segments down
to 1 data byte, and the rule would come as a metal change on spare cells.

Staging-underrun flag
~~~~~~~~~~~~~~~~~~~~~

A grant underruns staging when its first eligible channel has no data.
The eligible channels are those that are enabled and whose Bj is above 0
once the grant's ``pbr_step`` has been added and limited to
``bucket_size`` (see `Logical channel prioritization`_). Whether a channel
has data plays no part in this. The first eligible channel is the first of
them in visiting order, by priority and then by channel number. It has data
when it holds at least one published PDU that has not been wholly taken,
and the rest of a cut PDU counts too. When no channel is eligible, the grant
does not underrun, whatever the other channels hold.

The trimmer decides this when it starts on the grant, from the same view of
the channels that orders the grant's visits. A PDU published while the
grant waits or starts may or may not count, as for the grant itself. A
grant of 0 bytes, a grant lost to a full FIFO and a grant lost in a reset
are never trimmed, so they never underrun. The MAC PDU is built exactly as
before, and the other channels are served as usual.

The flag is sticky. Bit 32 of beat 1 of the status packet reports it: at
least one grant has underrun since beat 1 of the previous status packet was
sampled.

An underrun sets the flag. Beat 1 is sampled in the cycle in which it
enters the output register, and the flag is cleared in that same cycle. When
an underrun falls in that cycle, the set wins. Beat 1 then shows the flag as
it was before the underrun, and the flag stays set for the next packet. So
every underrun is reported in exactly one status packet, the first whose
beat 1 is sampled after the trimmer started on the grant. Seen from the
ports, beat 1 of that packet transfers after the grant was sampled (``G0``)
and is at the latest the first beat 1 to transfer after the grant's MAC PDU
has ended. A packet that follows a grant's MAC PDU, with no other grant in
flight, shows the flag exactly when that grant or an earlier one underran
and no packet has shown it yet.

A core reset clears the flag. A grant reset leaves it as it is.

Padding rule
~~~~~~~~~~~~

With the rule, a cut must leave at least 8 data bytes in its segment. The cut of
`Taking, cutting and stopping`_ becomes:

* **cut**: otherwise, when ``R >= m + h + 8`` with ``m = 2`` if
  ``R - 2 <= 255`` and 3 otherwise, a segment of ``n = R - m - h`` data
  bytes is sent, with ``SI``, ``SO`` and ``R`` as before.

A smaller ``R`` is a stop, so the grant ends and its ``R`` bytes become
padding. The take is unchanged, so a PDU or the rest of one that fits whole
is taken even when it has fewer than 8 data bytes. With a 2-byte MAC
subheader the cut needs exactly ``R >= h + 10``. One byte less, at
``R = h + 9``, leaves the space to padding where the block without it cuts a segment of
7 data bytes.

The rule never acts where the subheader takes 3 bytes. That needs ``R``
above 257, and every cut there has at least 250 data bytes. The edge
between the two subheader sizes is therefore as without it. At
``R = 257`` a cut has a 2-byte subheader and ``L = 255``, and at
``R = 258`` it has a 3-byte subheader (``F = 1``) with ``L = 255`` again.

.. list-table:: Examples, for a head PDU or rest larger than ``R`` unless noted
   :header-rows: 1

   * - ``R``
     - ``h``
     - With the padding rule
     - Without it
   * - 11
     - 2
     - padding of 11 bytes
     - cut, ``n = 7``, ``L = 9``
   * - 12
     - 2
     - cut, ``n = 8``, ``L = 10``
     - the same
   * - 12
     - 3
     - padding of 12 bytes
     - cut, ``n = 7``, ``L = 10``
   * - 13
     - 3
     - cut, ``n = 8``, ``L = 11``
     - the same
   * - 13
     - 4
     - padding of 13 bytes
     - cut, ``n = 7``, ``L = 11``
   * - 14
     - 4
     - cut, ``n = 8``, ``L = 12``
     - the same
   * - 14
     - 5
     - padding of 14 bytes
     - cut, ``n = 7``, ``L = 12``
   * - 15
     - 5
     - cut, ``n = 8``, ``L = 13``
     - the same
   * - 9
     - 4
     - take of a rest of 3 data bytes, ``L = 7``
     - the same
   * - 257
     - 2
     - cut, 2-byte subheader, ``n = 253``, ``L = 255``
     - the same
   * - 258
     - 2
     - cut, 3-byte subheader, ``n = 253``, ``L = 255``
     - the same
   * - 258
     - 5
     - cut, 3-byte subheader, ``n = 250``, ``L = 255``
     - the same

``R`` is the space after the last whole PDU. It is the grant's size at the
first decision and what the takes before have left at a later one, and the
rule is the same for both.
