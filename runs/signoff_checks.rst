Sign-off checks run so far
==========================

These are the runs of the sign-off command that decided something, with
their verdict lines. The first whole run, W1, is on the routed run R9.
A whole run on R7 was started earlier and was cut off when its machine
stopped, and its reports were lost.

B1: design and bench
--------------------

``signoff run signoff/ulpa.toml --only design,bench`` on a clean checkout
of a3054e6 (RTL of 845cffa)::

    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        16 of 16 items passed, 72 s
    figures: bench_pdu_bytes_per_cycle=15.992 bench_grant_latency_cycles=12

The throughput goal of 16.0 is missed by about one beat in 2,000 and stands
in signoff/pending. The latency run's largest figure equals the bound of 12.

M1: mutants
-----------

``signoff run signoff/ulpa.toml --only lock,design,bench,mutants`` on the
RTL of 0d7d374 with the ingress and assembler edits that 8087072 committed
under way; 16 minutes with six cores::

    FAIL  mutants      1 of 2 items passed, 933 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The control draw passed with 16 of 20. The nine survivors of the main draw
sit in the context's per-channel selects (poll counters of channels 6 and
22, bucket size of channel 14, the geometry select, the head SN above
2047), the grant-reset path (the reset that never asserts, the FIFO flush),
the trimmer's reset values and the assembler's padding flag. Each needs a
directed test. They stand in signoff/pending.

M2: mutants with the directed tests
-----------------------------------

The same check on 02c05b0, after the config, reset and padding tests were
added, 12 minutes with eight cores::

    OPEN  mutants      1 of 2 items passed, 705 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw passed with 19 of 20. Survivors: the assembler's padding
flag, the trimmer's ``cfg_applied`` (set by a settings packet), the trimmer's ``slot_full`` and visit reset values and ``choice_valid``
on restart, and the grant FIFO's core-side flush (control).

E1: early checks on the placed design
-------------------------------------

``signoff run signoff/ulpa.toml --early build/ulpa/layout/2_place.def`` on
run P4's placement (845cffa), about 15 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 42 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  constrained  19 of 19 items passed, 891 s
    PASS  sdc          23 of 23 items passed, 892 s
    figures: timed_endpoints=93235 exceptions=16 excepted_endpoints=222 max_delays_ns=1

The early run times with ideal clocks and no parasitics, so slack, clock
latencies and the reference pins of the port budgets are judged only by a
whole run.

CI1: the CI checks on the RTL of c0c6964
----------------------------------------

``bash .ci/run`` in a fresh clone of 0617539, with an empty HOME, 17
minutes. The sign-off command's checks passed::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     9 of 9 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 429 s
            note: survivor 0 (all): rtl/ulpa_assembler.sv:556: '~head_pad' stuck at 0
            note: survivor 16 (all): rtl/ulpa_trimmer.sv:1309: bit 0 of a constant
              inverted in 'if (rst) begin', in the logic of u_trimmer.visit
            note: survivor 90 (control): rtl/ulpa_grant_cdc.sv:114:
              u_grant_cdc.flush_request stuck at 0
    figures: bench_pdu_bytes_per_cycle=15.998 bench_grant_latency_cycles=12

The coverage check passed with two lines and two branches uncovered: the
``first_pending`` set in ``ulpa_trimmer`` on a grant whose first decision
waits (two lines and a branch), and the hold arm of the geometry register
in ``ulpa_context`` (a branch). The
floorplan check failed, because it did not allow the 1.08 um gap between
the two macros of a column that R3 had introduced::

    FAIL macros: column 0 is not stacked from the south edge; ...
    9 passed, 1 failed

90c2e52 mended the check and added its fault target to CI. The lock check
was not applicable in the clone, which stands outside the project tree.

Both uncovered branches have a reason. The trimmer's arm is dead, which
``make prove-first-pending`` proves, and the context's arm belongs to
registers whose clock gate opens only on a geometry change or a reset. A
trial in a clone excluded them by text and failed the coverage check::

    FAIL  coverage     10 of 11 items passed, 37 s
            fail exclude/ulpa_trimmer/first_pending_<=_1'b1;: this exclusion matches 0 points
            note: 8 of 1069 points left out, in ulpa_context: the channel's geometry flops ...

An exclusion matches the text of a branch's own line, and both lines recur
on covered branches (``end else if (start) begin`` three times in the
trimmer, ``end else if (geo_apply[c]) begin`` seven times in the context,
only once behind the gate). Excluding by that text would drop covered
points under a reason that is false for them, so the two branches stay
uncovered and are listed in the README. File and line numbers do not
match.

The three survivors were then studied on scratch copies of the RTL and
the bench: a probe on each mutated condition through the twelve runs and a
stress run of about 300,000 cycles (short SDUs on 10 to 16 channels, many
cut remainders, ``pdu_ready`` high 15 to 100% of the time), six core
resets with configuration, SDUs, status and grants in the first cycles,
and twelve grant resets with grants in the FIFO. No scenario showed a
difference at the ports, and the reasons are these:

=================  ==========================================================
Survivor           Why the ports cannot show it
=================  ==========================================================
0, assembler       The planner's wait on the head command's newest line
                   never binds: a command reaches the planner two or three
                   cycles after it is read, which is the read-to-buffer delay
                   exactly, and reads run two lines a cycle against one line a
                   beat. A padding head has the flag low in the design too.
16, trimmer        ``visit`` reset high acts only until the first restart,
                   which clears it before any grant can start (``rearm``
                   resets high), and what it does until then (a descriptor
                   fetch, a count of publishes) is cleared or reloaded.
90, grant FIFO     The flush request shrinks to one grant cycle, which is
                   longer than a core cycle, so the flush synchronizer still
                   sees it, and any grant written in the gap is erased by the
                   clear that follows.
=================  ==========================================================

These are arguments, not proofs: the command's own equivalence proofs of
these mutants stopped at their 20 s limit with no verdict, and no test was
added.

Later miter proofs (``make prove-mutant-N``, tests/formal/mutants.rst), on
the RTL of 4581a83, decided two of them at their units' ports: 90 is
proved equal in 12 s and 16 in 13 minutes, each under assumptions on the
neighbouring units and the clocks that the proofs list and do not prove.
They also corrected the argument for 16: the mutant never fetches a
descriptor, because the limit of 16 lengths ahead blocks it. Survivor 0
stays undecided: the induction fails from an unreachable state, and the
invariants that would close it were not found.

CI2: CI at 90867a5
------------------

``bash .ci/run`` in a fresh clone of 90867a5 with an empty HOME passed
every step in 16 minutes, with the same figures and survivors as CI1::

    PASS  coverage     9 of 9 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 418 s
    ...
    0 listed misses (signoff/pending)
    11 passed, 0 failed

SE1 and SE2: slack and electrical on R8 and R9
-----------------------------------------------

``signoff run signoff/ulpa.toml --only slack,electrical -j 4``, about 19
minutes each. On R8 (3a1ec48)::

    FAIL  electrical   12 of 13 items passed, 1123 s
            fail port_buffers: 214 ports meet logic with no buffer or pad between:
              grant_bytes[0], grant_bytes[10], grant_bytes[11], grant_bytes[12], ...
    FAIL  slack        33 of 36 items passed, 1127 s
            fail hold/shift/SS: -0.054351 ns (at least 0), scan_in[12] to spare_5_flop_0/SI;
              16 of 46934 endpoints miss, by 0.5324 ns in all
            fail hold/shift/TT: -0.045825 ns (at least 0), scan_in[12] to spare_5_flop_0/SI
            fail hold/shift/FF: -0.042258 ns (at least 0), scan_in[12] to spare_5_flop_0/SI
    figures: period_ns=1 setup_slack_ns=0.020882 hold_slack_ns=-0.054351

On R9 (1d27237), with port buffers and hold repair from the scan inputs::

    PASS  electrical   13 of 13 items passed, 1203 s
    PASS  slack        36 of 36 items passed, 1206 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    figures: period_ns=1 setup_slack_ns=0.027287 hold_slack_ns=0.005127

In both, the functional hold checks met at every corner, the two ready
feedthroughs included (R8: +11.1 ps at FF for ``ks_valid`` to
``sdu_ready``). Figures that touch the macros rest on their typical-only
views and are estimates.

W1: the first whole run, on R9
------------------------------

``signoff run signoff/ulpa.toml -j 4`` on run R9 (1d27237, RTL of c0c6964),
the routed DEF and the merged GDS, in both modes at SS, TT and FF, 89
minutes. Every check passed but two::

    PASS  lvs          7 of 7 items passed, 635 s
    PASS  equiv        6 of 6 items passed, 1131 s
    PASS  electrical   13 of 13 items passed, 1832 s
    PASS  slack        36 of 36 items passed, 1845 s
    PASS  power        4 of 4 items passed, 1974 s
    PASS  ir           2 of 2 items passed, 2637 s
    PASS  clocks       16 of 16 items passed, 3580 s
    PASS  routing      6 of 6 items passed, 3756 s
    PASS  gatesim      24 of 24 items passed, 4194 s
    PASS  drc          3 of 3 items passed, 5085 s
    PASS  mutants      2 of 2 items passed, 5307 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_pdu_bytes_per_cycle: 15.998 (at least 16)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ulpa: run once with --record, and commit it
    figures: bench_pdu_bytes_per_cycle=15.998 bench_grant_latency_cycles=12 synth_cells=1.0774e+05
      die_area_um2=64440 core_area_um2=63212 cell_area_um2=19117 wire_length_um=1.0448e+06
      power_mw=86.246 period_ns=1 setup_slack_ns=0.027287 hold_slack_ns=0.005127
    SIGNOFF FAIL ulpa (not signed off): 27 passed; failed: record; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (lock, design, size, structure, placement, grid,
crossings, coverage, macros, parasitics, corners, bench, rtl, exceptions,
constrained, sdc) passed as well. Some item lines:

==========================  ==================================================
Item                        Reading
==========================  ==================================================
ir drop/VDD, drop/VSS       0.29% and 0.28% of the supply (limit 3%)
drc                         0 violations, 258 rules
lvs opens, shorts           0 of 128,997 nets open, 0 shorts
clocks port_skew, SS        4.6 ps on clk_core (limit 50 ps), 355 registers
clocks slew, TT             28.8 ps (limit 60 ps)
power, workload at SS       86.2 mW, of which the macros 49.6 mW
size cells                  107,054 cells (at most 156,000), 104,000 planned
crossings                   none unlisted
==========================  ==================================================

Figures that touch the macros rest on their typical-only views and are
estimates. The record check needs a run with ``--record``, which W2
makes.

W2: the whole run again, with ``--record``
------------------------------------------

``signoff run signoff/ulpa.toml -j 4 --record`` on the same layout at
cbd8cfb, 77 minutes. Every figure equalled W1's, and the command wrote its
15 main figures to ``runs/signoff.csv``, which is committed as the command
wrote it, for the record check of later runs::

    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_pdu_bytes_per_cycle: 15.998 (at least 16) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ulpa (not signed off): 27 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is OPEN: all that failed is on the pending list.

W3: the whole run on R13, SIGNOFF PASS
--------------------------------------

``signoff run signoff/ulpa.toml --record -j 6`` at 23e60c4, on the layout
of R13 (RTL of 4581a83, layout SDC of 0e35756 and its reserve for the
padding rule), in both modes at SS, TT and FF. It took 48 minutes and
wrote runs/signoff.csv::

    PASS  coverage     8 of 8 items passed, 230 s
    PASS  bench        16 of 16 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  equiv        6 of 6 items passed, 638 s
    PASS  rtl          7 of 7 items passed, 1132 s
            note: not a full proof: 135 of 70382 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1570 s
    PASS  routing      6 of 6 items passed, 2048 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  gatesim      24 of 24 items passed, 2102 s
    PASS  clocks       16 of 16 items passed, 2211 s
    PASS  drc          3 of 3 items passed, 2702 s
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2873 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ulpa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ======================================
Figure                                      W3
==========================================  ======================================
Setup, worst of both modes                  +9.7 ps at SS, ``pbr_step_q[0]`` of
                                            channel 15 to ``u_context.credit[15]``
Hold, worst of both modes                   +9.4 ps at FF, trimmer slot queue
                                            (scan path)
Ready feedthroughs, setup / hold            +32.5 ps (SS) / +22.2 ps (FF)
Throughput, latency                         16.0 bytes a cycle, 12 cycles
Die, core utilization                       360.4 x 181.2 um, 53.9%
Cells                                       116,395 synthesized, 137,608 placed
Power, workload at SS                       87.0 mW, 49.5 mW in the macros
Static IR drop                              0.46% VDD, 0.45% VSS
Clock skew, port skew, clock slew           22.5 ps, 11.7 ps, 28.5 ps
DRC, LVS                                    0 violations, no open or short
Coverage                                    100% of 2,337 lines, 878 branches
Mutants                                     28 of 30, control 19 of 20
==========================================  ======================================

The three surviving mutants are the same three as in CI1. In the control
draw one mutant was proved equivalent and one set aside by the command's
rules, and both were drawn again. The RTL proof rests on random
simulation for 135 of its 70,382 compare points (the context's LCG
totals), as the note says.

W4: the release run on R13
--------------------------

``signoff run signoff/ulpa.toml --release -j 6 --out build/signoff/release``
at 122cd67, on the same layout as W3. It took 51 minutes::

    PASS  coverage     8 of 8 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 3070 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge coverage and mutants by the design's own twelve
runs alone, without the extra bench, and compare the figures with
runs/signoff.csv. What they add:

=========================  ===================================  ===================================
Item                       W3 (with the extra bench)            W4 (release)
=========================  ===================================  ===================================
Branches                   878 of 878                           876 of 878: the hold arms of the
                                                                settings and geometry flops
                                                                (context lines 1042 and 1081),
                                                                which only ``gate_hold`` reaches
Control mutants            19 of 20                             18 of 20: the planner's
                                                                three-subPDU beat turned off,
                                                                which only ``short_between``
                                                                catches
Record                     written                              17 figures within their bands
=========================  ===================================  ===================================

Every other check gave the same items and figures as W3.

Own checks on R13
-----------------

The project's own scripts of ``make signoff`` ran on the database of W3,
each with its fault target (log of the loop over ``SIGNOFF_SCRIPTS``)::

    PASS utilization: 53.9% of the core (cells, taps and macros), target 52 +- 3
    PASS SLVT share: 11368 of 137608 standard cells are SLVT (8.3%, 6.5% of their area), limit 35%
    PASS spares: 245 groups, 2.10% of the cell area, every cell within 22.4 um, trimmer loop 1.8 and 2.2 um away
    PASS spare flops: 490 on ungated clk_core leaves, 490 on scan chains, of 490 in 245 groups
    PASS pins: 442 north and 57 west pins in order, on M4 M5
    PASS clk_core skew at SS: 34.6 ps between u_context.free_lines[176] (272.3) and u_staging.g_bank[7].u_low.rdata[9] (306.9), limit 100 ps
    PASS clk_core macro clocks at SS: 20 macros lead the register mean 284.5 ps by -19.9 to 4.3 ps, limits -60 to 60 ps
    XCHECK PASS
    SCAN PASS
    SBY [first_pending] DONE (PASS, rc=0)

Every fault target failed its bad input as it must: swapped pins, half
the cells made SLVT, a spare flop behind a clock gate and one off its
chain (layout), a far flop and an unbuilt tree (clock), a broken reset
(four-state), a wrong chain length (scan shift, 21 mismatches), and the
proof without its guard (counterexample at step 8).

CI3: CI at 49eff7a
------------------

``bash .ci/run`` in a fresh clone with an empty environment and no home
folder: 11 of 11 steps passed in 13 minutes, no listed miss. The lock
step reads N/A there, since the clone has no locked folder beside it.

CI4: CI at b58c9ea
------------------

The same test command at b58c9ea, after the respin patches, the ECO
flow, the views and the mutant proofs landed: 11 of 11 steps passed in
13 minutes.

CI5: CI at 21f6dde
------------------

The test command at 21f6dde, with both ECO trials and the spare map in:
11 of 11 steps passed in 12.5 minutes. Only records follow this commit.

W5: the first whole run of the respin, stopped
----------------------------------------------

``signoff run signoff/ulpa_respin.toml --record -j 6`` at 164d4a1, on the
respin stacked on R13. It was stopped after 13 minutes, once two findings
had shown, and was never completed::

    ERROR coverage     1 of 2 items passed, 143 s
            error run: run test=half_ready of ulpa_tb does not pass: BENCH FAIL at cycle 52003: MAC PDU of 50 bytes with 3 subPDUs of 16 bytes or more and 0 bytes of padding took 5 ready cycles for 4 beats (ready without a beat after beat 1) ...
    ERROR mutants      0 of 1 items passed, 221 s
            error run: with no mutant on, run test=half_ready of ulpa_tb does not pass on the RTL as Yosys reads it: ...
    ERROR frozen       0 of 1 items passed, 281 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 596 s

The ``half_ready`` run passed in the project's simulator (``make
directed`` in the patched tree) but not in the sign-off's, whose random
draws differ. A trace of that run in the sign-off's simulator showed the
cause in the base RTL: a grant that ended in the cycle in which a
descriptor fetch returned handed the run-ahead table two lengths instead
of four, and the next grant on the same channel waited two cycles for a
fetch after its second take. The padding rule makes such ends common,
since it stops where the base cut. a6a160a mends the hand-off; with it the
run passes in both simulators, on the base and on the respin RTL. The
frozen table's start is now the base's final DEF, since the sign-off's
reader does not take the router's database.

W6: the whole runs of both revisions on R15
-------------------------------------------

``signoff run signoff/ulpa.toml --record -j 6`` at 4a960dd, on the layout
R15 (RTL of 22e4fb6, flow of f68797b), 47 minutes::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  coverage     8 of 8 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  slack        36 of 36 items passed, 1150 s
    PASS  rtl          7 of 7 items passed, 1340 s
            note: not a full proof: 140 of 70388 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 1501 s
    PASS  gatesim      24 of 24 items passed, 1657 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  routing      6 of 6 items passed, 2031 s
    PASS  clocks       16 of 16 items passed, 2350 s
    PASS  drc          3 of 3 items passed, 2614 s
    PASS  mutants      2 of 2 items passed, 2805 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ulpa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/ulpa_respin.toml --record -j 5`` at 0555a09, on the
respin of 00e7927 stacked on R15, 56 minutes, the first respin run to
complete (an earlier start beside the base run was killed for memory)::

    PASS  frozen       7 of 7 items passed, 388 s
    FAIL  electrical   11 of 13 items passed, 1018 s
            fail slew/func/SS: 1 pins over; worst spare_130_nand/A 0.4293 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst spare_130_nand/A 0.4293 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1025 s
    PASS  equiv        6 of 6 items passed, 1136 s
    PASS  coverage     8 of 8 items passed, 1269 s
    PASS  rtl          7 of 7 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 3119 s
    PASS  mutants      2 of 2 items passed, 3317 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL ulpa_respin (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check of the respin passed, the frozen table against R15 and
the goals cells_added, cells_moved and cells_resized at 0 among them. The
slew miss is the flag's NAND2x1 beside the trimmer driving a gate 100 um
away; 7ea2483 refines the placement of the flag's gates (runs/respin_eco.rst),
and the release run R1.0 judges the respin built with it.

==========================================  ======================  ======================
Figure                                      Base, W6                Respin, W6 (00e7927)
==========================================  ======================  ======================
Setup, worst of both modes                  +27.0 ps                +27.0 ps
Hold, worst of both modes                   +8.4 ps                 +8.4 ps
Throughput, latency                         16.0 bytes a cycle, 12  16.0 bytes a cycle, 12
Power, workload at SS                       87.2 mW                 87.0 mW
Synthesized cells                           116,400                 115,636
Coverage by the design's own bench          100% lines, 99.8%       100% lines, 99.8%
                                            branches                branches
Mutants, own bench alone                    93.3%, control 85.0%    93.3%, control 85.0%
Survivors                                   0, 16; control 90, 94   0, 16; control 90, 94
==========================================  ======================  ======================

The control draw of W6 differs from W3's, since the RTL changed; its new
survivor 94 (the clear of ``u_context.table_req`` inverted, after a fresh
table that is not wanted) has no test or proof that kills it. Its
analysis, by reasoning only, is in the README's weaknesses; it stands as a
listed weakness. The release run R1.0 (release.rst) gave both revisions
SIGNOFF PASS at the release bars, with the electrical check passing on
the respin of 7ea2483.

M3: control survivor 94 and the run table_refill
------------------------------------------------

``signoff run signoff/ulpa.toml -j 4 --only mutants`` at 412f850 drew the
mutants of W6 again, and described survivor 94 as::

    note: survivor 94 (control): rtl/ulpa_context.sv:824: the value after 'table_req <= 1'b0;' inverted in 'end else if (table_req & table_fresh & ~table_wanted_q) begin', in the logic of u_context.table_req

The mutated netlist of that run shows what the words mean. The inversion
sits on the other input of the clear's multiplexer, the value that
``table_req`` takes when the unwanted clear does not act, so the clear
itself is untouched. With the mutant on, ``table_req`` flips in every
cycle in which no go, clear or issue acts, and an issue sets it. After the
block's first go, ``table_calm`` never sees two requests in a row, so
``table_fresh`` never rises, the fetch never issues and ``table_busy``
stays set. Publishes to that channel then no longer go straight into its
table, and the trimmer reads the channel's lengths itself, which changes
only when beats leave: the config run ends at 34,831 core cycles against
34,590. A copy of the RTL with this change gave the same verdict and cycle
count as the sign-off's mutant 94 in all 18 runs of both benches.

The race in the README's weaknesses, where an extra fetch's row lands on
another channel, belongs to a different change (``table_req`` kept set by
the clear), which the draw does not hold. The race can be reached: in a
scratch run with a copy holding ``table_req`` at the clear, a publish that
landed two or one cycles before the clear (offsets 14 and 15 of a sweep
from 8 to 22) made the extra fetch's row land on a third channel, and the
next grant's MAC PDU differed from the model at byte 17. The other offsets
made no extra fetch. The sign-off's mutant 94 passes that run, so it was
not kept.

``table_refill`` (764a3d7) aims at the stalled table instead. A grant takes
one PDU of each of two channels in round one, which leaves the second
channel's table short and starts the block's first table fetch. After a
drain, eight grants move from the first channel to the second behind a
head subPDU of 46 to 60 bytes, with the bubble check on. Behind a head
subPDU of 86 bytes the wait for the second channel's lengths did not show.
The same check on a working copy that ran it as an extra bench of its own,
with the test code of 764a3d7::

    PASS  mutants      2 of 2 items passed, 566 s
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/ulpa_grant_cdc.sv:114: u_grant_cdc.flush_request stuck at 0 in 'flush_request & ~write_clear', in the logic of u_grant_cdc.flush_request

mutants.csv gives ``94,control,caught,ulpa_tb.test=table_refill``, and the
run of mutant 94 fails in every round, for example::

    BENCH FAIL at cycle 1726: MAC PDU of 155 bytes with 4 subPDUs of 16 bytes or more and 0 bytes of padding took 12 ready cycles for 10 beats (ready without a beat after beat 2, 2) in round 0

=====================================  ==================  ==================
Item                                   412f850             working copy
=====================================  ==================  ==================
Main draw, both benches                28 of 30            28 of 30
Control draw, both benches             18 of 20            19 of 20
Control survivors                      90, 94              90
table_refill on the RTL, sign-off      no such run         pass, 3,106 cycles
table_refill on mutant 94, sign-off    no such run         8 of 8 MAC PDUs
                                                           with a bubble
=====================================  ==================  ==================

The run passes on the RTL in the project's simulator too (``make directed
DIRECTED_TESTS=table_refill``), and on the respin tree of both patches in
both simulators. In the sign-off's build it simulates 3.1 us in 0.13 s of
wall time. Its bench of its own adds one build to each check that runs
the extra benches, 28 s alone (9.4 s in Verilator, the rest in the C++
compile with four jobs). To count at the release bars, the run now follows
the design's config run (``+test=config +then=table_refill``) instead of
standing in a bench of its own, so every configuration runs it.

While the run was aimed, a sweep of the first channel's head found a
bubble in the RTL itself: with a first subPDU of 46 bytes and two of 20 to
28 bytes on the second channel, a grant that comes back to the second
channel in round two leaves one ready cycle without a beat, in the base
and in the respin tree and in both simulators. In a trace the second
channel's round-two decision came four cycles after its round-one
decision, one cycle after its commit. ``round_two_return`` (764a3d7) shows
it in five grants and fails on the RTL. It is one of the listed misses of
``make directed-misses`` (signoff/pending), outside the directed runs and
the sign-off bench.

M4: the followers start after a core reset
------------------------------------------

The release run R1.1 (6e7365f) judged mutants by the design's twelve runs,
in which ``short_between`` and ``table_refill`` now follow ``short`` and
``config``. Survivor 95 was caught there, but 94 survived::

    note: survivor 94 (control): rtl/ulpa_context.sv:824: the value after 'table_req <= 1'b0;' inverted in 'end else if (table_req & table_fresh & ~table_wanted_q) begin', in the logic of u_context.table_req

The mutant stalls the table engine on the channel of the block's first go.
In the chained run that go came from the config scenario, on another
channel, so ``table_refill`` ran on channels that the mutant spared: on the
mutated RTL the chained run passed, while ``table_refill`` alone failed in
all 8 rounds. Since 4682370 a follower starts after the block is drained
and the core is reset, as a fresh run does. The chained run then fails on
the mutant (9 errors) and passes on the RTL, in both simulators.
``signoff run signoff/ulpa.toml -j 4 --only mutants`` at 4682370::

    PASS  mutants      2 of 2 items passed, 674 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/ulpa_grant_cdc.sv:114: u_grant_cdc.flush_request stuck at 0 in 'flush_request & ~write_clear', in the logic of u_grant_cdc.flush_request

==========================  ==============  ==============  ==============
Design's own bench          R1.0 (fef39d7)  R1.1 (6e7365f)  M4 (4682370)
==========================  ==============  ==============  ==============
Main draw                   28 of 30        28 of 30        28 of 30
Control draw                17 of 20        18 of 20        19 of 20
Survivors                   0, 16; 90, 94,  0, 16; 90, 94   0, 16; 90
                            95
==========================  ==============  ==============  ==============

The release bars of R1.1 are those of 6e7365f; the later commit was not
run through a whole sign-off.
