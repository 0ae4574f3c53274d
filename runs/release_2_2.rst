Release run R2.2
================

R2.2 is the release run of revision 2.2, the all-layer revision in rtl/.
It is one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars, and it signs revision 2.2 off.

How it ran
----------

* Commit 9a720c5, cloned afresh into an empty folder beside the project's
  checkout, with ``build`` a link to an empty folder; no file of an earlier
  build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12``
  (8 threads for synthesis and the layout stages, 4 for the own checks, 12
  for the sign-off run), on the 15 cores and 47 GB of the machine, beside
  the layout and own checks of the padding rule's stepping and a
  single-threaded proof. It ran ``signoff run signoff/ulpa.toml -j 12
  --release`` (signoff 1.6d).
* Started 2026-12-25 00:13:32 UTC, ended 02:05:12 UTC (1 h 51 min 40 s),
  exit status 0.

=================================  ==========  =============
Step                               Ended       Time
=================================  ==========  =============
Synthesis and layout to GDS        00:22:18    8 min 46 s
Own checks                         00:31:17    8 min 59 s
Sign-off run                       02:05:12    1 h 33 min 55 s
=================================  ==========  =============

Own checks
----------

Every own script passed, and each one's fault twin failed its bad input.
Some lines::

    PASS utilization: 54.8% of the core (cells, taps and macros), target 52 +- 3; 190240 fill and decap cells left out
    PASS SLVT share: 16327 of 143488 standard cells are SLVT (11.4%, 8.4% of their area), limit 35%; LVT 7.1%, RVT 81.6%
    PASS spares: 245 groups, 2.04% of the cell area, every cell within 22.4 um, trimmer loop 2.2 and 2.2 um away
    PASS clk_core skew at SS: 69.2 ps between u_context.g_channel\[6\].enable_q$_DFFE_PP_ (275.6) and u_grant_cdc.u_write_sync.stage1\[0\]$_DFF_P_ (344.8), limit 100 ps
    PASS scan chains: 16 chains: 1553 to 1554 flops on clk_core, 111 on clk_grant, traced in the netlist
    PASS fanout: the widest signal net _027550_ has 48 sinks, limit 48
    PASS grant latency SS: worst slack 36.7 ps on the write pointer into stage 1
    PASS grant latency FF: worst slack 19.4 ps on the write pointer into stage 1

The final DEF and netlist of this build (sha256 d4d9d878... and
a5f39b31...) are those of R22, on which the views, the spare map and the
pictures were drawn.

Sign-off verdict
----------------

Every group printed PASS or N/A. The last lines::

    PASS  exceptions   3 of 3 items passed, 5594 s
    PASS  clocks       16 of 16 items passed, 5596 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup                       +15.6 ps (func, SS); +27.2 ps at TT, +22.2 ps
                            at FF
Hold                        +7.8 ps (shift, FF); func +8.1 ps at FF
Power, workload at SS       87.65 mW (macros an estimate)
IR drop                     0.390% on VDD, 0.363% on VSS
Clock slew; port skew       30.0 ps; 4.5 ps (func, SS, clk_core), 12.7 ps
                            worst over modes
Mutants                     28 of 30 (93.3%), 18 of 20 in control (90%)
Coverage                    2,501 of 2,501 lines, 961 of 964 branches
Equivalence                 138 outputs, 23,266 registers and 1,500 macro
                            inputs equal to the synthesized netlist
DRC, LVS                    258 rules clean; 0 shorts, 0 opens
Cells                       119,678 synthesized, 143,488 placed
==========================  ==============================================

Survivors of the mutant check: 0 (the assembler's ``~head_pad`` stuck at
0), 17 (the trimmer's reset value of ``visit``, the mutant that earlier
draws numbered 16), and in the control draw 90 (the grant FIFO's flush
request) and 98 (the quick start after a settings packet for a channel
with nothing staged turned off, which only costs latency); one more
control mutant was proved equivalent. ``make prove-mutant-90`` proved 90
equal again on this RTL. ``make prove-mutant-16`` passed its base case on
this RTL and timed out in its induction after 7,000 s, run at low priority
beside the layouts, so 17 is undecided on revision 2.2. 98 is caught by
``settings_packet_latency`` and ``settings_packet_kept_latency`` of the
extra bench, which the release bars do not count; after this run,
f3c9ad2 added the second of these to the design's latency run.

Not judged by this run: the directed runs that still fail (``make
directed-misses``, signoff/pending), the bench at 28 and 32 channels,
which passed on 530ba14 (``make bench-channels``), and the padding rule's
stepping, which has a configuration of its own (runs/revision_2_2.rst).
