Revision 2.2
============

Revision 2.2 is revision 2.1 with three repairs of the trimmer and one of
the context (doc/design_review.rst, Faults found in revision 2.1). The
layout is made anew by the same scripts, on the same outline, pins and
supply grid.

RTL
---

==========  ===================================================================
Commit      Content
==========  ===================================================================
465c3a5     R33: only a settings packet that fails the trimmer's checks sets
            the settle count; a reload or merge due in a packet's cycle is
            made in the next; ``snap_owed`` holds a grant while a reload or
            merge that the snapshot needs is held back
895b1fd     R35: the channel behind the visit's own round-two entry is read
            ahead
dc8cca4     R34: the context registers the credit bit of a commit at the
            commit's edge, and the trimmer waits 3 cycles after a grant's
            end instead of 4
530ba14     the three merged
==========  ===================================================================

Each repair came with a directed run that fails on revision 2.1 (commit
32b1e75) and passes on revision 2.2:

==========================  =================================  ============
Run                         Revision 2.1                       Revision 2.2
==========================  =================================  ============
``settings_publish_margin``  57 of 180 grants left the PDU out  0
``grant_end_short_latency``  31 of 500 grants on edge 13        0, edge 12
                             (29 at 28 channels, 27 at 32)      at the latest
``round_two_next_latency``   138 of 144 grants on edge 13       0, edge 11
                             or 14                              at the latest
==========================  =================================  ============

The model of the testbench now holds the 9-cycle rule of the interface
specification wherever no read can have held the PDU's writes (eea8743).
With it ``settings_random_mix`` fails on revision 2.1 as well, on a grant
that left out a PDU stored 11 cycles before it, just after two packets.

``make directed`` passes all 36 runs on 530ba14. ``make directed-misses``
fails on ``scratch_bubbles`` (3 bubbles that the specification does not
allow in 2 of 1,200 MAC PDUs at seed 1, against 6 in 5 on revision 2.1),
``start_switch`` (unchanged) and ``settings_packet_any_latency`` (edge 20 -
d after its three priority-move kinds, unchanged).
``switch_cut_rest_round_two`` passes with the read ahead of R35 and is no
longer a miss. ``make bench`` (design and bench, 16 of 16 items) and ``make
bench-channels`` (every run at 28 and 32 channels) pass, and the sign-off's
coverage check passed on the RTL (lines 100.0% and branches 99.7% by the
design's own bench).

Synthesis gave 119,678 cells (revision 2.1: 119,682) and 22,919 registers
(22,915).

R22: layout
-----------

``make final`` on ff7cff9, 8 threads, 9 min 53 s from synthesis to GDS.
Before repair the placement read -416.3 ps with ideal clocks: synthesis
built the adder that grows Bj into the visit (``slot_queue`` to
``visit_bj``) as a chain of RVT full adders, where revision 2.1's
synthesis had LVT ones. Repair after the tree took it out (-9.9 ps after
the tree, -9.1 ps at global route). The router's timing after the ECO
stage had only the two ready feedthroughs below zero (``ks_ready`` -7.5 ps,
``sdu_ready`` -5.8 ps, without reconvergence credit), and hold +2.3 ps at
FF; 0 router violations.

=====================================  ============  ============  ============
Figure (build of R22)                  R2.1          R22 (2.2)     Check
=====================================  ============  ============  ============
Grant latency bound, SS / FF           +30.0 / +11.4 +36.7 / +19.4 check-grant-latency
Clock insertion, max at SS             355.1 ps      344.8 ps      check-clock, 400
Register skew at SS                    75.3 ps       69.2 ps       check-clock, 100
Macro clocks against the mean, SS      -14.1 to +0.8 -24.3 to +7.2 check-clock, +-60
Widest signal net                      48 sinks      48 sinks      check-fanout, 48
Utilization after routing              54.9%         54.8%         check-layout, 52 +- 3
Standard cells placed                  142,037       143,488       check-layout
SLVT share                             12.7%         11.4%         check-layout, 35%
Spares, farthest cell                  22.3 um       22.4 um       check-layout
Padding reserve beyond 130 ps          +43.5 ps      +21.0 ps      router, layout SDC
=====================================  ============  ============  ============

The padding reserve is the worst setup slack into the trimmer's decision
registers with the layout constraints (160 ps of setup uncertainty on
them), read by the router on R22's final database and extraction at SS
(``make route-timing``, ``u_trimmer.state[1]``). check-layout, check-clock,
check-grant-latency and check-fanout passed on the build of R22, and
``make views`` passed on it.

W16: the record
---------------

``signoff run signoff/ulpa.toml -j 12 --only bench,size,layout,timing
--record`` on the build of R22, 1 h 25 min, beside other work. Every group
that ran passed, and the run wrote the 15 figures of the ``ulpa`` row of
runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 2050 s
    PASS  clocks       16 of 16 items passed, 5078 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.015603 hold_slack_ns=0.007758 timed_endpoints=96049 exceptions=17 excepted_endpoints=11121 ...

The worst setup slack is +15.6 ps (func at SS; +27.2 ps at TT and +22.2 ps
at FF) and the worst hold +7.8 ps. The endpoints under an exception are
11,121 (revision 2.1: 11,105), and the synthesized cells 119,678.

The padding rule's stepping
---------------------------

``make padding`` makes the padding rule's metal-only change on revision
2.2's routed layout (doc/spares.rst, The padding rule's stepping). It ran
on a clean clone of aeb6222, beside the release run R2.2: ``make final
LAYOUT_THREADS=6 SYNTH_THREADS=6`` from 00:34 to 00:54 UTC, whose final
DEF is R22's byte for byte, then ``make padding`` with the same threads to
01:13. The stepping's DEF is byte for byte that of an earlier build of the
same change. The own scripts of ``make signoff``'s padding part then
passed, each fault twin failing its bad input:

=============================  ==================================================
Script                         Result
=============================  ==================================================
padding-bench                  37 directed runs pass on the patched tree,
                               ``padding_rule`` among them
padding-bench-fault            ``padding_rule`` fails on the base RTL
check-layout                   5 passed on the stepping's DEF
scan-sim                       every chain shifts on the stepping's netlist
check-base-layers              15 layers below M1 and 341,184 placements
                               identical to the base, 370 s
check-base-layers-fault        a moved cell fails 14 layers
respin-eco-held                341,184 components, 501 pins and 143,885 nets
                               as in the base, 39 of them rerouted
respin-eco-held-fault          a moved cell and a moved wire each fail
respin-eco-map-fault           a wrong gate and a pin left behind each fail
                               the map's proof or its register check
respin-eco-paths               setup through the four moved pins +29.1 ps at
                               SS and +473.7 ps at FF at the worst
respin-eco-equiv-synth         the patched RTL's synthesis equals that RTL
respin-eco-equiv-synth-fault   no answer (exit 2) for the base's synthesis
                               against the patched RTL, counted as caught
=============================  ==================================================

W17: the stepping's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ulpa_padding.toml -j 14 --record`` on that clone,
after R2.2, from 02:05 to 03:30 UTC. The command refuses ``--release``
together with ``--record``, and the configuration had no record yet, so
this run wrote it and is not a release run::

    PASS  frozen       7 of 7 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1246 s
    PASS  lvs          7 of 7 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 3473 s
    PASS  clocks       16 of 16 items passed, 5065 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulpa_padding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No cell was added, moved or resized, and 39 nets were rerouted. Setup
+15.6 ps and hold +7.8 ps, as on the base, 87.68 mW, IR drop 0.390%,
mutants 28 of 30 and 19 of 20, lines 2,501 of 2,501 and branches 963 of
964. A release run of the stepping, which would compare this record, has
not been made.
