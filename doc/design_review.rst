Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show, each with its failing case. The plan was then fixed as the
table says. A second review of the fixed plan added the cases S1 to S5,
which the interface specification now settles.

A serious fault misses a target or loses or corrupts data. A minor one is a
wrong figure or count that would have misled later work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Traced edge by edge, a grant that lands just after a core edge
       reached its first beat 11.1 to 12.4 cycles after the grant edge. The
       first edge table had merged the macro's sampling and capture edges
       and stopped at the output register. A register in front of the
       grant FIFO or a first PDU shorter than a beat pushed it past 12.
     - serious
     - The grant pins load the FIFO entry and Gray pointer directly, the
       first decision comes from the FIFO head and the run-ahead lengths,
       and the output FIFO writes through when empty. The bound holds for a
       grant that finds the FIFO empty, the trimmer idle and the output
       idle, and the edge table counts each edge.
     - ``latency`` run
   * - R2
     - Bubbles inside a MAC PDU with no ingress traffic: a channel switch
       whose next line shares a bank with the last one, a beat that needs
       three new lines, and a second PDU whose descriptor is read only after
       the grant (30-byte PDUs gave 15.6 bytes a cycle).
     - serious
     - A line buffer of about four lines ahead of the rotators, reads
       running ahead on both ports, the run-ahead lengths, and a merge of up
       to three subPDUs a beat. SubPDUs under 16 bytes go at one a cycle, as
       the specification says.
     - ``workload`` and ``short`` runs
   * - R3
     - Status gave buffered bytes per LCG only. With two channels in one
       LCG, the fabric sent an SDU to the full one, and the block dropped it
       after its PDCP SN and keystream were spent.
     - serious
     - Status carries credits per channel, and a drop is counted per
       channel. S4 later changed the form of the credits.
     - ``overflow`` run
   * - R4
     - The context held no LCID, so a DRB on LCID 29 could not be staged
       with 24 channels.
     - serious
     - A 6-bit LCID per channel, set by configuration.
     - ``workload`` run, with LCIDs unrelated to channel numbers
   * - R5
     - Nothing set the RLC poll bit, so a 12-bit-SN bearer at 1 Gbit/s
       would fill its window in about 25 ms and stop.
     - serious
     - PDU and byte counters per channel against pollPDU and pollByte. P is
       set when a counter reaches its limit or the channel's staging
       empties, and status reports the last polled SN.
     - ``poll`` run
   * - R6
     - After a core reset alone, a keystream beat held in a pin register
       left the cipher engine one beat ahead, and each later SDU was XORed
       one beat off.
     - serious
     - ``ks_first`` marks the keystream beat of an SDU's first beat, and
       after a reset ingress discards each stream up to its first marker.
       S1 made the realignment exact.
     - ``core_reset`` run
   * - R7
     - A context clock gate enabled only by channel updates stayed closed
       through reset, and a channel kept 4,000 buffered bytes and stale
       pointers.
     - serious
     - The synchronized reset is ORed into each gate enable, and spare
       flops sit on ungated leaves.
     - ``core_reset`` run with all channels holding data, and the
       four-state simulation
   * - R8
     - The padding rule adds two gate levels to the trimmer's choice path,
       about 80 ps at SS before wire and over 100 ps from a spare group
       25 um away, against 60 ps reserved.
     - serious
     - The trimmer loop keeps 130 ps of setup slack at SS after routing,
       and two spare groups stand within 10 um of its choice logic.
     - the base run record (loop slack) and the respin's sign-off
   * - R9
     - Scan, spares and 8 to 24% growth take the cells to 9,600 to
       11,000 um2, so an outline of 300 x 150 um would be 53 to 56% full.
     - serious
     - Trial outline 300 x 160 um, fixed at RTL freeze from the cell area
       after routing.
     - the utilization script on the first full pass
   * - R10
     - Rows stop 2 um short of a macro, so a 16 um channel had 12 um rows,
       which get no tap, and a register stood 86 um from a tap against a
       limit of 30 um.
     - serious
     - 18 um channels. The floorplan check counts the taps in each channel
       row.
     - ``signoff run --early`` on the placed design, and the floorplan
       check in CI
   * - R11
     - A 35 um grid of 1.6 um2 spare groups gave 0.5 to 0.7% of the cell
       area. With channels every 49 um, at least two channels had no grid
       column, leaving cells more than 33 um from a group.
     - serious
     - About 120 groups, two in each macro channel and an 18 um pitch
       elsewhere.
     - the spare-cell map script (area share and largest distance)
   * - R12
     - The SDU group has 174 pins and the MAC PDU group 137, so the north
       edge carries 442 pins with ``ks_first``, not the figure first given.
     - minor
     - Port table and pin order corrected.
     - the pin check in CI
   * - R13
     - The macro Liberty charges 2.7 mW at 1 GHz on an ungated clock, and
       the sign-off adds 2.0 mW, about 94 mW for twenty macros that the
       power plan did not hold.
     - minor
     - Each bank clock is gated by its access enable, and the grid is sized
       for both parts.
     - the sign-off's power and IR checks
   * - R14
     - The ``clk_grant`` domain has about 90 flops, so the 15 core chains
       hold about 850 each, not the lengths first given.
     - minor
     - Chain lengths corrected in the plan.
     - the scan shift simulation through each chain
   * - R15
     - Grants lost to a core reset could not be counted, since only the
       grant side knows them and no crossing carried a count.
     - minor
     - Grants lost to a reset are not counted. A grant that finds the FIFO
       full is counted on the grant side, and the count crosses as a marked
       FIFO entry.
     - ``grant_reset`` run, with a full-FIFO case
   * - S1
     - The keystream beat of SDU B's first beat was taken while the SDU
       stream was idle, and a core reset then lost it. Realigning on
       ``ks_first`` paired B with C's keystream from then on.
     - serious
     - SDU data beats and their keystream beats transfer only together in
       one cycle, with combinational readies from a registered ``open``
       flag. Both streams are then at the same beat when a reset hits, and
       the realignment on the first markers is exact.
     - ``core_reset`` run
   * - S2
     - With two grants queued, committing the first freed ring lines that
       the assembler had not read yet. Status reported them free and the
       fabric overwrote them.
     - serious
     - Lines and descriptors are released only when the assembler has read
       a PDU's last line out of staging, at a release position kept apart
       from the trimmer's head.
     - ``release`` run
   * - S3
     - A PDU became visible to grants before its last line was in SRAM,
       and in a bank collision the read beat the write.
     - serious
     - A PDU is published (descriptor, buffered bytes and run-ahead copy)
       only after staging has accepted its last line.
     - ``release`` run
   * - S4
     - Credits reported as free space were ambiguous while SDUs were in
       flight, because the fabric could not tell which of its SDUs a figure
       already counted.
     - minor
     - Status reports running totals of lines and descriptors released,
       16 bits wide and wrapping, with a dropped SDU counted as released at
       once. The fabric subtracts them from its own totals sent.
     - ``overflow`` run
   * - S5
     - A status packet on the output could hold a grant's first beat past
       12 cycles.
     - serious
     - A MAC PDU may start between two status beats, and status beats
       never queue ahead in the output FIFO, so a grant waits behind at
       most one status beat.
     - ``latency`` run with a status packet in progress, and the ``status``
       run

Review of the RTL changes after the freeze
------------------------------------------

Two RTL changes after the freeze reorder the descriptor RAM and the
run-ahead lengths: 8ce9d53 reads a descriptor ahead of a new write and
hands the trimmer's run-ahead lengths back to the context at the commit,
and a6a160a hands over lengths that return in the hand-off's own cycle.
They got the same review as the plan, by one reviewer who had no part in
them and had only the requirements, the interface specification and the
changed units (``ulpa``, ``ulpa_assembler``, ``ulpa_context``,
``ulpa_desc``, ``ulpa_status``, ``ulpa_trimmer``). Each case was worked
cycle by cycle on the simulator with the testbench, beside a monitor
outside the repository that held every run-ahead length, every trimmer
window entry and every hand-off length against the descriptor it stands
for. The monitor found no wrong length in the twelve runs, the directed
runs and over 10,000 grants of randomized traffic with cuts, wrapping
rings and core resets. Eighteen cases were worked; fifteen showed no
fault, among them a publish in the cycle of a table fetch, one cycle
before and one after it, a publish in and next to the cycle of a commit, a
hand-off in whose cycle a fetch returns, a ring wrap, a core reset in the
middle and a cut segment resumed.

The three faults are all throughput faults. The MAC PDU bytes stay right,
but a bubble appears inside a MAC PDU of subPDUs of 16 bytes or more, which
the interface specification (section Throughput and latency) does not
allow. Each is kept as a directed run that fails on the first base's RTL
(``make directed``). The first base has taped out, so a fix could
go only into its metal stepping, on spare cells, or into an all-layer
revision. Revision 2.0 is that revision: its RTL takes the fixes below
that the Fix column names, and it is laid out anew. The gate counts are
those of each fix's logic alone in spare kinds, as measured for the
stepping (runs/stepping_fixes.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A visit that leaves within three cycles of its own descriptor fetch
       hands back only what its slot brought. The fetch returns one or two
       cycles later with the old visit tag and is dropped, so the
       context's table holds 1 length where it could hold 4 and refills
       one fetch at a time. With three 80-byte grants queued on a channel
       whose bucket takes three 14-byte PDUs a grant, the third MAC PDU
       took 7 ready cycles for 5 beats. In a scratch pattern of short
       subPDUs and queued grants 71 of 1,200 MAC PDUs had a bubble.
     - serious
     - Fixed in revision 2.0. The rows of the visit that left last pass on
       to the context, which fills the slots that the hand-back left open
       (``eco/all_layer/handback_in_flight.patch``, 118 gates and 6 flops
       of the spare kinds, too many for the metal stepping).
     - ``handback_in_flight``, fails on the first base, passes
   * - R17
     - A run-ahead table fetch issued in the cycle of a commit of its
       channel, or up to two cycles before it, returns after the commit
       and sets the count to what it fetched, below the count that the
       hand-back has just set (4 to 2 here, 4 to 0 seen in the ``config``
       run). The lengths stay right and are fetched again later, so the
       next visit runs short and a 80-byte MAC PDU took 7 ready cycles for
       5 beats.
     - minor
     - Fixed in revision 2.0: a fetch of the table engine that returns
       after the commit keeps the larger of the two counts. For the
       stepping, ``eco/all_layer/return_after_handback.patch`` took 14 gates, and its ECO mapped
       and routes, but the channel's count reaches the comparison through
       the existing 24-to-1 selection at 861 ps, and the new count, with
       29 loads on one spare OR2, missed setup by 232 ps in the router's
       timing. A faster selection needs about 70 more gates.
     - ``return_after_handback``, fails on the first base, passes. With
       R16 mended the run passes without this fix too, though the case
       still occurs twice in it
   * - R18
     - A channel already loaded into the trimmer's read queue keeps the
       table that it had when loaded, and publishes after that do not
       reach it. At the switch into it the slot holds 1 length while the
       context holds 4, and a 96-byte MAC PDU took 9 ready cycles for 6
       beats. The fault predates both changes.
     - minor
     - Fixed in revision 2.0. A publish that continues a queued read's
       table is written into that read, which takes 14-bit lengths into
       174 table flops (``eco/all_layer/publish_after_load.patch``, 788
       gates of the spare kinds).
     - ``publish_after_load``, fails on the first base, passes

Analysis for the metal stepping
-------------------------------

Four cases that the scratch runs of the review had left open were analysed
for release 1.2 with directed runs, each judged against the interface
specification, and a seeded scratch run now counts every bubble inside a
MAC PDU. They gave the cases below. Only R22 has a fix within the metal
stepping's rules (under 30 gates from spare cells, no instance added,
moved or resized, timing met), and the revisions with the fix carry it.
Every other fix is a patch in eco/all_layer, applied alone to the flag's
tree, whose run stays a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Ingress judges an SDU by the free lines and descriptors registered
       with its channel view. While SDUs to one channel follow each other
       with at most one free cycle, it takes them from its own sums after
       the SDU before, and the context's view of a pending allocation does
       the same, so a release in that time is never added. The SDU that a
       status packet allows after the release is then dropped, which the
       credit rule of the interface specification (Credits for the fabric)
       forbids. In the run, with room for 12 SDUs and the stream started 6
       cycles after the grant, the status read raised the descriptor bound
       from 0 to 1 and the SDU sent in the next cycle was judged with 0
       free descriptors where the channel's counter held 1.
     - serious
     - Fixed in revision 2.0, whose ingress takes the free counts from
       the channel's counters less the
       allocations in flight. It needs no new register, but it replaces
       46 registers of running sums and their selections by new logic of
       314 gates of the spare kinds. The smallest exact form for the
       stepping, ``eco/all_layer/credit_release_stepping.patch``, adds the
       channel's release of the cycle before to the carried counts: 121
       gates of the spare kinds and a flop, whose 12-bit addition would
       stand in series with the path into the carried counts, 93.3 ps
       short of a cycle on the routed first base.
     - ``credit_back_to_back``, fails on the first base and every
       revision of its stepping, passes on revision 2.0
   * - R20
     - A grant that switches into a channel whose head is the rest of a
       cut PDU stalls one cycle when the channel's read reached the head
       of the trimmer's read queue in the cycle before the switch. The
       rest's entry is worked out only a cycle after a read enters the
       head, so the visit starts without a decision. A whole head PDU in
       the same place costs nothing. The read gets there late behind three
       round-one channels of one PDU each, which keep the queue full
       (``switch_cut_rest``), and behind a channel that goes on into round
       two (``switch_cut_rest_round_two``), 52 of 80 MAC PDUs in each.
     - minor
     - Round one fixed in revision 2.0: a read takes the room that a pop
       of a full queue leaves (``eco/all_layer/switch_cut_rest.patch``, 1
       gate). For the stepping, in the netlist
       that room term is shared with the other terms of the read queue's
       enables, and the trial map left 6 of 700 registers behind it
       different from the patched RTL, so it was not forced. The
       round-two case needed the entry worked out from the load in the
       same cycle, 85 gates and about 0.4 ns more than the clock period
       (a trial synthesis outside the repository). Round two is fixed in
       revision 2.2 by the read ahead of R35, which puts the read in the
       queue before the visit goes on into round two.
     - ``switch_cut_rest`` passes on revision 2.0,
       ``switch_cut_rest_round_two`` on revision 2.2
   * - R21
     - A grant that stops on a head PDU stored less than the model's
       publish margin of 100 cycles before it failed as a MAC PDU
       mismatch. The testbench's model took such a head as seen only when
       the MAC PDU held a subPDU of it. A stop leaves none, so the model
       went on to the next channel and expected a cut there. The design
       was right.
     - minor
     - Mended in the testbench's model. Where the MAC PDU pads from the
       head's turn and the head would stop the grant, the head counts as
       seen and the grant stops. A stop on a head that would be taken or
       cut still fails, as the base RTL with the padding rule's cut
       threshold showed.
     - ``publish_margin_stop``, 43 such stops
   * - R22
     - With the underrun flag, a grant could pass over the first channel
       with credit and leave the flag clear. The flag took that channel's
       staged bit from the trimmer's latest snapshot
       (``first_credit_staged``), while the grant visits the set armed
       from an earlier snapshot (``armed_round1``). A PDU stored on the
       first channel in line 6 or 7 cycles before the grant reached the
       snapshot in the cycle in which the grant started, with the reload
       that would arm the channel still pending. The grant served the next
       channel, so it underran, and no status packet reported it. Of the
       186 margin grants of ``publish_margin_stop``, 7 failed in this way
       with the flag alone and 8 with both changes of release 1.1.
     - minor
     - Fixed in the stepping. ``eco/publish_margin_stop.patch`` takes the
       underrun from the grant's first visit, which is armed with the
       rest of the visits: a grant underruns when that visit is not the
       first channel with credit in round one. It reads only registers of
       the base, 13 gates of the spare kinds alone and 20 on spare cells.
     - ``publish_margin_stop``, fails with the flag of release 1.1
   * - R23
     - A grant that takes one PDU of each of two channels in round one and
       comes back to the second in round two, behind a first subPDU of 46
       bytes, leaves one ready cycle without a beat. The head of the read
       queue is the first channel's round-two entry, which is dead since
       that channel emptied; the visit may go on into round two only when
       the head is its own round-two entry, so it leaves and comes back
       four cycles later.
     - minor
     - Fixed in revision 2.0: the visit also goes on past a dead head
       (``eco/all_layer/round_two_return.patch``, 21 gates of the spare
       kinds). For the stepping, the dead-head term has no net of its own in the netlist,
       and rebuilding it from the queue's channel select and the emptied
       channels takes about 48 gates more.
     - ``round_two_return``, fails on the first base, passes
   * - R24
     - A queued grant starts once its first channel is read. If that
       channel leaves at its first decision, the second channel's read
       arrives only in that cycle, and the switch waits one cycle. Found by
       the trace of ``scratch_bubbles``.
     - minor
     - Open, no fix written.
     - ``start_switch``, 18 of 24 MAC PDUs with a bubble, fails
   * - R25
     - A grant that round one fills exactly still revisits its first
       channel in round two, whose read waits for its round-one commit, so
       the last beat comes a cycle late.
     - minor
     - Fixed in revision 2.0: a grant left with no remaining bytes stops
       in the next cycle instead of visiting another channel only to stop
       there. The stop is worked out from registers alone.
     - ``round_two_end``, 6 of 6 grants on the first base, passes
   * - R26
     - Descriptor writes of one-beat SDUs hold the descriptor port, so a
       visit's own fetches wait and it runs out of lengths. R16 hides it
       on the released RTL. A publish that meets its channel's commit also
       stays out of the table (seen once, at seed 2 of the scratch run).
     - minor
     - Open, no fix written.
     - ``scratch_bubbles`` only
   * - R27
     - ``scratch_bubbles`` holds every bubble inside a MAC PDU against the
       throughput rules. At seed 1 it finds 23 bubbles that they do not
       allow in 14 of 1,200 MAC PDUs, on the released RTL and with the
       flag alike; over seeds 1 to 3 and 5 to 8, 133 such bubbles, which
       the trace puts on R16 (28), R17 (1), R18 (4), the cut-rest switch
       at a grant's first leave into an empty read queue (78), R24 (21)
       and a publish at a commit (1).
     - as its causes
     - Open until every cause that it reaches is fixed. On revision 2.0 it
       finds 5 such bubbles at seed 1, 3 at seed 2, 11 at seed 3, 26 at
       seed 4 and 3 at seed 5, at seed 4 all at the first beat after a
       switch into a cut rest at the grant's first leave.
     - ``scratch_bubbles``, fails

R21 is a fault of the testbench's model, not of the design. R22 is a fault
of the flag's change and showed once the model held the flag to the
grant's view of the first channel with credit. It is rated minor because
only the report is lost: the grant, its MAC PDU and the flag of every
other grant are as before, and the grant met a PDU stored in the few
cycles before it, which the interface specification lets the grant take
or pass over. R19 is the serious one, since the fabric can lose an SDU
that it was allowed to send. ``credit_back_to_back`` sends at the bound in
the cycle after the status read that raised it: 95 such tight cases came
before the first drop on the released RTL.

Faults found after release 1.2
------------------------------

Three faults of the RTL and one constraint that did not hold a requirement
came to light after release 1.2, each with a directed run. They are in the
first base, so every revision of its stepping carries them unless a fix of
the stepping mends them. Only R28 fits the stepping's rules, and the
revisions of release 1.3 carry its fix. Revision 2.0 takes all four.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - Grants were lost while the grant FIFO held one grant. The grant
       side wrote a count of lost grants into any free entry, also while
       an earlier count still waited behind a grant, and the core side
       takes a count only at the head. Under overload every entry that a
       start freed went to a new count: one grant waiting for command room
       and three counts behind it filled the FIFO, and every grant of the
       next bursts was lost.
     - minor
     - Fixed in revision 2.0 and in the stepping's revisions of release
       1.3. A count is written only while no marked entry is among the
       occupied ones, worked out from the two pointers and the entries'
       mark bits. The four entries then hold grants and at most one
       count. The stepping took it as ``eco/grant_marks.patch``, 23 gates
       on spare cells of 7 groups.
     - ``grant_fifo_marks``, fails on the first base and the revisions of
       releases 1.1 and 1.2, passes
   * - R29
     - After a settings packet that changes a channel's priority, the
       first beat of the next MAC PDU came up to 31 core edges after the
       grant at 24 channels (38 at 32). The trimmer re-ranked every
       channel, one a cycle, and no grant could start until the re-rank
       ended and the first channels were read again.
     - minor
     - Fixed in revision 2.0, which moves only the changed channel
       instead of re-ranking them all. Since revision 2.3 the move takes
       the cycle after the packet: the packet's cycle compares the new
       key with every channel's and finds the old and new ranks without a
       count, and every register that holds ranks takes the same move at
       the same edge, so the armed state stays exact (R30).
     - ``priority_change_latency``, fails on the first base, passes
   * - R30
     - A grant sampled within 7 cycles after any settings packet, with
       the priority changed or not, gets its first beat after the 12th
       core edge, on the 20th at the latest. The new settings reach the
       trimmer's first choice 5 cycles after they apply, and the trimmer
       then reloads it before a grant may start. Found by the sweep of
       ``priority_change_latency``.
     - minor
     - Partly fixed in revisions 2.0 to 2.3. The trimmer keeps its armed
       first choice through a packet that leaves its armed sets and the
       order of its armed channels as they are, and a grant starts at
       most two cycles after the packet: any packet for a channel with
       nothing staged, a priority move among them (the armed ranks are
       renumbered in place) and a credit change (the credit bit goes into
       the first-choice stages at once); a packet for a staged channel
       that keeps its enable and credit bit, whose new LCID, PBR step,
       bucket, cap and polling go into the loaded reads and the visit, and
       whose priority move passes when no other armed channel lies
       between its old and new rank; any geometry packet; and the second
       of two such packets. A priority move of a staged channel across
       another armed channel, and a packet that changes the enable or the
       credit bit of a staged channel, change the order in which the
       loaded channels are visited; the trimmer reloads first, and a grant
       sampled d = 0 to 7 cycles after it gets its first beat on edge
       20 - d. A reload cannot fit in the 12 edges. The same wait after a
       grant's end is R34.
     - ``settings_packet_latency``, ``settings_packet_kept_latency``,
       ``grant_end_latency``, ``settings_beside_grants``,
       ``settings_loaded_fields``, ``settings_during_reload``,
       ``credit_flip_underrun`` and ``enable_flip_staged`` pass on
       revision 2.1; ``settings_packet_kept_latency`` fails on revision
       2.0; ``settings_packet_any_latency`` (every kind around one
       channel with data) and ``settings_staged_kept_latency`` (a move
       behind a second staged channel and cap changes of it) fail on
       revision 2.2 and pass on 2.3; ``settings_staged_latency`` fails
       on 2.3 on its six kinds that change the visiting order
   * - R31
     - The write pointer of the grant FIFO was bounded only by the
       crossing's 1000 ps with the clock latencies ignored, so a layout
       with 0.8 ns on that path met sign-off and missed the grant latency.
       The latency run's worst grant has its pointer taken at the first
       ``clk_core`` edge after the grant edge, so the pointer must be
       there before that edge at any phase.
     - minor
     - The bound stands in ``constraints/ulpa_grant_latency.sdc``: 0 ps
       between the clock edges at the ports, counted with the clock
       latencies. The first base and its stepping miss it by 66.8 ps at
       SS: the grant tree is 141 ps shorter than the core tree at the
       synchronizer, against 104 ps of clock to output, a 25 ps clear
       gate, 36 ps of setup and 30 ps of uncertainty. Revision 2.0 meets
       it: the sign-off's func mode reads the bound, the pointer and
       stage 1 are SLVT flops, and stage 1 takes its clock through two
       more buffers (doc/plan.rst, Clock tree).
     - ``check-grant-latency``, and the sign-off's slack check, pass on
       revision 2.0

Review of revision 2.1's arming change
--------------------------------------

Revision 2.1 lets a grant start right after a settings packet that keeps
the trimmer's armed sets (R30). That change was reviewed on its own, with
directed runs aimed at its cases: packets for the channel in each loaded
read, during a reload and a merge, two packets four cycles apart, a
publish to the packet's channel in the cycle of its new fields, and
random settings of six channels. One fault came to light, and revision
2.1 mends it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - A chain of settings packets four cycles apart, each passing the
       trimmer's checks, kept a PDU that was published before the chain
       out of the armed sets, and the grant after the chain, sampled more
       than 100 cycles after the PDU was stored, left it out, served a
       channel of lower priority first and flagged an underrun. Every
       settings packet restarted the settle count of 5 that merges wait
       for, while a grant may start a cycle or two after a passing
       packet.
     - minor
     - Fixed in revision 2.1. Since revision 2.2 only a packet that
       fails the trimmer's checks sets the count (R33).
     - ``settings_chain_publish`` and ``settings_chain_publish_behind``
       fail on the first build of revision 2.1 (cc98b6b) and pass now;
       ``settings_pair_loaded``, ``settings_after_grant_end``,
       ``settings_publish_race`` and ``settings_random_mix`` pass on both

That review left two questions. The first, whether a grant may pass
over a PDU that it is certain to see right after a passing packet, is
R33 below. The second stays open: a settings packet that
changes a channel's LCG while the status packet of the grant before is
going out fails the status check on revision 2.0 too: the model moves
the channel's buffered bytes to the new LCG at the packet's transfer,
while the block applies the packet some cycles later. The interface
specification does not say which is meant, and the runs keep the LCG
unchanged there.

Faults found in revision 2.1
----------------------------

Three faults of revision 2.1's RTL, each with a directed run that fails on
revision 2.1 and passes on revision 2.2. The model of the testbench now
holds the 9-cycle rule of the interface specification (Admission and
drops): a grant sampled 9 or more cycles after an SDU's last beat (10
with the extra line) must take the PDU, unless a grant was in flight
within 8 cycles after that beat, when a read may have held the PDU's
writes and the model keeps its wide margin of 100 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - A grant sampled 9 to 11 cycles after the one-beat SDU of the first
       channel in LCP order, just after a settings packet that passed the
       trimmer's checks, left that channel's new PDU out. The packet
       dropped a reload or merge that was due in its cycle, and its
       settle count of 5 held the next one for two more cycles, while
       the armed choice stayed valid and the grant started from it.
     - minor
     - Fixed in revision 2.2. Only a packet that fails the checks sets
       the settle count, of 4 from the cycle of the check. A reload or
       merge that is due in a packet's cycle is made in the next, and
       ``snap_owed`` keeps a grant from starting while a packet or a
       priority move holds back a reload or merge that a change of the
       first-choice snapshot needs.
     - ``settings_publish_margin`` (57 of 180 grants on revision 2.1) and
       ``settings_random_mix`` with the model's 9-cycle rule
   * - R34
     - A grant sampled in the core cycle after the one-beat MAC PDU of the
       grant before got its first beat on the 13th edge when that beat
       held two or three short subPDUs. After a grant's end the trimmer
       waited for its first-choice snapshot to be exact, 5 edges after
       the end, and the first channel was read again 9 edges after it.
     - minor
     - Fixed in revision 2.2. The context registers the credit bit of
       the committed channel from the committed Bj at the commit's own
       edge, so the snapshot is exact 4 edges after the end, and the
       trimmer waits 3.
     - ``grant_end_short_latency`` (31 of 500 grants late at 24
       channels, 29 at 28 and 27 at 32 on revision 2.1)
   * - R35
     - A grant that found the block idle got its first beat on the 13th
       or 14th edge when it took a short PDU of the first channel whole
       and the next channel was served in round two only. While the
       trimmer visited the first channel, its own round-two entry headed
       the queue of channels to read, so the next channel was read only
       after the grant had left the first one.
     - minor
     - Fixed in revision 2.2. While a visit in round one has its own
       round-two entry at the head of the queue, the entry behind it is
       read ahead. Such reads are marked, and a visit that goes on into
       round two still comes before them.
     - ``round_two_next_latency`` (138 of 144 grants late on revision
       2.1); ``switch_cut_rest_round_two`` (R20)
