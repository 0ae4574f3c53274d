Release run R1.0
================

R1.0 is the release 1.0 of both revisions: the base and the delivered
respin, which carries both changes of the next stepping. It is one run of
``make signoff`` from a clean checkout, with the sign-off command's release
bars on both configurations.

How it ran
----------

* Commit fef39d7, cloned afresh into an empty folder, with ``build`` a link
  to an empty folder; no file of an earlier build was present.
* Command: ``make signoff SIGNOFF_FLAGS=--release``, which ran
  ``signoff run signoff/ulpa.toml -j 6 --release`` and then
  ``signoff run signoff/ulpa_respin.toml -j 6 --release`` (signoff 1.6d).
* Started 2026-12-22 11:25:31 UTC, ended 13:35:03 UTC (2 h 10 min), exit
  status 0. The base's GDS was written at 11:29, the respin's at 11:35,
  and the own checks ended at 11:52; the base's sign-off run then took
  50 minutes and the respin's 52.
* ``make views`` and ``make respin-spare-map`` then ran on the same build,
  3 minutes together, exit status 0.

Two earlier starts on 6281dd7, whose build files are those of fef39d7
(only records and notes changed between them), are not the release. The
first, with ``--release --record``, built both revisions and passed every
own check, but the sign-off command refused both runs: a release compares
its figures with the record and does not write it. The second, with
``--release`` alone, ended with SIGNOFF PASS on both configurations and the
same figures as R1.0; its logs were lost when its machine was replaced, so
R1.0 was run again and is the one recorded here.

Sign-off verdicts
-----------------

Base, ``signoff run signoff/ulpa.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     8 of 8 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  electrical   13 of 13 items passed, 977 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1598 s
            note: not a full proof: 140 of 70388 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 2294 s
    PASS  gatesim      24 of 24 items passed, 2303 s
    PASS  clocks       16 of 16 items passed, 2396 s
    PASS  routing      6 of 6 items passed, 2428 s
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  mutants      2 of 2 items passed, 2975 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Respin, ``signoff run signoff/ulpa_respin.toml --release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  design       14 of 14 items passed, 248 s
    PASS  frozen       7 of 7 items passed, 528 s
    PASS  coverage     8 of 8 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 935 s
    PASS  electrical   13 of 13 items passed, 1328 s
    PASS  slack        36 of 36 items passed, 1335 s
    PASS  rtl          7 of 7 items passed, 1992 s
            note: not a full proof: 138 of 70390 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3142 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulpa_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines left out of the two excerpts are passes too; each run printed
only PASS and N/A lines. The frozen table of the respin against the base's
final DEF::

    frozen | ports        | 0 changes
    frozen | clock_tree   | 0 changes
    frozen | placement    | 0 changes
    frozen | base_layers  | 0 changes
    frozen | pins         | 0 changes
    frozen | pin_order    | 0 changes
    frozen | outline      | 0 changes
    goals  | cells_added   | 0 (at most 0)
    goals  | cells_moved   | 0 (at most 0)
    goals  | cells_resized | 0 (at most 0)

Figures of both revisions
-------------------------

From each run's report; setup and hold are the worst of both modes at SS,
TT and FF.

==========================================  ==========================  ==========================
Figure                                      Base                        Respin
==========================================  ==========================  ==========================
Setup, worst                                +26.963 ps (func, SS)       +26.962 ps (func, SS)
Hold, worst                                 +8.41 ps (FF)               +8.41 ps (FF)
Throughput, grant latency                   16.0 bytes a cycle, 12      16.0 bytes a cycle, 12
Clock slew; port skew clk_core at SS        27.7 ps; 6.3 ps             27.7 ps; 6.3 ps
Static IR drop, VDD and VSS                 0.362%, 0.317%              0.362%, 0.317%
Power, workload at SS                       87.19 mW                    87.00 mW
Synthesized cells                           116,400                     115,636
Die, wire length                            65,304 um2, 1,128,080 um    65,304 um2, 1,128,814 um
Routing, DRC                                0 violations, 0 shorts,     0 violations, 0 shorts,
                                            0 opens                     0 opens
Coverage, own bench                         100% of 2,346 lines,        100% of 2,353 lines,
                                            885 of 887 branches         889 of 891 branches
Mutants, own bench                          28 of 30 (93.3%), control   28 of 30 (93.3%), control
                                            17 of 20 (85%)              17 of 20 (85%)
Survivors                                   0, 16; control 90, 94, 95   0, 16; control 90, 94, 95
==========================================  ==========================  ==========================

The release bars judge mutants by the design's twelve runs alone, so
control survivor 95 (the planner's three-subPDU beat turned off), which
the extra bench's ``short_between`` catches, survives here. The two
uncovered branches are the else arms of rtl/ulpa_context.sv lines 1042 and
1081 in the base.

Own checks in the same run
--------------------------

Each printed these results; every fault target failed, as it must.

* check-floorplan: 8 passed (utilization 53.0%, 20 macros in 10 columns,
  442 north and 57 west pins in order, 7,436 taps, 16 chains of 1,545 to
  1,546 flops on clk_core and 111 on clk_grant, spares 2.16%).
* check-layout, on the base and on the respin: 5 passed each (utilization
  53.8%, 14,674 of 137,567 cells SLVT (10.7%), 245 spare groups at 2.11%
  with every cell within 22.5 um, 490 spare flops on ungated leaves and
  on the 16 chains of 23,293 flops).
* check-clock at SS: clk_core insertion 299.0 / 307.0 / 329.8 ps (min,
  mean, max), skew 30.8 ps, macros -17.7 to +3.0 ps from the mean;
  clk_grant 94.4 to 96.3 ps, skew 1.9 ps. At FF clk_core 201.2 to 235.7 ps.
* xcheck: 261 cycles, no unknown control output.
* scan-sim on the base and on the respin netlist: every one of the 16
  chains shifts.
* prove-first-pending: proved by k-induction.
* respin-gates: whole design at 24 channels -54 cells for the flag and -710
  for the padding rule; the logic of each change alone 10 and 3 cells.
* The ECO stages: the flag took 10 spare gates from groups 74, 95, 130,
  151 and 174 and the spare flop ``spare_130_flop_1``
  (``clknet_leaf_527_clk_core``, scan chain 4), 24 nets changed and 6
  routed anew; the padding rule took 18 spare gates from groups 243 and
  244, 36 nets changed and 3 routed anew. Each stage proved its change
  against the patched RTL, held every other net, cell, pin and supply
  shape, and ended with 0 router violations and 0 antenna violations.
  Through the padding rule's moved pins the router reads +198.4 ps in the
  base and +74.5 ps in the respin, in the functional SDC.
* check-base-layers, the delivered respin against the base::

      layer      purpose       gds  base shapes  differences   diff um2
      well       drawing       1/0       325889            0     0.0000
      fin        drawing       2/0      3259080            0     0.0000
      Gate       drawing       7/0      3291959            0     0.0000
      Active     drawing      11/0       739177            0     0.0000
      LISD       drawing      17/0      3811924            0     0.0000
      V0         drawing      18/0      9337655            0     0.0000
      SLVT       drawing      97/0        29614            0     0.0000
      LVT        drawing      98/0        18324            0     0.0000
      instances  placed          -       325887            0          -
      PASS base layers: 15 layers below M1 and 325887 placements identical in 152 s

  The other seven layers (well pin, GCut, Nselect, Pselect, LIG, SDT,
  P_SUB pin) printed 0 differences too. The fault target, a respin GDS
  with ``spare_0_flop_0`` moved by one site, failed with 14 problems.

Views and spare map
-------------------

``make views`` passed its LEF, Liberty and SDC checks on both revisions
(figures in doc/integration.rst). ``make respin-spare-map`` drew a picture
byte for byte equal to doc/images/spares.png, with the region table of
doc/spares.rst.

Not in the run
--------------

The extra bench's directed runs (``make directed``, ``make respin-bench``),
the bench at 28 and 32 channels, the Murphi models and the mutant proofs
are not part of ``make signoff`` and did not run in R1.0; their records
name their own runs. The sign-off command judges no standalone respin
with the flag alone (``RESPIN_WITH``); it was built and checked only in
earlier runs (runs/respin_eco.rst).
