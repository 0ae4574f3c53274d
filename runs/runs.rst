Runs
====

One row for every run that decided something. Setup slack is at SS with
30 ps of uncertainty and 5% OCV, from the router's own timer: with ideal
clocks at placement, with the tree on estimated wires at the clock tree,
and on global routes from global routing on. Hold is at FF and is not timed
before the tree. Overflow is the global router's, DRC the detailed
router's count. Utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 9 9 7 8 6 23

   * - Run
     - RTL and settings
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - 11bc971 snapshot; 24, 28, 32 channels
     - synthesis
     - about -50 (estimate)
     -
     -
     -
     -
     - 99,230 / 110,617 / 117,344 cells
   * - P1
     - before 0d7d374; 32 channels; 300 x 160 um
     - placement
     - -438.6
     - -358.9
     -
     - 0.10 (placer)
     -
     - 73.1%
   * - P2
     - 5709c02 with ingress and assembler edits under way; 348 x 174 um
     - placement
     - -291.4
     - -86.7
     -
     - 0.10 (placer)
     -
     - 55.4%
   * - P3
     - 8087072 with trimmer edits under way; 348 x 174 um
     - placement
     - -150.1
     - -7.8
     -
     - 0.10 (placer)
     -
     - 55.3%
   * - P4
     - 845cffa; 358 x 180 um
     - placement
     - -69.2
     - -0.85
     -
     - 0.10 (placer)
     -
     - 51.9%, 122,358 cells
   * - P5
     - 9db8bfe
     - placement
     - -39.0
     - -0.24
     -
     - 0.10 (placer)
     -
     - 52%
   * - C2
     - 9db8bfe; LVT tree, ICGx4 macro gates
     - clock tree
     - -46.7
     - -0.09
     - -27.2
     -
     -
     - 52%
   * - C3
     - 9db8bfe; SLVT tree, clusters of 40
     - clock tree
     - -18.2
     - -0.04
     - -14.2
     -
     -
     - 52%
   * - R1
     - 4d14337
     - global route
     - -12.9
     - -0.02
     - -25.6
     - none
     -
     - 52%
   * - R2
     - c0c6964
     - GDS
     - +3.4 (global route)
     - 0
     - -15.9
     - none
     - 8
     - 52.6%
   * - R3
     - c0c6964; macros of a column 1.08 um apart
     - GDS
     - not kept
     -
     -
     - none
     - 0
     - 52.6%
   * - R7
     - 09197a7
     - GDS
     - +3.1 (global route)
     - 0
     - -16.2
     - none
     - 0
     - 52.8%, 125,695 cells
   * - R8
     - 3a1ec48; ECO stage, 20 ps hold margin at the macros
     - GDS
     - +20.9 (sign-off)
     - 0
     - -54.4 (sign-off, shift)
     - 77 tracks over the adjusted capacity, all free
     - 0
     - 53.0%
   * - R9
     - 1d27237; port buffers, scan-input hold
     - GDS
     - +27.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 73 tracks over the adjusted capacity, all free
     - 0
     - 52.8%, 128,205 cells
   * - R10
     - 8ce9d53; flow of bba030f, 358 x 180 um
     - GDS
     - +20.2 (router, extracted)
     - 0
     - +7.7 (router, extracted)
     - none
     - 0
     - 53.5%, 131,860 cells
   * - R11
     - as R10, outline meant to come from the environment
     - GDS
     - identical to R10
     -
     -
     -
     -
     - the outline setting did not reach the stages
   * - R12
     - 4581a83; 360.4 x 181.2 um
     - GDS
     - +15.8 (router, extracted)
     - 0
     - +8.2 (router, extracted)
     - none
     - 0
     - 53.8%, 137,196 cells
   * - R13
     - 0e35756 and 130 ps reserve at the trimmer's decision registers
     - GDS
     - +2.9 (router, extracted)
     - 0
     - +9.4 (router, extracted)
     - none
     - 0
     - 53.9%, 137,608 cells
   * - R14
     - a6a160a (hand-off fix), flow of 0e35756
     - GDS
     - +12.1 (router, extracted); sign-off +1.3 (feedthrough)
     - 0
     - +8.0 (router, extracted)
     - none
     - 0
     - 116,669 synthesized cells
   * - R15
     - 22e4fb6 (cut_fits kept), f68797b (port gates at their pins)
     - GDS
     - +18.0 (router, extracted)
     - 0
     - +8.5 (router, extracted)
     - none
     - 0
     - 53.8%, 137,567 cells
   * - R1.0
     - fef39d7, clean clone, ``make signoff SIGNOFF_FLAGS=--release``;
       rebuilds R15 and the delivered respin
     - GDS, both revisions
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - W7
     - the tree of 8d7495a, ``signoff run signoff/ulpa_respin_flag.toml
       --record``; the flag-alone revision on the base of 412f850
     - GDS, flag alone
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - R1.1
     - 6e7365f, clean clone, ``make signoff SIGNOFF_FLAGS=--release``;
       rebuilds R15 and both respins
     - GDS, three revisions
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - W8
     - the build of cf8eda3, ``signoff run signoff/ulpa_respin_fixes.toml
       -j 6 --release``; the flag and the fix
     - GDS, flag and fix
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - W9
     - the build of c64b43e, ``signoff run
       signoff/ulpa_respin_fixes_padding.toml -j 6 --only
       bench,size,layout,timing --record``
     - GDS, flag, fix and padding rule
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - W10
     - the build of c64b43e, ``signoff run signoff/ulpa_respin_fixes.toml
       -j 6 --only bench,size,layout,timing --record``
     - GDS, flag and fix
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - R1.2
     - 343be0d, clean clone, ``make signoff SIGNOFF_FLAGS=--release``;
       rebuilds R15 and the four respins
     - GDS, base and both revisions of release 1.2
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - W11
     - the build of c0571e1, ``signoff run signoff/ulpa_respin_1_3.toml -j
       6 --record``
     - GDS, flag, fix and grant FIFO counts
     - +27.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 53.8%, 137,567 cells
   * - R16
     - 10949dd (revision 2.0, first RTL), 7265177; five buffers at stage 1
     - GDS
     - -15.6 (router)
     - -0.02
     - +1.2
     -
     - 0
     - 53%; check-clock failed (skew 153.7 ps)
   * - R17
     - 10949dd, 36d2312; SLVT pointer and stage 1, two buffers
     - GDS
     - -21.9 (router, ECO stage, feedthroughs)
     - -0.04
     - +4.3
     -
     - 0
     - check-clock passed (skew 79.0 ps)
   * - R18
     - a96e8b1 (bubble fixes), 36d2312
     - GDS
     - -8.5 (router, feedthroughs)
     - -0.01
     - +2.3
     -
     - 0
     - 117,818 synthesized cells
   * - R19
     - cee292b (revision 2.0), 36d2312
     - GDS
     - -8.7 (router, feedthroughs)
     - -0.02
     - +0.2
     - 2 tracks
     - 0
     - 54.4%, 139,135 cells
   * - W13
     - the build of R19, ``signoff run signoff/ulpa.toml -j 8 --only
       bench,size,layout,timing --record``
     - GDS, revision 2.0
     - +14.5 (sign-off)
     - 0
     - +6.6 (sign-off)
     -
     - 0
     - failed electrical: slew of one net behind test_mode
   * - R20
     - 3bdf1ba, the ECO stage on R19's routed database
     - GDS
     - -8.9 (router, feedthroughs)
     - -0.02
     - +1.1
     -
     - 0
     - 2 buffers added; 54.4%
   * - R2.0
     - a8ed7a7, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
     - GDS, revision 2.0
     - +14.5 (sign-off)
     - 0
     - +6.6 (sign-off)
     -
     - 0
     - 54.4%, 139,136 cells; SIGNOFF PASS
   * - W14
     - cc98b6b, ``signoff run signoff/ulpa.toml -j 6 --only
       lock,design,bench,mutants,coverage``
     - RTL
     -
     -
     -
     -
     -
     - all five passed; mutants 28/30, 19/20
   * - R21
     - cc98b6b (revision 2.1, first layout)
     - GDS
     - -13.9 (router, feedthrough)
     - -0.02
     - +4.0
     - 19 spots
     - 0
     - 54.5%, 140,592 cells
   * - W15
     - the build of R21, ``--only slack,electrical,clocks``
     - GDS
     - +25.3 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - slack and electrical passed; clocks stopped
   * - R2.1
     - 278d61c, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
     - GDS, revision 2.1
     - +12.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     -
     - 0
     - 54.9%, 142,037 cells; SIGNOFF FAIL on the record alone
   * - R22
     - ff7cff9 (revision 2.2)
     - GDS
     - -7.5 (router, feedthrough)
     - -0.01
     - +2.3
     -
     - 0
     - 54.8%, 143,488 cells
   * - W16
     - the build of R22, ``signoff run signoff/ulpa.toml -j 12 --only
       bench,size,layout,timing --record``
     - GDS, revision 2.2
     - +15.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     -
     - 0
     - 16 groups passed; the record of revision 2.2 written
   * - R2.2
     - 9a720c5, ``make signoff SIGNOFF_FLAGS=--release
       SIGNOFF_THREADS=12`` on a clean clone
     - GDS, revision 2.2
     - +15.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     -
     - 0
     - 54.8%, 143,488 cells; SIGNOFF PASS
   * - W17
     - aeb6222, ``make padding``, then ``signoff run
       signoff/ulpa_padding.toml -j 14 --record`` on a clean clone
     - GDS, padding rule's stepping on revision 2.2
     - +15.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     -
     - 0
     - 18 spare gates, 39 nets; SIGNOFF PASS, record written
   * - R23
     - c5a623e (revision 2.3)
     - GDS
     - -9.0 (router, feedthrough)
     - -0.02
     - -0.5 (router, feedthrough)
     -
     - 0
     - 54.8%, 142,912 cells
   * - W18
     - the build of R23, ``signoff run signoff/ulpa.toml -j 12 --only
       bench,size,layout,timing --record``
     - GDS, revision 2.3
     - +2.1 (sign-off)
     - 0
     - +0.5 (sign-off)
     -
     - 0
     - 16 groups passed; the record of revision 2.3 written
   * - R2.3
     - 40a2c17, ``make signoff SIGNOFF_FLAGS=--release
       SIGNOFF_THREADS=12`` on a clean clone
     - GDS, revision 2.3
     - +2.1 (sign-off)
     - 0
     - +0.5 (sign-off)
     -
     - 0
     - 54.8%, 142,912 cells; SIGNOFF PASS

Runs P2 and P3 read RTL that was being edited and was committed later in a
changed form, so they cannot be repeated exactly. S1 is recorded in
synthesis.rst, P1 to P4 in placement.rst, and C1 to R9 in layout.rst. P5
is the placement of the trimmer and context changes, and R1 to R7 each
place the netlist of their commit anew. For R8 and R9, WNS and hold are the
sign-off command's, worst over both modes and SS, TT and FF, and the
layout record gives the router's figures too. From R10 on they are the
router's, on its extraction read back from SPEF, over the registers, since
the router reads the two ready feedthroughs without reconvergence credit. The sign-off runs are in
signoff_checks.rst, the release run R1.0 in release.rst and R1.1 in
release_1_1.rst and R1.2 in release_1_2.rst. W7 ran on a working copy whose testbench, design file
and configuration were those of 8d7495a, before that commit was made; it
wrote the flag-alone configuration's row of signoff.csv. W8 passed
every check at the release bars but its record, since signoff.csv had no
row for that configuration yet. W9 and W10 wrote the rows of the two
revisions of release 1.2: with ``--only`` the command renews the figures of
the checks that ran, which are all the figures that the record check
compares, so the mutants, coverage and the other checks that give no
figure were left out of those two runs; W8 and the release run R1.2 judge
them. Two such runs started side by side ran out of memory, so they ran
one after the other. W11 is a whole run of the revision of release 1.3
without the padding rule, which ended with ``SIGNOFF PASS
ulpa_respin_1_3: 29 passed`` and wrote that configuration's row of
signoff.csv; it took 2 h 0 min beside the own checks of both revisions of
release 1.3 (runs/stepping_1_3.rst).

R16 to R20 are the layouts of revision 2.0, and W13 its sign-off run that
wrote the record, all in revision_2_0.rst. The release run R2.0 is in
release_2_0.rst. W14, R21 and W15 are revision 2.1's checks and
first layout, in revision_2_1.rst, and R2.1 its release run, in
release_2_1.rst. R22 and W16 are revision 2.2's layout and the sign-off
run that wrote its record, in revision_2_2.rst, and R2.2 its release
run, in release_2_2.rst. W17, the padding rule's stepping on revision 2.2,
is in revision_2_2.rst. R23 and W18 are revision 2.3's layout and the sign-off
run that wrote its record, in revision_2_3.rst, and R2.3 its release run,
in release_2_3.rst.
Their WNS is the router's on its own extraction, at SS (R17's from the
ECO stage's report), hold is the ECO stage's at FF but for R19's, which is
the extracted one, and only the two ready feedthroughs are below zero on
R17 to R19.
