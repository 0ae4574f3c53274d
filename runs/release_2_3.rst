Release run R2.3
================

R2.3 is the release run of revision 2.3, the all-layer revision in rtl/.
It is one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars, and it signs revision 2.3 off.

How it ran
----------

* Commit 40a2c17, cloned afresh into an empty folder beside the project's
  checkout, with ``build`` a link to an empty folder; no file of an earlier
  build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12``
  (8 threads for synthesis and the layout stages, 12 for the sign-off
  run), on the 15 cores and 47 GB of the machine, beside documentation
  work, a single-threaded proof and two sweeps of directed runs at low
  priority. ``SIGNOFF_PADDING`` was 0, its default since 8fc0815, so the
  padding rule's stepping was not part of the run. It ran ``signoff run
  signoff/ulpa.toml -j 12 --release`` (signoff 1.6d).
* Started 2026-12-25 06:51:16 UTC, ended 08:29:00 UTC (1 h 37 min 44 s),
  exit status 0.

=================================  ==========  =============
Step                               Ended       Time
=================================  ==========  =============
Synthesis and layout to GDS        06:59:00    7 min 44 s
Own checks                         07:06:21    7 min 21 s
Sign-off run                       08:29:00    1 h 22 min 39 s
=================================  ==========  =============

Own checks
----------

Every own script passed, and each one's fault twin failed its bad input.
Some lines::

    PASS utilization: 54.8% of the core (cells, taps and macros), target 52 +- 3; 182522 fill and decap cells left out
    PASS SLVT share: 14115 of 142912 standard cells are SLVT (9.9%, 7.7% of their area), limit 35%; LVT 6.9%, RVT 83.2%; taps, fill, decap and macros not counted
    PASS spares: 245 groups, 2.04% of the cell area, every cell within 22.4 um, trimmer loop 2.1 and 2.5 um away
    PASS clk_core skew at SS: 70.0 ps between u_context.g_channel\[15\].pbr_step_q\[4\]$_DFFE_PP_ (286.3) and u_grant_cdc.u_write_sync.stage1\[0\]$_DFF_P_ (356.4), limit 100 ps
    PASS scan chains: 16 chains: 1551 to 1552 flops on clk_core, 111 on clk_grant, traced in the netlist
    PASS fanout: the widest signal net _077963_ has 48 sinks, limit 48
    PASS grant latency SS: worst slack 61.0 ps on the write pointer into stage 1
    PASS grant latency FF: worst slack 42.3 ps on the write pointer into stage 1

The final DEF and netlist of this build (sha256 5c2843dc... and
a1018dd0...) are those of R23 and of the second clone on which the views,
the spare maps and the pictures were drawn.

Sign-off verdict
----------------

Every group printed PASS or N/A. The last lines::

    PASS  clocks       16 of 16 items passed, 4928 s
    PASS  constrained  19 of 19 items passed, 4928 s
    PASS  sdc          23 of 23 items passed, 4929 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup                       +2.1 ps (func, SS); +51.4 ps at TT, +45.5 ps
                            at FF
Hold                        +0.5 ps (shift, FF); func +7.6 ps at FF
Power, workload at SS       87.58 mW (macros an estimate)
IR drop                     0.306% on VDD, 0.322% on VSS
Clock slew; port skew       29.3 ps; 6.9 ps (func, SS, clk_core), 10.2 ps
                            worst over modes
Mutants                     26 of 30 (86.7%), 19 of 20 in control (95%)
Coverage                    2,526 of 2,530 lines, 972 of 977 branches
Equivalence                 138 outputs, 23,250 registers and 1,500 macro
                            inputs equal to the synthesized netlist
DRC, LVS                    258 rules clean; 0 shorts, 0 opens
Cells                       120,986 synthesized, 142,912 placed
==========================  ==============================================

Survivors of the mutant check, by the design's own bench of 40a2c17:

* 0, the assembler's ``~head_pad`` stuck at 0, undecided as before
  (doc/status.rst, Mutants).
* 17, the trimmer's reset value of ``visit``; ``make prove-mutant-16``
  proved it equal at the trimmer's ports on this RTL.
* 18, bit 0 of the trimmer's ``cfg_between`` stuck at 1: a false crossing
  whenever rank 1 holds an armed channel, which only costs latency.
* 22, the staged-channel condition of ``cfg_quiet_now`` stuck at 1: a
  disable or a crossing move of a staged channel would pass without a
  reload.
* In the control draw 90, the grant FIFO's flush request, whose file is
  unchanged since revision 2.2, where ``make prove-mutant-90`` proved it;
  one more control mutant was proved equivalent.

The design's runs sent no settings packet for a channel with staged data,
so 18 and 22 survived them; the extra bench catches 22
(``enable_flip_staged``, ``settings_random_mix``,
``settings_beside_grants``) and no run caught 18. After this run 4fc0a4c
adds ``settings_staged_kept_latency`` to the design's latency run and
``enable_flip_staged`` to its config run, and makes the former put its two
channels at ranks 0 and 1. On scratch copies the latency run then fails
with 18 and the config run with 22, and both pass on the RTL. CI on a
clean clone of 4fc0a4c (``bash .ci/run`` with an empty HOME, 08:38 to
09:18 UTC, 11 passed, 0 failed) ran the sign-off's mutant check with that
bench: 28 of 30 caught, 0 and 17 left, and 90 in control. No release run
has judged that bench.

Coverage leaves four lines and five branches: the hold of the merge masks
while a packet or a move applies with a merge due (trimmer lines 1138 to
1141 and the branch at line 1133), two branches of the rank move that
cannot occur (the pull at the top rank and the push at rank 0, lines 333
and 335), and two branches of the context's channel registers (lines 1169
and 1208).

Not judged by this run: the directed runs that still fail (``make
directed-misses``, signoff/pending), the bench at 28 and 32 channels,
which passed on c5a623e and again on 4fc0a4c with the new scenarios
(``make bench-channels``), and the padding rule's
stepping, which has a configuration of its own (runs/revision_2_3.rst).
