Plan of the uplink PDU pre-assembler
====================================

The uplink PDU pre-assembler (``ulpa``) sits between the L2 fabric, the
cipher engine and the uplink encoder of the handset modem. It does the
per-SDU work of the uplink before the PHY asks for data, so that a grant
only has to choose and cut. SDUs arrive from the fabric at 16 bytes a cycle.
Ingress XORs each beat with a keystream beat from the cipher engine, puts
the PDCP and RLC AM headers in front, and writes the resulting RLC PDU line
by line into the channel's ring in the staging SRAM. When a grant arrives,
the trimmer picks PDUs by logical channel prioritization and cuts the last
one if it does not fit. The assembler then streams the MAC PDU to the
encoder at 16 bytes a cycle, and the status unit commits the grant and
reports buffer status and credits to the fabric.

As an example, a 1,500-byte SDU on a channel with 18-bit sequence numbers
takes 94 beats on each input stream. It gets a 3-byte PDCP header and a
3-byte RLC header, so its PDU is 1,506 bytes and fills 95 lines of the ring.
A grant of 600 bytes that finds it at the head of the highest-priority
channel takes a segment of 600 - 3 - 3 = 594 bytes (a 3-byte MAC subheader
and the RLC header), and the next grant sends the rest with an SO field.

The block is built flat on ASAP7 at 1.0 GHz, with about 99,000 cells (the
estimate was 52,000) and twenty fakeram_256x64 macros. What the ports show is specified in the
interface specification, and the unit boundaries with their signals and
latency edges in the unit interfaces document. Both are binding, and this
plan gives the sizes, reasons and physical design behind them.

Units
-----

Each unit is one module. The top module only connects them.

==================  ==========================================================
Module              Job
==================  ==========================================================
``ulpa_ingress``    Pairs SDU and keystream beats, XORs them, builds the PDCP
                    and RLC AM headers (2 or 3 bytes each), shifts the SDU
                    behind them and writes 16-byte lines. It admits or drops
                    an SDU at its first beat and publishes the PDU once its
                    last line is in staging.
``ulpa_config``     Decodes configuration packets into channel settings.
``ulpa_staging``    Eight banks of two macros. Up to two assembler reads and
                    one ingress write a cycle, in different banks.
``ulpa_desc``       Four macros holding the descriptors, written by ingress.
``ulpa_context``    Per-channel settings, pointers, Bj, buffered bytes,
                    counters and the run-ahead copy (lengths of the first
                    four PDUs), all in flops.
``ulpa_grant_cdc``  Four-entry asynchronous FIFO that carries grants from
                    ``clk_grant`` to ``clk_core``.
``ulpa_trimmer``    Logical channel prioritization in two rounds, one PDU
                    decision a cycle (take, cut or stop), RLC poll bits, and
                    one command per subPDU to the assembler.
``ulpa_assembler``  Reads up to two lines a cycle into a line buffer of about
                    four lines, merges up to three subPDUs into a beat,
                    inserts MAC subheaders, SI, P and SO, pads, releases
                    lines and interleaves status beats.
``ulpa_status``     Commits each grant, rolls back descriptors fetched but not
                    taken, and builds the status packet.
wrappers            ``ulpa_sram`` (macro with input, capture and test bypass
                    registers), ``ulpa_clock_gate`` (ICG cell), ``ulpa_sync``
                    and ``ulpa_reset_sync`` (two flops each).
==================  ==========================================================

The ordering and release rules that the trimmer, status and assembler share
are checked in the model-checking notes.

Memories
--------

Staging holds 2,048 lines of 16 bytes (32 KB). A bank is two macros side by
side, 256 rows of 128 bits, and eight banks give 8 x 256 = 2,048 lines. Line
``L`` lies in bank ``L mod 8``, row ``L / 8``. Rings are based and sized in
steps of eight lines, so two consecutive lines of a ring are always in
different banks and the assembler can read both in one cycle. A read wins
its bank over an ingress write, which waits, so ingress traffic cannot
delay a grant.

The descriptor RAM is four macros of 256 x 64 bits, 1,024 descriptors of
64 bits (line offset 11, length 14, PDCP SN 18, RLC SN 18, 3 spare).
Descriptor ``d`` lies in macro ``d mod 4``, so one read returns four
consecutive descriptors of a channel. Only the head PDU of a channel can be
partly sent, so its segment offset lives in the context and a descriptor is
never rewritten.

Each macro sits behind ``ulpa_sram``. A request is registered at the next
edge, the macro samples it one edge later and the capture register holds
the data in the third cycle. The macro clock is gated by the registered
request.

Sizing
------

The channel count ``NUM_CHANNELS`` sets most of the flop count, because the
context holds a few hundred bits per channel. 24 to 32 are allowed, and it
is set from the first synthesis to the value whose cell count comes nearest
the estimate of 52,000. That synthesis gave 99,230 cells at 24 channels,
110,617 at 28 and 117,344 at 32 (about 2,260 cells and 455 flops a
channel, on a fixed part of about 45,000 cells), so ``NUM_CHANNELS`` is 24.
Every count is near twice the estimate, and the rest of the plan is sized
from the measured figure, not the estimate. The count must be even, because
the status packet carries two channels a beat (``NUM_CHANNELS / 2 + 2``
beats, 14 at 24 channels).
Throughput and the grant latency do not depend on it. ``sdu_channel`` keeps
its five bits, and a channel number at or above ``NUM_CHANNELS`` reads as
disabled.

Clocks, resets and crossings
----------------------------

=============  ===============================  ==============  ===========
Clock          Period in ``func``               In ``shift``    Source
=============  ===============================  ==============  ===========
``clk_core``   1.000 ns                         10 ns           chip clock
``clk_grant``  1.3563 ns (737.28 MHz),          10 ns           PHY
               asynchronous to ``clk_core``
=============  ===============================  ==============  ===========

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1, and ``func``
holds both at 0. The only crossings are the grant FIFO, the two reset
synchronizers, and the static ``test_mode`` and ``scan_en``. The grant pins
load a FIFO entry and its Gray write pointer directly, and the core side
reads the entry behind the pointer after two ``ulpa_sync`` stages. A count
of grants lost to a full FIFO rides in a marked entry, so it needs no
separate crossing. At most one marked entry is in the FIFO at a time, so
the FIFO always has room for three grants.

Both resets are active low and asynchronous at the pins. Each passes
``ulpa_reset_sync`` in its domain, and all registers have a synchronous
reset, because the kit's scan flops have none. A domain is in reset from
two of its clock edges after the pin falls to two edges after it rises. The
synchronized reset is ORed into every clock-gate enable, since a closed gate
would otherwise keep its registers through a reset. A reset of either
domain empties the grant FIFO on both sides, in an order in which neither
pointer takes a non-Gray step while the other side runs. The interface
specification, section Resets, gives what each reset alone does at the
ports.

The SDU and keystream pairing matters most here. SDU data beats and their
keystream beats transfer only together, with both readies formed from a
registered ``open`` flag and the other stream's valid. Both streams are
therefore at the same beat when a core reset hits, and after it ingress
discards each stream up to its first marker (``sdu_first``, ``ks_first``)
and pairs them again.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV. A core stage
keeps about 800 ps for logic and wire, which is 1,000 ps less 30 ps of
uncertainty, about 130 ps for a flop's clock-to-output and setup at SS, and
about 40 ps of OCV. Each input lands in a register at the pin and each output leaves
from one, except the two readies described below.

=====================================  ===================  ========  =================
Ports                                  Clock                Budget    Left inside
=====================================  ===================  ========  =================
``sdu_*`` in, ``sdu_ready`` out        ``clk_core``         400 ps    570 ps
``ks_*`` in, ``ks_ready`` out          ``clk_core``         450 ps    520 ps
``pdu_*`` out, ``pdu_ready`` in        ``clk_core``         500 ps    470 ps
``grant_*`` in                         ``clk_grant``        600 ps    726 ps
scan ports                             both, ``shift``      3 ns      6.97 ns
=====================================  ===================  ========  =================

What is left inside is the period less the budget and 30 ps of uncertainty.

The ready outputs carry the budget of their stream. That makes the SDU
and keystream readies the tightest path of the block, because each depends
on the other stream's valid in the same cycle. From ``ks_valid`` to
``sdu_ready`` there are 1,000 - 450 - 400 - 30 = 120 ps pin to pin, and the
same from ``sdu_valid`` to ``ks_ready``. That is one gate and two short
wires, so the SDU control pins and the keystream control pins sit next to
each other at the boundary of the two pin groups, with the ``open``
register and the two AND gates right under them. The path is timed by the
port budgets as they stand and needs no exception.

``pdu_ready`` enables the output register and the output FIFO read, about
140 flops, so its 470 ps include a buffer tree under the MAC PDU pins.

Every port that switches gets a buffer at placement, which sign-off asks
for. The buffer costs about 20 ps at SS, which the two feedthroughs pay
twice. The functional mode holds the scan inputs constant, so the layout
reads one more constraint file that times them for hold as the shift mode
does. Without it the path from each scan input to the first flop of its
chain was never repaired and missed hold in shift by up to 54 ps.

The macros have a typical view only, so they are derated by 10% instead of
5%, and their 218 ps clock-to-output becomes 240 ps. Their read data is
captured in the macro channel before any mux, which leaves most of a cycle
for the wire to the read mux in the next stage.

Cells are RVT and LVT. SLVT is used only on paths that need it, at most 35%
of the cells.

Grant latency and throughput
----------------------------

The bound of 12 core cycles is counted from the ``clk_grant`` edge that
samples ``grant_valid`` (G0) to the ``clk_core`` edge that transfers the
first beat, for a grant that finds the grant FIFO empty, the trimmer idle,
no MAC PDU beat held in the output and ``pdu_ready`` high. The units keep
to these edges, which the unit interfaces document also gives:

=======  ===================================================================
Edge     What loads
=======  ===================================================================
C1, C2   the two synchronizer stages of the Gray write pointer
C3       the trimmer's first decision, from the FIFO head and the run-ahead
         copy, into its command register
C4       the bank's input registers, with the read presented from the command
C5       the macro
C6       the capture register
C7       the assembler's line buffer, through the read mux
C8       the merged beat
C9       the output register, which the output FIFO writes through when empty
C10      the encoder takes the beat
=======  ===================================================================

C1 is the first core edge after G0. The grant edge itself writes the
pointer, and stage 1 takes it at the next core edge whatever the phase of
the two clocks, so a grant whose first subPDU fills the first beat sees
that beat transfer on C10, the 10th edge. Short first subPDUs cost more.
When the first beat needs the line of the second command, the plan waits a
cycle for it (11). When the first two subPDUs together fill less than a
beat, the planner gathers them with only two commands in hand, and the
third command needs a set-up cycle of its own and a second merge (12). The
latency run's largest is therefore 12, and a status beat already on its way
out adds nothing, because the output takes no status beat once the first
command is up, and the last one has left by C4. So the bound has no edge
to spare. The write pointer must reach stage 1 before the first core edge
after G0 at any phase, which constraints/ulpa_grant_latency.sdc bounds in
the functional mode. The layout meets that bound with SLVT flops and a
later clock at stage 1 (Clock tree). The latency run reports ``FIGURE
grant_latency_cycles`` with a goal of 12.

Inside a MAC PDU the block sends one beat in each cycle with ``pdu_ready``
high while every subPDU is 16 bytes or more. The trimmer decides one PDU a
cycle, and the run-ahead lengths keep it fed across channel changes while
later descriptors are read. The banks give two reads a cycle, which is
enough even for the worst case of 17-byte PDUs. Each needs two line reads
for 19 output bytes, so at 16 bytes a cycle the assembler needs
16 / 19 x 2 = 1.7 reads a cycle. The line buffer absorbs a read collision in
one bank and a beat that needs three new lines. SubPDUs shorter than 16
bytes can leave bubbles, because the remaining-byte loop cannot be
pipelined. The workload reports ``FIGURE pdu_bytes_per_cycle`` as defined in
the interface specification, section Throughput and latency, with a goal
of 16.0.

Floorplan
---------

The floorplan follows the data flow. The three wide streams enter and leave
on the north edge, ingress writes into the banks, and the assembler reads
them back out to the MAC PDU pins. So the macros form one row along the
south edge, the logic forms a band above them under the pins, and the banks
sit nearest the assembler.

Area and outline
~~~~~~~~~~~~~~~~

=====================  ==================================================  ====================
Item                   Derivation                                          Area (um2)
=====================  ==================================================  ====================
Macros                 20 x 16.72 x 42.0 um                                14,045
Cells, synthesis       24 channels, measured                               14,400
Growth to placement    scan flops, taps, spares and repair, 23% as placed  3,300
                       at 32 channels
Cells, placed          synthesis and growth                                17,700
=====================  ==================================================  ====================

The macros' own placement area is 13,760 um2 in the layout's count. At 52%
utilization of the core, counting cells, taps and macros, the core needs
(13,760 + 17,700) / 0.52 = 60,500 um2, which gave a first trial outline of
348 x 174 um. Placement there measured 32,850 um2 of cells, taps and
macros (55.3%), so the trial outline is now 358 x 180 um: a core of
355.8 x 177.8 um = 63,280 um2, 51.9% full. The estimate of 52,000 cells
would have given 300 x 160 um; the design did not come out at that size,
and it was neither padded nor cut.

The outline is fixed at RTL freeze from the area measured after routing in
the first full pass (run R7): 33,347 um2 of cells, taps and macros, with
fill left out. At 52% the core needs 33,347 / 0.52 = 64,130 um2. With 663
rows of 0.27 um the core is 179.0 um tall and 358.2 um wide, and the die,
with the 1.08 um margin on each side, is 360.4 x 181.2 um = 65,300 um2,
an aspect ratio of 1.99. This die area is the figure for a goal on
``die_area_um2``. The trial outline of 358 x 180 um differs from it by
0.7% and stays in use for the base layout, at 52.8%.

Utilization
~~~~~~~~~~~

The utilization figure of the project's own checks (the floorplan check on
the placed DEF, the layout check on the routed one) adds up the LEF area of
every component of the DEF and divides it by the core, the bounding box of
the rows (358.236 x 179.010 um = 64,128 um2). The components are the netlist's
cells with their scan flops and clock gates, the tie cells, the 245 spare
groups, the taps, the port, repair and hold buffers, the clock tree's buffers
and the twenty macros at their full 16.72 x 42.0 um (14,045 um2). Nothing is
taken off the core for the macros, their keep-outs or the channels, so the
macros alone make 21.9 points of the figure. After routing the layout check
leaves out the fill and decap cells (LEF class CORE SPACER). In the base
these are 180,864 cells of 27,125 um2, which would raise the figure to 96.1%.

The checks hold the figure to ``target_utilization`` of the layout settings,
52%, with a band of 3 points either way, so 49 to 55% passes. The band came
with the first floorplan check without a written reason. We keep it as the
growth that a frozen outline must absorb: 3 points of this core are
1,924 um2, or 9.5% of the 20,260 um2 of standard cells after routing, which
is about the low end of the 8 to 24% that this kit's cells grow from a scan
netlist to routing. Growth past it calls for a new outline, which only an
all-layer revision can bring. The requirement itself is the die area of
64,000 to 65,305 um2 in the sign-off limits, sized from run R7's 33,347 um2
at 52% and, at the smallest die, no denser than 53%.

The figures below are from the base built at commit 412f850, whose layout
sources are those of release 1.0. The checks were run directly on its DEF
files, and the routed figure is the one that R1.0 reported. The check only
reads placed DEFs, so the floorplan figure applies its rule to the floorplan
DEF with the unplaced cells counted as well.

===========  ===============  ===========  ===========  ==================================
Stage        DEF              Area (um2)   Utilization  Added since the stage before (um2)
===========  ===============  ===========  ===========  ==================================
Floorplan    1_floorplan.def  32,748       51.1%        netlist 18,486, macros, taps 217
Placement    2_place.def      34,003       53.0%        spares 418, repair 966, port
                                                        buffers 37, netlist -165
Clock tree   3_cts.def        34,336       53.5%        tree buffers 217, hold buffers 340,
                                                        repair 82, port buffers -7,
                                                        netlist -299
Routed       final.def        34,522       53.8%        hold buffers 153, repair 27,
                                                        netlist and port buffers 6
===========  ===============  ===========  ===========  ==================================

So 53.8% passes the checks and the die area meets its goal (R1.0, goals),
but it is 1.8 points over the 52% of the plan, because the cells, taps and
macros grew by 1,175 um2 (3.5%) after R7. The base already has the largest
die that the goal allows. A core 53% full would need 65,136 um2, 1.6% more
than the base has, so the base misses the 53% that the goal was sized for.
Revision 2.0 keeps that outline, and its fixes add about 3,200 cells, so
it places at 53.3%, reaches 54.1% after the tree and 54.4% after routing
(build of commit 106e05a). Revisions 2.1 and 2.2 add about 4,400 more and
reach 54.8% after routing (build of R22, runs/revision_2_2.rst). That is
still inside the checks'
band and the die area goal, and the miss of the 53% stays listed
(doc/status.rst).

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The macro is 16.72 um wide and 42.0 um tall, with all its pins on M4 along
one 42 um edge. It blocks M1 to M4 only, so M5 to M7 route over it. The
macros stand in ten columns of two, 2 x 42 + 1.08 = 85.1 um tall, flush
with the south edge. The two macros of a column stand four rows apart,
because a wire to the pin at the bottom of the upper macro broke M4
spacing to the lower one where they abutted. Two columns face each other across a channel, with the west
column mirrored (MY) and the east column in R0, so that both pin edges face
the channel. The channel holds the address, write-data and capture
registers of its four macros, about 560 flops or 200 um2.

The channel is 18 um wide because of the taps. Rows stop 2 um short of a
macro on each side, so a channel of width ``w`` has rows ``w - 4`` um long.
The platform places no tap in a row shorter than 14 um, and no cell may be
more than 30 um from a tap. A 16 um channel would leave 12 um rows with no
tap at all, so the channel is 14 + 4 = 18 um, and its rows give
14 x 84 = 1,176 um2, of which the registers fill about a sixth.

A pair of columns with its channel is 16.72 + 18 + 16.72 = 51.44 um wide.
Five pairs stand back to back, 257.2 um in all, flush with the east edge.
From west to east they are the descriptor pair, then bank pairs 0-1, 2-3,
4-5 and 6-7. Within a bank pair, the west column holds the lower-numbered
bank.

=========================  ========================  ==========================================
Region                     Size (um)                 Contents
=========================  ========================  ==========================================
West strip                 300 - 257.2 = 42.8 x 160  grant FIFO, reset synchronizers,
                                                     configuration
North band, top            300 x about 20            ingress under the SDU and keystream pins,
                                                     output registers and FIFO under the MAC
                                                     PDU pins
North band, lower west     about 150 x 56            context, trimmer, status
North band, lower east     about 150 x 56            line buffer, read mux, rotators
Macro row                  257.2 x 84                twenty macros, five channels of 18 x 84
=========================  ========================  ==========================================

The north band is 160 - 84 = 76 um deep. The pin field over the assembler
gets a partial placement blockage, at about half density in the top 10 um of
the east third, so that the buffers of the pins and of ``pdu_ready`` have
room. Signals route on M2 to M7. The channels carry the M2 to M4
connections to the macro pins, and M5 to M7 carry the wires that cross the
macro row.

Pins
~~~~

The three 128-bit streams take the north edge in the fabric's order, SDU,
keystream and MAC PDU from the west, each bus LSB first from the west. Each
group is spread evenly over its third of the edge. The grant and scan pins
are on the west edge, with the test, clock and reset pins between them.

==========  =========  ====  ==========================================================
Edge        Group      Pins  Order (north edge from the west, west edge from the north)
==========  =========  ====  ==========================================================
north, M5   SDU        174   ``sdu_data[0]`` to ``[127]``, ``sdu_pdcp_sn[0]`` to ``[17]``,
                             ``sdu_length[0]`` to ``[13]``, ``sdu_channel[0]`` to
                             ``[4]``, ``sdu_empty[0]`` to ``[3]``, ``sdu_last``,
                             ``sdu_first``, ``sdu_kind``, ``sdu_valid``, ``sdu_ready``
north, M5   keystream  131   ``ks_ready``, ``ks_valid``, ``ks_first``, ``ks_data[0]`` to
                             ``[127]``
north, M5   MAC PDU    137   ``pdu_data[0]`` to ``[127]``, ``pdu_empty[0]`` to ``[3]``,
                             ``pdu_first``, ``pdu_last``, ``pdu_kind``, ``pdu_valid``,
                             ``pdu_ready``
west, M4    grant      19    ``grant_valid``, ``grant_bytes[0]`` to ``[17]``, in the
                             north half
west, M4    control    5     ``rst_grant_n``, ``clk_grant``, ``test_mode``,
                             ``clk_core``, ``rst_core_n``, in the middle
west, M4    scan       33    ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for
                             ``k`` from 15 down to 0, in the south half
==========  =========  ====  ==========================================================

The north edge carries 442 pins over 300 um, at a pitch of 0.57 um in the
SDU group, well above the 0.048 um track of M5. Chain 15 (``clk_grant``)
has its ends nearest the grant FIFO.

Power
-----

VDD and VSS follow the rows on M1 and M2, with straps on M5 and M6 and
vertical straps on M7 that are the supply pins of the block. The macros
bring their supply on M4 stripes across their width, which the M5 straps
over them reach by vias. The static IR drop limit is 3% of the SS supply,
0.03 x 0.63 V = 18.9 mV on each rail.

The macro Liberty charges 1.345 pJ for each clock edge, which gives
2 x 1.345 pJ x 1 GHz = 2.7 mW for a macro clocked in each cycle, and the
sign-off adds 2.0 mW to each macro on top of that. Twenty ungated macros
would draw 20 x 4.7 = 94 mW. Each macro clock is therefore gated by its access enable.
At most three banks (six macros) and the four descriptor macros are clocked
in one cycle, which bounds the macros at 40 + 10 x 2.7 = 67 mW. The grid is
sized for the ungated 94 mW, so that the margin does not depend on the
access pattern, with the cells' power from the workload's activity.
These macro figures rest on the typical-only SRAM model and are estimates.

Clock tree
----------

``clk_core`` enters on the west edge and gets one tree of SLVT buffers
(BUFx12f, BUFx16f and BUFx24) with clusters of up to 40 sinks. The wires
are estimated on M5, where the router puts the trunks. At about 22,800
registers over 358 um the tree is seven buffers deep, with about 260 ps of
insertion delay at SS; LVT buffers and clusters of 20 gave about 340 ps.
The depth matters at the ports, because the port budgets count from the
clock at a register near the mean arrival, and the 5% derates on that clock
path are not credited back. The early and late reading of that path differ
by about 40 ps at SS and 27 ps at FF.

Clock gates sit in the context, in the banks and in front of each macro.
The gate in front of a macro is sized up to ICGx4 and placed beside the
macro's clock pin, because the RTL's ICGx1 takes about 200 ps to drive that
pin at SS. The tree balances each macro behind its gate with the registers,
and hold repair meets the macros' 50 ps input hold with delay cells.

An earlier plan tapped the macro gates about 60 ps ahead of the registers,
so that no delay cells were needed. Three ways of choosing the tap net were
tried (run records, clock tree). Each left some macros up to 105 ps behind
the registers, because a gate hung on an upper net of the tree loads that
net and moves its arrival, and the gate itself adds about 65 ps at SS.
``clk_grant`` gets a small tree in the west strip for its 111 flops.

Stage 1 of the write pointer's synchronizer is the one register with a
clock of its own making. The grant latency bound asks for the new pointer
there before the first core edge after the grant edge, counted with the
clock latencies. On a balanced tree the core clock reaches stage 1 about
200 ps after the grant clock reaches the pointer, which the pointer's
clock to output (104 ps), the clear gate (25 ps), the setup (36 ps) and
the uncertainty (30 ps) overrun by 67 ps. The layout therefore makes the
pointer's three flops and stage 1 SLVT and puts two RVT x2 buffers in
front of stage 1's clock pins after the tree. Stage 1 then takes its
clock about 58 ps after the mean at SS, within the skew bound below, and
the bound holds with 36.7 ps to spare at SS and 19.4 ps at FF (build of
R22). Stage 2 still has most of a cycle.

The tree is held to these bounds at SS, by the project's clock check:

=================================  =========================================
Figure                             Bound
=================================  =========================================
Insertion delay, registers         at most 400 ps (40% of the period)
Skew among registers               at most 100 ps, useful skew included
Macro clock pins                   within 60 ps of the register mean
=================================  =========================================

Repair after the tree adds useful skew to the macros' capture registers,
which is why the skew bound is wider than the tree's own skew of about
20 ps.

Test
----

There are 16 scan chains, shifted at 100 MHz in the ``shift`` mode. Chains
never mix clocks, and none ends on the first stage of a synchronizer. With
24 channels the core domain has about 21,700 flops, so each core chain holds
about 1,450.

=========  =============  ===============
Chains     Clock          Flops per chain
=========  =============  ===============
0 to 14    ``clk_core``   about 1,450
15         ``clk_grant``  about 110
=========  =============  ===============

The scan flops are SDFH cells, whose only output is QN, so a chain inverts
once per flop. The chains are stitched by placement after global placement.
Clock gates take ``scan_en`` on their SE pin, and in test mode the
synchronized resets follow their pins. Both keep to the scan DRC rules in
the document "Design for testability (DFT) overview", section Scan design,
which also lists memories among the X sources to be bounded. With ``test_mode``
high, each SRAM capture register loads the bank's write-data register in
place of the macro output, so no unknown from a macro reaches a scan flop.
The macro arrays themselves are not covered by scan.

Fanout
------

Neither the Liberty files nor the functional SDC set a fanout limit, so
the sign-off's fanout item has nothing to judge. The block keeps a limit
of its own, 48 sinks on a signal net, which the layout's SDC gives repair
(``set_max_fanout 48``) and ``make check-fanout`` holds on the routed
layout (``make fanout-report`` writes the report alone).

At SS every pin may see at most 320 ps of slew, and an output may drive
46 fF for each unit of drive strength. The slew limit comes first. An x2
cell reaches 320 ps at about 44 fF (BUFx2 44.5 fF, AND2x2 44.3 fF, from a
40 ps input slew), half its capacitance limit of 92 fF. We take x2 as the
drive that every signal net must be able to live with. It is the drive
that the SDC gives every input, the buffer that the layout puts on the
test controls, and the strongest spare gate (AND2x2, OR2x2, XOR2x2), which
is all that a metal-only change has to drive a net with. In the base a
sink loads a signal net with 0.90 fF, 0.41 fF of it wire, as the mean over
the 5,018 signal nets of 16 sinks or more. An x2 cell then drives 44.5 /
0.90 = 49 sinks within the slew limit, and the limit is 48.

Clock, reset, scan and test nets are trees built to bounds of their own,
so the report marks them and the limit leaves them out. The clock tree
takes clusters of up to 40 sinks, and no clock net has more. The reset
trees behind the synchronizers and the channels' reset registers reach 47
sinks. Repair grows the scan-enable tree from the BUFx2 at ``scan_en``.
Its widest nets hang on BUFx8 and BUFx12f buffers, up to 109 sinks
(``net809``, 128.4 fF, 72.3 ps), and its SE pins load it with 1.20 fF a
sink.

In revisions 2.0 to 2.2 repair splits every signal net to 48 sinks at
most. The widest are 48-sink nets such as ``_027550_`` (INVx5, 31.7 fF,
134.9 ps of slew at SS), and check-fanout passes (build of R22). The first base,
whose layout had no limit, left 33 signal nets of 49 to 63 sinks, each
driven by an x3 cell or stronger and at 119.9 ps of slew or less.

Respin readiness
----------------

The next stepping carries two changes, each a script on the base routed
database that uses spare cells and metal only. Neither may add, move or
resize an instance or touch the clock tree, and every layer below M1 must
match the base GDS. The changes are:

* The padding rule. When the space after the last whole PDU is under the
  segment header plus 8 bytes, the trimmer leaves it to padding instead of
  cutting a segment.
* A sticky staging-underrun flag. It is set when a grant finds its
  highest-priority eligible channel empty, reported in bit 32 of status
  beat 1 (a spare bit that reads 0 in the base), and cleared when that
  beat is sent.

Revision 2.0 carries the flag in its RTL and is laid out with the same
spare groups and the same reserve on the trimmer's loop, so that the
padding rule can still follow as a metal change of its layout.

The base RTL already keeps the terms that each change needs on registers
that its logic reads. These are the space after the last whole PDU, and the
first-choice channel with its staged-data flag. Each patch then stays under
30 gates. Both patches are drafted and their gates counted before the
floorplan is frozen.

A spare group holds two scan flops, NAND2, NOR2, AND2, OR2, XOR2, AOI22,
OAI22, two inverters and tie cells, about 1.6 um2. Two groups stand in each
macro channel, at a quarter and three quarters of its height, so a channel
cell is at most sqrt(21^2 + 9^2) = 23 um from one. Elsewhere a grid of
18 um pitch keeps any cell within 13 um of a group. The distance rule
alone needs about 93 groups (81 on the grid, 10 in the channels and 2 near
the trimmer), and the area target of 2% of about 9,600 um2 calls for about
120. The remaining groups go into the north band over the context, trimmer
and assembler, where the changes are most likely. Two groups stand within
10 um of the trimmer's choice logic. Spare flops are clocked from ungated
``clk_core`` leaves and sit on the scan chains, so a change connects only
their D and Q.

The padding rule adds two gate levels and a short wire to the trimmer's
remaining-byte loop, which cannot be pipelined. The gates cost about 80 ps
at SS and a wire from a group 25 um away adds more than 20 ps, so the loop
keeps at least 130 ps of setup slack at SS after routing, and the base run
record reports it.

Verification
------------

The testbench is written from the interface specification and checks the
ports against a reference model. It has twelve runs, selected by
``+test=NAME`` and together under 40 seconds in the simulator.

================  ============================================================
Run               What it does
================  ============================================================
``workload``      Sustained traffic of SDUs from 40 to 1,500 bytes on many
                  channels, with cuts and LCIDs unrelated to channel numbers.
                  Prints ``FIGURE pdu_bytes_per_cycle`` and gives the
                  activity for power.
``latency``       Grants swept in phase across a core period, first PDUs
                  shorter than a beat, and grants behind a status beat.
                  Prints ``FIGURE grant_latency_cycles``.
``core_reset``    Core reset alone in mid-traffic, with all channels holding
                  data and an SDU half sent, then an SDU in the first cycle
                  after it, checking the next SDU's ciphertext.
``grant_reset``   Grant reset alone in mid-traffic, a grant in the first cycle
                  after it, and grants lost to a full FIFO.
``overflow``      Fills a ring and a descriptor ring, and checks drops, drop
                  counts and the released totals.
``poll``          Poll bits by PDU count, byte count and empty staging.
``short``         Short remainders, subPDUs under 16 bytes and same-bank
                  channel switches.
``config``        Settings and geometry changes in mid-traffic, including the
                  cases that must be ignored.
``segment``       Cuts and padding at their edges, and the boundary between 2
                  and 3-byte subheaders.
``backpressure``  Random valid and ready on all three streams.
``release``       Several grants queued, release only after the last line is
                  read, and publish only after the last line is written.
``status``        Status requests merged, and status packets interrupted by
                  MAC PDUs.
================  ============================================================

The directed runs stand in an extra bench of the sign-off configuration,
because the bench allows twelve runs: ``segment_rest16``,
``publish_trim``, ``half_ready`` and ``short_between`` on throughput,
``gate_hold``, which opens every clock gate with scan enable while the
block is idle, and one run for each fault that the design review found
and revisions 2.0 to 2.2 mend (doc/design_review.rst), 32 in all. ``make
directed`` runs them alone with four more on settings packets, and ``make
directed-misses`` the three that still fail (doc/status.rst).

The ordering and replay rules of a channel's PDUs across grants are
model-checked by ``make model`` before the trimmer and status RTL is
written, and each counterexample becomes a testbench case. A scan shift
simulation passes a pattern through each chain and checks the inversion. A
short four-state simulation checks that no control output is unknown after
reset. The sign-off command then checks the testbench on the RTL and the
netlists, equivalence, crossings, timing in both modes at both corners,
the physical checks, power and IR drop. Short scripts of the project cover the
floorplan (taps in each channel row, pin sides and order, macro
orientation, chains and layers), the utilization, the Vt share, the
spare-cell map and the widest nets of a routed revision.
