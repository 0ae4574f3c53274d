Release run R2.0
================

R2.0 is the release of revision 2.0, the all-layer revision in rtl/. It is
one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars.

How it ran
----------

* Commit a8ed7a7, cloned afresh into an empty folder, with ``build`` a link
  to an empty folder; no file of an earlier build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release`` with the default
  threads (8 for synthesis and the layout stages, 4 for the own checks, 6
  for the sign-off run), on the 15 cores and 47 GB of the machine, with
  nothing else running. It ran ``signoff run signoff/ulpa.toml -j 6
  --release`` (signoff 1.6d).
* Started 2026-12-24 10:32:35 UTC, ended 12:48:17 UTC (2 h 15 min 41 s),
  exit status 0.

=================================  ==========  =============
Step                               Ended       Time
=================================  ==========  =============
Synthesis and layout to GDS        10:40:29    7 min 54 s
Own checks                         10:48:03    7 min 34 s
Sign-off run                       12:48:17    2 h 0 min
=================================  ==========  =============

The final DEF and netlist of the build were byte for byte those of the
layout run R20 (sha256 2cf67264... and fe10ff9c...), on which the views,
the spare map and the pictures were drawn.

Own checks
----------

Every own script passed: check-floorplan, check-layout, check-clock,
xcheck, scan-sim, prove-first-pending, equiv, check-fanout and
check-grant-latency, and each one's fault twin failed its bad input. Some
lines::

    PASS utilization: 54.4% of the core (cells, taps and macros), target 52 +- 3; 183531 fill and decap cells left out
    PASS SLVT share: 14581 of 139136 standard cells are SLVT (10.5%, 7.8% of their area), limit 35%
    PASS spares: 245 groups, 2.07% of the cell area, every cell within 22.4 um, trimmer loop 2.2 and 2.3 um away
    PASS clk_core skew at SS: 66.5 ps between ... (288.2) and u_grant_cdc.u_write_sync.stage1\[1\]$_DFF_P_ (354.8), limit 100 ps
    PASS grant latency SS: worst slack 49.6 ps on the write pointer into stage 1
    PASS grant latency FF: worst slack 31.6 ps on the write pointer into stage 1
    PASS fanout: the widest signal net has 48 sinks, limit 48

The first attempt, on commit ebb2a61, was stopped in its sign-off run
after its own checks had failed one fault twin: prove-first-pending-fault
looked for the trimmer's guard in its old form, removed nothing and saw
the proof pass. a8ed7a7 mends the target, which now stops when it finds no
guard, and this run passed it.

Sign-off verdict
----------------

Every group printed PASS or N/A. The last lines::

    PASS  drc          3 of 3 items passed, 7068 s
    PASS  mutants      2 of 2 items passed, 7180 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup                       +14.45 ps (func, SS, u_trimmer.window[33] to
                            u_trimmer.margin[12])
Hold                        +6.6 ps (shift, FF)
Power, workload at SS       87.45 mW (macros an estimate)
IR drop                     0.347% on VDD, 0.324% on VSS
Clock slew; port skew       28.5 ps; 12.3 ps (worst over modes)
Mutants                     28 of 30 (93.3%), 19 of 20 in control (95%)
Coverage                    2,424 of 2,424 lines, 928 of 931 branches
Equivalence                 138 outputs, 23,139 registers and 1,500 macro
                            inputs equal to the synthesized netlist
DRC, LVS                    258 rules clean; 0 shorts, 0 opens
==========================  ==============================================

The record check compared the run with the figures that W13 wrote on R19,
and all 17 lay within 2%. Not judged by this run: the directed runs that
still fail (``make directed-misses``, signoff/pending), the mutant proofs
of the first base, and the padding rule, which revision 2.0 does not
carry.
