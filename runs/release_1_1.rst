Release run R1.1
================

R1.1 is the release 1.1 of the three revisions: the base, the stepping
with the underrun flag alone, and the delivered respin with both changes.
It is one run of ``make signoff`` from a clean checkout, with the sign-off
command's release bars on the three configurations.

How it ran
----------

* Commit 6e7365f, cloned afresh into an empty folder, with ``build`` a link
  to an empty folder; no file of an earlier build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release`` with the default
  threads (8 for synthesis and the layout stages, 4 for the own checks, 6
  for each sign-off run), on the 15 cores and 47 GB of the machine. It ran
  ``signoff run signoff/ulpa.toml -j 6 --release``, then
  ``signoff/ulpa_respin_flag.toml`` and ``signoff/ulpa_respin.toml`` the
  same way (signoff 1.6d).
* Started 2026-12-22 23:41:22 UTC, ended 2026-12-23 03:30:12 UTC (3 h 49 min), exit
  status 0.

=====================================  ==========  =========================
Step                                   Ended       Time
=====================================  ==========  =========================
Base synthesis                         23:41:41    0 min 19 s
Base layout to GDS                     23:44:33    2 min 52 s
Flag alone: ECO, GDS, synthesis        23:49:25    4 min 52 s
Both changes: ECO, GDS, synthesis      23:57:00    7 min 35 s
Own checks of the three revisions      00:43:13    46 min
Sign-off of the base                   01:36:03    52 min 50 s
Sign-off of the flag alone             02:33:44    57 min 41 s
Sign-off of both changes               03:30:12    56 min 28 s
=====================================  ==========  =========================

The own checks took longer than in R1.0 (17 minutes), because they now
rebuild the base of release 1.0 and compare every layer twice, and run the
checks of two respins.

``make views`` then ran on the same build beside the sign-off runs, in 5
minutes with exit status 0, and ``make views-fault`` on the flag-alone
revision's views (doc/integration.rst).

Sign-off verdicts
-----------------

Every run printed only PASS and N/A lines. The last lines of each::

    PASS  mutants      2 of 2 items passed, 3155 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 401 s
    PASS  mutants      2 of 2 items passed, 3437 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa_respin_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 3368 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both respins' frozen tables against the base's final DEF gave 0 changes
in ports, clock tree, placement, layers below M1, pins, pin order and
outline, and the goals cells_added, cells_moved and cells_resized were 0
in each.

==========================================  ================  ================  ================
Figure                                      Base              Flag alone        Both changes
==========================================  ================  ================  ================
Setup, worst of both modes and corners      +26.963 ps        +26.962 ps        +26.962 ps
Hold, worst (FF)                            +8.41 ps          +8.41 ps          +8.41 ps
Throughput, grant latency                   16.0, 12          16.0, 12          16.0, 12
Clock slew; port skew clk_core, func, SS    27.7 ps; 6.3 ps   27.7 ps; 6.3 ps   27.7 ps; 6.3 ps
Static IR drop, VDD and VSS                 0.362%, 0.317%    0.362%, 0.317%    0.362%, 0.317%
Power, workload at SS                       87.19 mW          87.19 mW          87.00 mW
Synthesized cells                           116,400           116,346           115,636
Wire length                                 1,128,080 um      1,128,668 um      1,128,814 um
Nets rerouted against the base              -                 24                60
Routing, DRC                                0, 0 shorts,      0, 0 shorts,      0, 0 shorts,
                                            0 opens           0 opens           0 opens
Coverage, own bench                         2,346 of 2,346    2,353 of 2,353    2,353 of 2,353
                                            lines, 885 of     lines, 889 of     lines, 889 of
                                            887 branches      891 branches      891 branches
Mutants, own bench                          28 of 30,         28 of 30,         28 of 30,
                                            18 of 20          18 of 20          18 of 20
RTL compare points left to random cycles    140 of 70,388     139 of 70,390     138 of 70,390
==========================================  ================  ================  ================

At the release bars the mutants are judged by the design's twelve runs
alone. Survivor 95 of R1.0 is caught there now, by ``short_between`` inside
the ``short`` run. Survivors 0, 16, 90 and 94 remain in all three
configurations. 94 is caught from 4682370 on, after this run
(runs/signoff_checks.rst, M4). The base's figures equal R1.0's, and so do
the delivered respin's.

Base GDS against release 1.0
----------------------------

The base has taped out, so its RTL, constraints, synthesis and layout
scripts are those of release 1.0. ``make check-base-release`` shows that
this run built the same base. It took commit fef39d7, the commit of R1.0,
from git, built its base to GDS in a folder of its own, and compared it
with this run's base::

    PASS final.def: sha256 9634dd72b4341cee in both
    PASS final.v: sha256 e00980d77f520b99 in both
    PASS base layers: 38 layers and 2212923 placements identical in 267 s

The final DEF and netlist are the same bytes, and all 38 layers of the
GDS, from the wells to M7, its pins and labels, and every placement match.
The GDS files themselves carry the time at which they were written, so
their checksums differ between builds. R1.0's own build was not kept, so
the comparison is against a fresh build of its commit. The same build of
fef39d7 made before R1.1 on the same machine, in another folder, gave
the same DEF and netlist checksums, so the build repeats. The fault twin,
``check-base-release-fault``, compares the delivered respin's GDS with the
base on every layer and failed as it must, on M2 to M7 and their vias::

    FAIL M2 drawing 20/0: 476 differences, 0.6696 um2
    FAIL M7 drawing 70/0: 24 differences, 1.3798 um2
    FAIL base layers: 13 problems in 577 s

The ECO of the underrun flag
----------------------------

The flag alone is the flag's ECO stage of release 1.0, unchanged, and the
first step of the delivered respin. In this run it took 10 spare gates
(1 INV, 2 NOR2, 2 NAND2, 2 OR2, 2 AND2, 1 AOI22) from groups 74, 95, 130,
151 and 174 of the north band, and the spare flop ``spare_130_flop_1`` on
the ungated leaf ``clknet_leaf_527_clk_core`` and scan chain 4. It changed
24 nets and routed 6 anew, with 0 router and 0 antenna violations::

    PASS proof: the next flag and the next output bit equal the patched RTL over all 8192 assignments of 13 cut variables
    PASS registers: the 2 registers behind the change, the flag among them, agree with the patched RTL on 8192 random states
    PASS nets: 138002 as in the base, 24 rerouted
    PASS held layout

Setup through the changed pins, at SS with the functional SDC, by the
router's extraction:

==========================================  ==========  ==========
Path                                        Base        Flag alone
==========================================  ==========  ==========
Through ``_197479_/A2`` to                  +112.4 ps   +90.0 ps
``u_assembler.pdu_data[32]``
Through ``_197479_/A3`` to                  +114.8 ps   +90.6 ps
``u_assembler.pdu_data[32]``
Worst path of the block (router)            -8.3 ps     -9.3 ps
==========================================  ==========  ==========

The worst path of the router is the ready feedthrough from ``ks_valid`` to
``sdu_ready``, which the router reads without reconvergence credit and
the sign-off reads at +32.3 ps (runs/eco_correlation.rst). The sign-off's
setup slack of the flag alone is in the table above.

Own checks in the same run
--------------------------

Each printed these results; every fault target failed, as it must.

* check-floorplan: 8 passed (utilization 53.0%, 20 macros in 10 columns,
  442 north and 57 west pins in order, 7,436 taps, 16 chains of 1,545 to
  1,546 flops on clk_core and 111 on clk_grant, spares 2.16%).
* check-layout on each of the three revisions: 5 passed each (utilization
  53.8%, 14,674 of 137,567 cells SLVT (10.7%), 245 spare groups at 2.11%
  with every cell within 22.5 um, 490 spare flops on ungated leaves and on
  the 16 chains of 23,293 flops, pins in order).
* check-clock at SS: clk_core insertion 299.0 / 307.0 / 329.8 ps (min,
  mean, max), skew 30.8 ps, macros -17.7 to +3.0 ps from the mean;
  clk_grant 94.4 to 96.3 ps, skew 1.9 ps. At FF clk_core 201.2 to
  235.7 ps.
* xcheck: 261 cycles, no unknown control output.
* scan-sim on the base and on both respin netlists: every one of the 16
  chains shifts.
* prove-first-pending: proved by k-induction.
* equiv, the base's synthesis against the RTL, and
  respin-eco-equiv-synth, each respin's synthesis against its patched RTL:
  EQUIVALENT (exit 0), every output and macro pin, with registers free.
* respin-gates: whole design at 24 channels -54 cells for the flag and
  -710 for the padding rule; the logic of each change alone 10 and 3
  cells.
* check-base-layers on each respin against the base: 15 layers below M1
  and 325,887 placements identical; its fault target (a respin GDS with
  ``spare_0_flop_0`` moved by one site) failed on each.
* respin-spare-map on each respin: the flag alone uses 11 cells of 5
  groups, both changes 29 cells of 7 groups (doc/spares.rst). The picture
  of the delivered respin is byte for byte doc/images/spares.png.
* fanout-report on each revision: the same widest nets; 33 signal nets
  over the block's limit of 48 sinks, a listed miss (doc/plan.rst,
  Fanout). check-fanout-fault, with a limit of 1, failed as it must.

Not in the run
--------------

The directed runs (``make directed``, ``make respin-bench``), the listed
failing runs (``make directed-misses``), the bench at 28 and 32 channels,
the Murphi models, the mutant miters and the proofs of their assumptions
are not part of ``make signoff`` and did not run in R1.1; their records
name their own runs.
