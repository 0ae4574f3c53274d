Integration notes
=================

``ulpa`` connects to four neighbors. The L2 fabric sends SDUs and
configuration on ``sdu_``, the cipher engine sends keystream on ``ks_``,
the uplink encoder takes MAC PDUs and status on ``pdu_``, and the PHY sends
grants on ``grant_``. The formats are in the interface specification, and
the floorplan and budgets in the plan. This note lists what the chip must
provide and what each neighbor must do.

Clocks and resets
-----------------

=================  ==============================  =============================
Pin                Functional                      Shift (test)
=================  ==============================  =============================
``clk_core``       1.000 ns                        10 ns
``clk_grant``      1.3563 ns (737.28 MHz) from     10 ns
                   the PHY, no phase relation to
                   ``clk_core``
``rst_core_n``     asynchronous, active low        follows the pin directly
``rst_grant_n``    asynchronous, active low        follows the pin directly
=================  ==============================  =============================

Each reset is synchronized inside the block by its clock, so a domain
enters reset only while its clock runs. Hold a reset low for at least four
cycles of the slower clock (about 5.4 ns), with both clocks running,
because either reset also empties the grant FIFO on the other side.

At power-up, assert both resets, start both clocks, and release the resets
in any order. A domain leaves reset two of its clock edges after its pin
rises and takes a transfer in the next cycle. All channels start
disabled, so the fabric sends the channel settings and geometry before any
SDU.

A core reset alone loses all staged PDUs and clears the status counters.
After it, the fabric must resend the configuration and set its totals sent
to 0, and the first status packet carries sequence number 0. A grant reset
alone loses the grants waiting in the FIFO and leaves the core domain
running. The interface specification, section Resets, gives the full
behavior.

Port budgets
------------

The budgets count from the clock at the block's registers. The chip's
paths outside the block must fit in them.

==================================  =======================================
Ports                               Time outside the block
==================================  =======================================
``sdu_*`` inputs, ``sdu_ready``     400 ps
``ks_*`` inputs, ``ks_ready``       450 ps
``pdu_*`` outputs, ``pdu_ready``    500 ps
``grant_*`` inputs                  600 ps of ``clk_grant``
scan ports, shift mode              3 ns
==================================  =======================================

``sdu_ready`` depends on ``ks_valid`` and ``ks_ready`` on ``sdu_valid`` in
the same cycle, with 120 ps left inside the block. Neither ``sdu_valid``
nor ``ks_valid`` may depend on either ready, which would close a
combinational loop through the block.

The L2 fabric
-------------

The fabric sends each SDU with its channel, length and PDCP SN on the
first beat, and exactly the number of beats that its length gives. It uses
only channels below ``NUM_CHANNELS`` and keeps the rings of different
channels apart. It sends an SDU only when the channel's credits allow it,
so that no SDU is dropped for lack of room.

For each channel the fabric keeps two 16-bit totals, lines sent and
descriptors sent, which include SDUs that were later dropped. An SDU needs
``ceil((length + H_rlc + H_pdcp) / 16)`` lines and one descriptor, where
each header is 2 bytes for a 12-bit SN and 3 bytes for an 18-bit SN. From
the latest status packet it takes the channel's lines released and
descriptors released, and computes:

``free lines = 8 * ring_size - (lines sent - lines released) mod 65536``

and likewise for descriptors with ``8 * desc_size``. The bound is safe
however late the status packet arrives, because both totals only grow.

As an example, take a channel with ``ring_size`` = 4 (32 lines),
``desc_size`` = 1 (8 descriptors) and 12-bit SNs, so 4 header bytes.
Its lines sent and lines released both stand at 65,530, with nothing in
flight, when the fabric sends SDUs of 100, 200 and 40 bytes, which need 7,
13 and 3 lines. Lines sent becomes (65,530 + 23) mod 65,536 = 17. The next status packet reports lines
released as 1, because the assembler has read out the first PDU
(65,530 + 7 wraps to 1). So (17 - 1) mod 65,536 = 16 lines are in flight
and 32 - 16 = 16 are free, and two descriptors are in flight and 6 free.
An SDU of 300 bytes needs 19 lines and waits, and one of 200 bytes needs
13 and can go.

Status packets leave through the encoder (``pdu_kind`` = 1), so the chip
must route them from the encoder back to the fabric's credit logic. A
status packet follows each grant, and the fabric can ask for one with a
configuration packet (operation 2).

The cipher engine
-----------------

The cipher engine sends one keystream beat for each SDU data beat, in the
order in which the fabric sends the SDUs, keyed with each SDU's COUNT. It
raises ``ks_first`` on the beat that belongs to an SDU's first beat, and on
no other. Configuration packets take no keystream. After a core reset the
engine needs no action, because ingress discards keystream beats up to the
next ``ks_first``.

The uplink encoder
------------------

The encoder separates the two streams on ``pdu_`` by ``pdu_kind``, which
is 0 for MAC PDU beats and 1 for status beats. Each stream is in order, but
a MAC PDU may start between two beats of a status packet, which then
resumes after the MAC PDU's last beat. A MAC PDU is exactly ``grant_bytes`` long,
padding included.

A core reset ends a MAC PDU without its last beat, and the encoder must
drop that MAC PDU. It can tell from the reset itself, or from a
``pdu_first`` with ``pdu_kind`` = 0 before the open MAC PDU's ``pdu_last``.
The 12-cycle grant latency and the throughput of 16 bytes a cycle both
assume ``pdu_ready`` high.

The PHY
-------

A grant is one ``clk_grant`` cycle of ``grant_valid`` with ``grant_bytes``.
There is no ready. The FIFO holds four grants, a grant that finds it full
is lost and counted in status, and a grant of 0 bytes is discarded. A
grant presented while the grant domain is in reset is lost without a count.

Pins and power
--------------

The three 128-bit streams sit on the north edge (M5) in the fabric's order,
SDU, keystream and MAC PDU from the west, each LSB first from the west.
The grant pins are on the north half of the west edge (M4), the clock,
reset and ``test_mode`` pins in the middle, and the scan pins on the south
half. The exact order is in the plan, section Pins. Pin coordinates follow
from the outline, which is fixed at RTL freeze.

The supply pins are the vertical VDD and VSS straps on M7, which the chip
grid reaches from the layer above. The block's static IR drop is held to
18.9 mV per rail, 3% of the SS supply of 0.63 V, measured from its M7 pins.
The drop in the chip grid down to those pins is outside this figure and
comes out of the chip's own share of the supply.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are tied low. For
shift, both are high and both clocks run at 10 ns. Chains 0 to 14 (about
850 flops each) are clocked by ``clk_core`` and chain 15 (about 90 flops)
by ``clk_grant``. The scan flops invert, so a chain's output is its input
inverted once for each flop in the chain. The hand-off netlist gives the
exact lengths. Only the functional and shift modes are timed. A capture
cycle (``test_mode`` high, ``scan_en`` low) uses the functional paths and
is expected at the shift period, and at-speed capture is not signed off.

The SRAM arrays are not covered by scan, and the block has no memory
self-test. The document "Design for testability (DFT) overview", section
BIST: logic and memory, describes the march tests that a chip-level memory
test would apply.

Hand-off views
--------------

``make handoff`` builds the views from the routed database, in
``build/ulpa/handoff/``.

=========  ================================================================
View       Content
=========  ================================================================
GDS        layout of the block, with the macros merged
LEF        outline, pins and routing obstructions for M1 to M7
Liberty    timing model of the boundary at SS and FF
netlist    Verilog of the routed block, scan chains included
SPEF       parasitics of the routed block
SDC        constraints of the functional and shift modes
=========  ================================================================

Not yet known
-------------

``NUM_CHANNELS`` (32 planned, 24 to 32 allowed) is set after the first
synthesis, and the outline (trial 300 x 160 um) and the pin coordinates at
RTL freeze. The SRAM macro has a typical-only model, derated by 10% for
timing, and each figure that rests on it is an estimate. That covers the
macro power of 2.0 mW each on top of 2.7 mW at full clock rate, the IR
drop, the block's total power and the timing of paths through the macros.
The measured figures go into the README's table of results once the
sign-off has run.
