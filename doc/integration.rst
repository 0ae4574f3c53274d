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
enters reset only while its clock runs. Hold a reset low for at least 16
cycles of its own clock (16 ns for ``rst_core_n``, 21.7 ns for
``rst_grant_n``), with both clocks running, because either reset also
empties the grant FIFO on the other side through a handshake across the
two domains (interface specification, section Resets).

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

``sdu_ready`` depends on ``ks_valid``, ``sdu_first`` and ``sdu_kind`` in
the same cycle, and ``ks_ready`` on ``sdu_valid``, ``sdu_first`` and
``sdu_kind``, because a configuration beat needs no keystream. The timing
models carry these arcs. Neither ``sdu_valid``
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
There is no ready. The FIFO has four entries, which hold grants and at most
one count of lost grants, so it takes four grants, or three while a count
waits in it to cross. A grant that finds the four entries taken is lost and
counted in status, and a grant of 0 bytes is discarded. A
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
shift, both are high and both clocks run at 10 ns. Chains 0 to 14 are clocked by
``clk_core`` and hold 1,552 flops each on the routed revision 2.3
(chains 0, 5 and 10 hold 1,551), and chain 15 is clocked by ``clk_grant`` and holds 111. The scan flops invert, so a chain's output is its input
inverted once for each flop in the chain. The hand-off netlist gives the
exact lengths. Only the functional and shift modes are timed. A capture
cycle (``test_mode`` high, ``scan_en`` low) uses the functional paths and
is expected at the shift period, and at-speed capture is not signed off.

The SRAM arrays are not covered by scan, and the block has no memory
self-test. The document "Design for testability (DFT) overview", section
BIST: logic and memory, describes the march tests that a chip-level memory
test would apply.

Revisions
---------

The design in rtl/ is revision 2.3, an all-layer revision of the first
base that is laid out anew on the same outline, pins and supply straps.
Revision 2.2, which differs from revision 2.3 in the trimmer's priority
move and its handling of a cap change (R30), builds and signs off at
commit 9a720c5. Revision 2.0 builds at commit 70e0f93, and revision 2.1,
which differs from revision 2.2 in the trimmer and the context's credit
bit of a commit (R33 to R35), at commit 32b1e75. Against the first base,
integrators see these changes:

* Beat 1 of the status packet carries the staging-underrun flag in bit 32
  (interface specification, Status packets), with the fix of R22
  (doc/design_review.rst).
* The grant FIFO holds four grants and at most one count of lost grants,
  so fewer grants are lost under overload (R28).
* Ingress no longer drops an SDU that the fabric sent within the bound of
  the status packets (R19), and the bubbles of R16 to R18, R20, R23 and
  R25 are gone.
* A priority change no longer delays the next grant by a re-rank of every
  channel (R29), and a settings packet that leaves the order in which the
  trimmer visits its armed channels as it is no longer delays it beyond
  the 12 edges (R30, partly: a packet for a channel with data that moves
  it across another armed channel, or changes its enable or credit bit,
  still does, up to the 20th edge). Nor do a grant's end (R34) and a next channel in
  round two (R35), and a grant sampled 9 cycles after an SDU's last beat
  takes its PDU also right after a settings packet (R33).
* The port budgets, latencies and timing models are those of the new
  layout (Hand-off views).

Cuts leave as few as 1 data byte, as in the first base: the padding rule
is not in revision 2.3's RTL. It awaits the operator's approval, and
``make padding`` builds it as a metal-only stepping on revision 2.3's
spare cells (doc/spares.rst, The padding rule's stepping), with its own
sign-off configuration ``signoff/ulpa_padding.toml``.

The first base and its metal stepping (releases 1.0 to 1.3: the flag
alone, the flag with the padding rule, both with the fix of R22, and both
with the count repair of R28) build and sign off at commit 4a9959a, with
``make signoff`` there. Their scripts and patches stay in eco/, flow/ and
tools/, outside the build of this revision.

Hand-off views
--------------

The chip takes the block as a hard macro. ``make views`` writes the views
of revision 2.3 into ``build/ulpa/views/2.3/``, and only reads the layout
folder ``build/ulpa/layout``. The views of another routed layout are built
by::

    make views-revision VIEWS_LAYOUT=<layout folder> VIEWS_NAME=<name>

The views are written in router sessions of four threads at most, with a
session of its own for each timing model and each standalone SDC. The
target took about 3 minutes. ``make views-fault`` shows that each check below
fails on a broken view (every broken view failed its check on the same
build).

The figures in this section come from ``make views`` on a build of
revision 2.3 whose final DEF is that of its layout R23
(runs/revision_2_3.rst). The views of the first base and its
stepping are described at commit 4a9959a.

=============================  ==============================================
File                           Content
=============================  ==============================================
``ulpa.gds``                   the merged layout, SRAMs included, copied from
                               the layout folder
``ulpa.lef``                   abstract with the outline, the signal pins,
                               the VDD and VSS pins on M7 and obstructions
``ulpa_<corner>.lib``          timing model of the ports in the functional
                               mode at SS and FF, one cell ``ulpa``
``ulpa.v``                     netlist without fill, decap and tap cells
``ulpa_pg.v``                  netlist of every cell, with supply connections
``ulpa_<corner>.spef``         parasitics of the routed wires at SS, TT and
                               FF, one extraction under three names
``ulpa_<mode>_<corner>.sdc``   constraints of each mode (``func``,
                               ``shift``) at SS, TT and FF, readable without
                               the sign-off's files
=============================  ==============================================

The ``work/`` and ``logs/`` folders beside them hold the checks and the
router's logs, and are not part of the hand-off.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The abstract blocks every layer from M1 to M7 over the whole outline, so
the chip routes over the block on M8 and M9 only and joins the supply
straps on M7 from above. The signal pins are the layout's own shapes on M4
(west edge) and M5 (north edge). The check compares the abstract with the
netlist's ports. It found the 360.4 x 181.2 um outline, all 499 signal
pins and 34 straps each of VDD and VSS on M7.

Note that the pins lie inside the obstruction of their own layer. The
abstract has not yet been routed to in a chip, so the first chip route
should look at the pin access on the edges.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed database with the extraction below
and the standalone functional SDC of its corner. Two things matter here.
The SDC's ``set_driving_cell`` lines are left out, because the clock port's
driver would otherwise enter every arc and the chip would count it again
with its own driver. Each corner also has a session of its own, because
with both corners loaded the fast model gets the slow clock-to-output and
hides hold misses at the chip.

Both models have all 499 ports, 154 clock-to-output arcs
(each with a late and an early table), 321 setup and 319 hold checks. The
combinational arcs run from ``ks_valid`` to ``sdu_ready``, from
``sdu_valid`` to ``ks_ready``, and from ``sdu_first`` and ``sdu_kind`` to
both readies. Examples, with no clock slew and no load outside the block:

======================================  ============  ============
Figure (ps)                             SS            FF
======================================  ============  ============
``clk_core`` to ``pdu_valid``, late     485.1         281.7
``clk_core`` tree latency, min to max   217 to 296    145 to 191
``clk_grant`` tree latency, min to max  43 to 48      30 to 34
======================================  ============  ============

The check holds every clock-to-output arc of the FF model under its SS
twin. The ratio ran from 0.518 to 0.605 over the 154 arcs, with a median
of 0.592. The latest ``clk_core`` latency is that of stage 1 of the write
pointer's synchronizer, which takes its clock later on purpose (doc/plan.rst,
Clock tree). On the first base's layout R13 ``clk_core`` to ``pdu_valid``
was also timed flat without the derates, and it agreed with both tables of
the models within 0.3 ps at both corners; that was not repeated on
revisions 2.0 to 2.3.

The models have these limits:

* The arcs carry no on-chip variation, as the flat comparison above
  shows. The chip's 5% derate on cell delays scales the delay arcs of the
  ``ulpa`` cell, but not its setup and hold checks, and paths through the
  SRAM macros then get 5% where the block itself uses 10%.
* The SRAM macro has a typical Liberty only, read at SS and FF alike, so
  every arc through a macro is an estimate.
* Only the functional mode is modelled, at SS and FF. There is no TT model
  and no model of the shift mode.
* Exceptions with ``-to`` or ``-through`` are left out of the model. Here
  that is the 1 ns bound on the functional ``scan_out`` paths, which the
  chip sees as plain clock-to-output arcs.

Constraints
~~~~~~~~~~~

The project's SDC files count the port budgets from the mean clock arrival
at the registers, which procedures of the sign-off find on the routed
block. An integrator has no such procedures, so the views carry each mode
at each corner with the arrivals written out. The router reads the routed
block, the extraction and the project's SDC of the mode, and each
reference register that the procedures pick is replaced by its early and
late arrival. Input delays add the arrival and output delays take it off. A
comment above the budgets names the register and gives both times.

======  ========================  ========================
Corner  ``clk_core`` (ps)         ``clk_grant`` (ps)
======  ========================  ========================
SS      226.4 early, 265.3 late   63.4 early, 75.4 late
TT      177.5 early, 206.6 late   47.0 early, 55.5 late
FF      152.0 early, 176.0 late   38.7 early, 45.3 late
======  ========================  ========================

As an example, the SDU inputs have 400 ps outside the block. At SS the
standalone file sets their late input delay to 665.3 ps, so the data must
reach the pins 665.3 ps after the clock edge reaches ``clk_core``.

Each standalone file is read again in a router session that never loads
the sign-off's files, and its slack at every port is held against that of the
project's SDC. Every input and the two ready outputs agreed within
0.01 ps in both modes and at all three corners (660 of the 932 port
slacks in the functional mode). The registered outputs read worse in the
functional mode by up to 17.3 ps at SS, 12.9 ps at TT and 15.7 ps at FF.

They read worse because the timer gives a path a common-path credit against the reference
register, which a number cannot carry. The standalone files are therefore
a little pessimistic on the outputs and never optimistic, and the worst
port slacks were equal.

The sign-off picks its reference registers in its own sessions, and in a
run on the first base's R13 it chose other registers, whose arrivals
differed from the written ones by 0.7 ps at most.

Parasitics
~~~~~~~~~~

The SPEF is extracted as in the sign-off, with the platform's rules and
the cut resistances of the layout settings. The platform has one set of
rules, so one extraction serves SS, TT and FF, and the three files are the
same file. On the first base's R13 it equalled the extraction of the
layout's own route report byte for byte; that was not compared again. The
block has no metal above M7, so the missing
resistance of M8 and M9 in the platform does not touch it.

Netlists
~~~~~~~~

``ulpa.v`` has the 142,932 instances of R23's build, its 20 SRAMs and the 245
spare groups included,
and no fill, decap or tap cell. It serves simulation, equivalence and
flat timing. ``ulpa_pg.v`` keeps all cells with their VDD and VSS
connections, for LVS and power, and equals the layout's own netlist with
supplies. Both contain the stitched scan chains.

Using the views
~~~~~~~~~~~~~~~

* Place the block from ``ulpa.lef``, route to its pins on M4 and M5, and
  drop vias from M8 onto the M7 straps. ``ulpa.gds`` replaces the abstract
  when the chip's GDS is merged.
* Time the chip with ``ulpa_SS.lib`` at the slow corner and ``ulpa_FF.lib``
  at the fast one, each in a session of its own corner, and balance the
  chip's clock tree against the tree latency that the models give.
* For flat timing, read ``ulpa.v`` with the chip's netlist and the SPEF of
  the corner with ``read_spef -path`` and the block's instance.
* To time the block alone, as its sign-off does, read ``ulpa.v``, the SPEF
  and the standalone SDC of the mode and corner.

Estimates
---------

The SRAM macro has a typical-only model, derated by 10% for timing, and
each figure that rests on it is an estimate. That covers the macro power
of 2.0 mW each on top of 2.7 mW at full clock rate, the IR drop, the
block's total power and the timing of paths through the macros.
