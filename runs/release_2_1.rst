Release run R2.1
================

R2.1 is the release run of revision 2.1, the all-layer revision in rtl/.
It is one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars. It passed every own script and every sign-off
check but the record, so revision 2.1 is not signed off.

How it ran
----------

* Commit 278d61c, cloned afresh into an empty folder beside the project's checkout, with
  ``build`` a link to an empty folder; no file of an earlier build was
  present.
* Command: ``make signoff SIGNOFF_FLAGS=--release`` with the default
  threads (8 for synthesis and the layout stages, 4 for the own checks, 6
  for the sign-off run), on the 15 cores and 47 GB of the machine, beside
  a single-threaded proof. It ran ``signoff run signoff/ulpa.toml -j 6
  --release`` (signoff 1.6d).
* Started 2026-12-24 16:59:53 UTC, ended 19:29:47 UTC (2 h 29 min 54 s),
  exit status 2 (the sign-off run failed).

=================================  ==========  =============
Step                               Ended       Time
=================================  ==========  =============
Synthesis and layout to GDS        17:08:14    8 min 21 s
Own checks                         17:18:19    10 min 5 s
Sign-off run                       19:29:47    2 h 11 min 28 s
=================================  ==========  =============

Two earlier starts were stopped. One, on 5941dea, cloned under the build
cache, where the sign-off found no lock to compare; the next, on a5635b2,
was stopped in its layout when the review of the arming change found R32
(doc/design_review.rst), which 278d61c mends.

Own checks
----------

Every own script passed, and each one's fault twin failed its bad input.
Some lines::

    PASS utilization: 54.9% of the core (cells, taps and macros), target 52 +- 3; 185333 fill and decap cells left out
    PASS SLVT share: 18041 of 142037 standard cells are SLVT (12.7%, 10.5% of their area), limit 35%; LVT 7.6%, RVT 79.7%
    PASS spares: 245 groups, 2.04% of the cell area, every cell within 22.3 um, trimmer loop 2.3 and 2.5 um away
    PASS clk_core skew at SS: 75.3 ps between u_context.g_channel\[13\].lcid_q\[5\]$_DFFE_PP_ (279.8) and u_grant_cdc.u_write_sync.stage1\[1\]$_DFF_P_ (355.1), limit 100 ps
    PASS clk_core macro clocks at SS: 20 macros lead the register mean 289.1 ps by -14.1 (u_staging.g_bank\[7\].u_low.u_macro) to 0.8 ps (u_desc.g_macro\[1\].u_sram.u_macro), limits -60 to 60 ps
    PASS scan chains: 16 chains: 1552 to 1553 flops on clk_core, 111 on clk_grant, traced in the netlist
    PASS fanout: the widest signal net _039533_ has 48 sinks, limit 48
    PASS grant latency SS: worst slack 30.0 ps on the write pointer into stage 1
    PASS grant latency FF: worst slack 11.4 ps on the write pointer into stage 1

The placement read -222.0 ps of setup with ideal clocks before repair (the
router's report of the placement stage), and timing repair after the tree
took it out. The grant tree is one buffer deeper than on revision 2.0 (insertion
137.0 ps at SS against 86.4 ps on R21), which takes 20 ps from the grant
latency bound. The router read the padding reserve on this build as
+43.5 ps beyond the 130 ps on the trimmer's decision registers (layout
constraints, SS, ``u_trimmer.state[0]``).

Sign-off verdict
----------------

Every group printed PASS or N/A but the record. The last lines::

    PASS  drc          3 of 3 items passed, 7696 s
    PASS  mutants      2 of 2 items passed, 7853 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 11105, recorded as 11103 (within 0.02)
    SIGNOFF FAIL ulpa (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record in runs/signoff.csv is still W13's, written on revision 2.0.
Every figure lay within 2% of it but the count of endpoints under an
exception, which must match exactly: revision 2.1 has two more. The
record was not renewed with ``--record`` before this run, and no run has
renewed it since. A sign-off run of the timing groups with ``--record``,
then a release run, would close it.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup                       +12.5 ps (func, FF, the write pointer into
                            stage 1 of its synchronizer); +29.4 ps at SS
Hold                        +7.8 ps (both modes, FF)
Power, workload at SS       88.06 mW (macros an estimate)
IR drop                     0.472% on VDD, 0.478% on VSS
Clock slew; port skew       28.4 ps; 9.1 ps (worst over modes)
Mutants                     28 of 30 (93.3%), 18 of 20 in control (90%)
Coverage                    2,475 of 2,475 lines, 952 of 954 branches
Equivalence                 138 outputs, 23,262 registers and 1,500 macro
                            inputs equal to the synthesized netlist
DRC, LVS                    258 rules clean; 0 shorts, 0 opens
Cells                       119,682 synthesized, 142,037 placed
==========================  ==============================================

Survivors of the mutant check: 0, 16 and 90 as on revision 2.0, and 98
in the control draw, the quick start of a settings packet for a channel
with nothing staged turned off, which only costs latency. The design's
own bench has no settings packet just before a grant, so it cannot see
98; ``settings_packet_latency`` and ``settings_packet_kept_latency`` of
the extra bench each fail on it (scratch copy). Survivor 16 is proved
equal at the trimmer's ports on this RTL (runs/revision_2_1.rst).

The final DEF and netlist of this build (sha256 cf2f0b49... and
fa8bad53...) are those on which the views, the spare map and the
pictures were drawn. Not judged by this run: the directed runs that still
fail (``make directed-misses``, signoff/pending), the padding rule, which
revision 2.1 does not carry, and the bench at 28 and 32 channels, which
passed on 278d61c (``make bench-channels``).

CI on a clean clone of 12d24b2 (``bash .ci/run`` with an empty HOME, the
commits after it change documents, run records and a proof's time-out):
``11 passed, 0 failed``, exit status 0, 20:03 to 20:26 UTC.
