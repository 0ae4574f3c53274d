Release run R1.2
================

R1.2 is the release 1.2 of the block: the base and the two revisions of
the metal stepping with the fix of the underrun view (doc/design_review.rst,
R22), the flag and the fix, and the flag, the fix and the padding rule. It
is one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars on the three configurations. The same run rebuilt
the two revisions of release 1.1 and compared them with a build of their
release commit.

How it ran
----------

* Commit 343be0d, cloned afresh into an empty folder, with ``build`` a link
  to an empty folder; no file of an earlier build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release`` with the default
  threads (8 for synthesis and the layout stages, 4 for the own checks, 6
  for each sign-off run), on the 15 cores and 47 GB of the machine, with
  nothing else running but ``make views`` for 5 minutes during the own
  checks. It ran ``signoff run signoff/ulpa.toml -j 6 --release``, then
  ``signoff/ulpa_respin_fixes.toml`` and
  ``signoff/ulpa_respin_fixes_padding.toml`` the same way (signoff 1.6d).
* Started 2026-12-23 08:59:45 UTC, ended 2026-12-23 12:41:37 UTC (3 h 41 min 52 s),
  exit status 0.

==================================================  ==========  =============
Step                                                Ended       Time
==================================================  ==========  =============
Base synthesis                                      09:00:00    0 min 15 s
Base layout to GDS                                  09:02:36    2 min 36 s
Flag alone: ECO, GDS, synthesis                     09:06:28    3 min 52 s
Flag and padding rule: ECO, GDS, synthesis          09:12:55    6 min 27 s
Flag and fix: ECO, GDS, synthesis                   09:19:01    6 min 6 s
Flag, fix and padding rule: ECO, GDS, synthesis     09:27:39    8 min 38 s
Own checks, release comparisons included            10:16:52    49 min 13 s
Sign-off of the base                                11:04:47    47 min 55 s
Sign-off of the flag and the fix                    11:53:09    48 min 22 s
Sign-off of the flag, the fix and the padding rule  12:41:37    48 min 28 s
==================================================  ==========  =============

Each respin step of the build also checked its own layout against the
layout it started from (components, pins, supply nets, nets, held
layout) and its layers below M1 against the base.

Sign-off verdicts
-----------------

Every run printed only PASS and N/A lines. The last lines of each::

    PASS  mutants      2 of 2 items passed, 2862 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 2888 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa_respin_fixes: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 363 s
    PASS  mutants      2 of 2 items passed, 2893 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa_respin_fixes_padding: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen tables of both revisions against the base's final DEF gave 0
changes in ports, clock tree, placement, layers below M1, pins, pin order
and outline, and the goals cells_added, cells_moved and cells_resized were
0 in each.

Figures from each run's report (``report.json``); the spare and net
counts are the own spare map's. "Fix and padding" is the revision with the
flag, the fix and the padding rule:

==========================================  ================  ================  ================
Figure                                      Base              Flag and fix      Fix and padding
==========================================  ================  ================  ================
Setup, worst of both modes and corners      +26.963 ps        +26.958 ps        +26.958 ps
Hold, worst (FF)                            +8.41 ps          +8.41 ps          +8.41 ps
Throughput, grant latency                   16.0, 12          16.0, 12          16.0, 12
Clock slew; port skew clk_core, func, SS    27.7 ps; 6.3 ps   27.7 ps; 6.3 ps   27.7 ps; 6.3 ps
Static IR drop, VDD and VSS                 0.362%, 0.317%    0.362%, 0.317%    0.362%, 0.317%
Power, workload at SS                       87.19 mW          87.19 mW          87.00 mW
Synthesized cells                           116,400           116,039           115,586
Wire length                                 1,128,080 um      1,129,134 um      1,129,279 um
Spare cells used, groups                    -                 31, 13            49, 15
Nets changed against the base               -                 66                102
Routing, DRC                                0, 0 shorts,      0, 0 shorts,      0, 0 shorts,
                                            0 opens           0 opens           0 opens
Coverage, own bench                         2,346 of 2,346    2,353 of 2,353    2,353 of 2,353
                                            lines, 885 of     lines, 889 of     lines, 889 of
                                            887 branches      891 branches      891 branches
Mutants, own bench                          28 of 30,         28 of 30,         28 of 30,
                                            19 of 20          19 of 20          19 of 20
RTL compare points left to random cycles    140 of 23,144     141 of 23,144     136 of 23,144
                                            registers         registers         registers
==========================================  ================  ================  ================

At the release bars the mutants are judged by the design's twelve runs
alone. Survivors 0 and 16 of the main draw and 90 of the control draw
remain in all three configurations (tests/formal/mutants.rst). The base's
figures equal R1.1's, with 19 of 20 in control as in M4
(runs/signoff_checks.rst). Against W8 on the build of cf8eda3 the revision
with the flag and the fix gave the same figures.

Base against release 1.0
------------------------

``make check-base-release`` took commit fef39d7, the commit of R1.0, from
git, built its base to GDS in a folder of its own, and compared it with
this run's base::

    PASS final.def: sha256 9634dd72b4341cee in both
    PASS final.v: sha256 e00980d77f520b99 in both
    PASS base layers: 38 layers and 2212923 placements identical in 228 s

These are the checksums of R1.0's and R1.1's runs. Its fault twin,
comparing the respin of release 1.1 with both changes against the base on
every layer, failed as it must, on M2 and above::

    FAIL M2 drawing 20/0: 917 differences, 1.2711 um2
    FAIL M3 drawing 30/0: 1004 differences, 0.6789 um2

The revisions of release 1.1 against 6e7365f
--------------------------------------------

``make check-respin-release`` took commit 6e7365f, the commit of R1.1,
built both of its respins in a folder of its own (12 minutes), and compared
them with the two that this run built from its own checkout with
``RESPIN_WITH=underrun_flag`` and ``RESPIN_WITH="underrun_flag
padding_rule"``::

    PASS eco_underrun_flag/final.def: sha256 e1174120fd6aff47 in both
    PASS eco_underrun_flag/final.v: sha256 bca49a943a554aa5 in both
    PASS eco_underrun_flag+padding_rule/final.def: sha256 5a9b7fd05e104b9d in both
    PASS eco_underrun_flag+padding_rule/final.v: sha256 bf7376d7c3ea8c4e in both

The final DEF and netlist of both are the same bytes as R1.1's build, so
R1.1's verdicts (``SIGNOFF PASS ulpa_respin_flag: 30 passed`` and
``SIGNOFF PASS ulpa_respin: 30 passed``) stand for them; they were not
signed off again in this run (``SIGNOFF_1_1=1`` would add them). Their
GDS files carry the time at which they were written and were not
compared byte for byte. The fault twin compares the revision with the
flag and the fix against the flag alone of 6e7365f and failed, as it
must::

    FAIL eco_underrun_flag+publish_margin_stop/final.def: sha256 e1174120fd6aff47 in 6e7365f, d0fcae5bccebdf4d here
    FAIL eco_underrun_flag+publish_margin_stop/final.v: sha256 bca49a943a554aa5 in 6e7365f, 384afab601347a6c here

The ECO steps of release 1.2
----------------------------

The flag's step is that of release 1.1, shared by every revision. The
fix's step follows it, and the padding rule's step follows the fix's in the
revision that takes both. From the build's own checks of each step:

================================  ====================================================
Step                              Result
================================  ====================================================
publish_margin_stop               ``PASS outputs: the new nets equal the patched
                                  u_trimmer.underrun[0] on 8192 random states``;
                                  ``PASS registers: the 1 registers behind the
                                  change agree with the patched RTL on 8192 random
                                  states``; 138,003 nets as in the base, 43 rerouted
padding_rule after the fix        the proof of ``u_trimmer.cut_fits`` over all
                                  2,097,152 assignments of 21 cut bits, 333
                                  registers on 8,192 random states; 138,028 nets as
                                  in the base, 36 rerouted
every step                        325,887 components, 501 pins and 2 supply nets as
                                  in the base; 15 layers below M1 and 325,887
                                  placements identical
================================  ====================================================

Setup through the changed pins, at SS with the functional SDC, by the
router's extraction (``paths/*_func.sum`` of each step, figures of the
build at c64b43e, whose layout inputs are those of 343be0d):

=====================================  ==========  ==========
Path                                   Before      After
=====================================  ==========  ==========
The fix: through ``spare_95_nand/A``   +297.1 ps   +120.3 ps
to the flag's flop
Padding rule after the fix: through    +198.4 ps   +74.3 ps
``_199310_/B``
Worst path of the block (router)       -9.3 ps     -8.8 ps
=====================================  ==========  ==========

The worst path of the router is the ready feedthrough from ``ks_valid`` to
``sdu_ready``, which the router reads without reconvergence credit
(runs/eco_correlation.rst); the sign-off's setup slack is in the figures
above.

Own checks in the same run
--------------------------

Each printed these results; every fault target failed, as it must.

* check-floorplan: 8 passed (utilization 53.0%, 20 macros in 10 columns,
  442 north and 57 west pins in order, 7,436 taps, 16 chains of 1,545 to
  1,546 flops on clk_core and 111 on clk_grant, spares 2.16%).
* check-layout on the base and on both revisions of release 1.2: 5 passed
  each (utilization 53.8%, 14,674 of 137,567 cells SLVT (10.7%), 245 spare
  groups at 2.11% with every cell within 22.5 um, 490 spare flops on
  ungated leaves and on the 16 chains of 23,293 flops, pins in order).
* check-clock at SS: clk_core insertion 299.0 / 307.0 / 329.8 ps (min,
  mean, max), skew 30.8 ps, macros -17.7 to +3.0 ps from the mean;
  clk_grant 94.4 to 96.3 ps, skew 1.9 ps. At FF clk_core 201.2 to
  235.7 ps.
* xcheck: 261 cycles, no unknown control output.
* scan-sim on the base and on both netlists of release 1.2: every one of
  the 16 chains shifts.
* prove-first-pending: proved by k-induction.
* equiv, the base's synthesis against the RTL, and
  respin-eco-equiv-synth, the synthesis of each revision of release 1.2
  against its patched RTL: EQUIVALENT (exit 0), with registers free.
* respin-gates: the logic of each change alone, in all cells and in the
  spare kinds: the flag +10 and +12, the fix +7 and +11, the padding rule
  +3 and +2; the whole design at 24 channels 116,400 cells for the base,
  116,346 with the flag, 116,039 with the fix and 115,586 with the
  padding rule.
* check-base-layers on each revision of release 1.2 against the base: 15
  layers below M1 and 325,887 placements identical; its fault target (the
  GDS with ``spare_0_flop_0`` moved by one site) failed on each.
* respin-spare-map: the flag and the fix use 31 cells of 13 groups (66
  nets in the map), the flag, the fix and the padding rule 49 cells of 15
  groups (102 nets), with every cell of the core within 23.2 um of a
  free group in both, and both trimmer-loop groups free in the first and
  taken by the padding rule in the second (doc/spares.rst).
* fanout-report on each revision: the same widest nets; 33 signal nets
  over the block's limit of 48 sinks, a listed miss (doc/plan.rst,
  Fanout). check-fanout-fault, with a limit of 1, failed as it must.

``make views`` ran on the same build during the own checks, in 4 min 35 s
with exit status 0 for the five revisions, and ``make views-fault`` on the
views of the flag and the fix (doc/integration.rst).

Not in the run
--------------

The directed runs (``make directed``, ``make respin-bench``), the listed
failing runs (``make directed-misses``), the scratch pattern's counts, the
bench at 28 and 32 channels, the Murphi models, the mutant miters and the
proofs of their assumptions are not part of ``make signoff`` and did not
run in R1.2; their records name their own runs (runs/stepping_fixes.rst,
runs/scratch_bubbles.rst, tests/formal/mutants.rst). The sign-off of the
two revisions of release 1.1 was not repeated; their bytes are R1.1's.
