Revision 2.1
============

Revision 2.1 is revision 2.0 with one more change of the trimmer's arming
after settings packets (R30, doc/design_review.rst): a packet that leaves
the trimmer's armed sets and the order of its armed ranks as they are no
longer makes it reload before a grant may start. The layout is made anew
by the same scripts, on the same outline, pins and supply grid.

RTL
---

==========  ===================================================================
Commit      Content
==========  ===================================================================
cc98b6b     new settings go into the trimmer's loaded reads and visit; a
            credit change of a channel with nothing staged goes into the
            first-choice stages at once; geometry packets and the second of
            two packets no longer make the trimmer reload
278d61c     and a packet that passes no longer restarts the settle count
            that merges wait for (R32, found by the review of cc98b6b)
==========  ===================================================================

R21 below is the layout of cc98b6b. The release run R2.1 builds 278d61c,
whose change is one more term in the trimmer's settle count.

Synthesis gave 118,812 cells (revision 2.0: 117,985) and 22,915 registers
(22,791).

Directed runs on the RTL of cc98b6b (``make directed``, 26 runs): all
pass. ``settings_packet_kept_latency`` fails on 70e0f93 (revision 2.0),
with 56 of 88 grants after the 12th edge, and passes on cc98b6b::

    settings_packet_kept_latency: grant cycles after the packet                0   1   2   3   4   5   6   7   8   9  10
    settings_packet_kept_latency: quiet: empty channel kept behind the data   11  10  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: PBR step of the channel with data           12  11  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: credit on for an empty channel              12  11  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: credit off for an empty channel             12  11  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: geometry for an enabled channel, ignored    11  10  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: geometry for a disabled channel, applied    11  10  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: second of two quiet packets                 11  10  10  10  10  10  10  10  10  10  10
    settings_packet_kept_latency: LCID and polling of the channel with data   12  11  10  10  10  10  10  10  10  10  10

On 70e0f93 every row but the first read 20 19 18 17 16 15 14 13 12 11 10.
``settings_packet_any_latency`` (``make directed-misses``) still fails on
cc98b6b, on its three priority-move kinds only (edge 20 - d for d = 0 to
7).

Sign-off's function checks on the working tree of cc98b6b (``signoff run
signoff/ulpa.toml -j 6 --only lock,design,bench,mutants,coverage``, W14):
lock, design, bench, coverage and mutants passed; lines 100.0% and
branches 99.7% by the design's own bench; mutants 28 of 30 and 19 of 20,
with the survivors of revision 2.0 (0, 16 and 90) and one mutant of the
control draw proved equivalent.

``make prove-mutant-90`` proved survivor 90 equal at the grant FIFO's
ports again on this RTL (k-induction, 42 s), its fault twin failed on the
port as required (``make prove-mutant-fault-90``), and ``make
prove-assumptions`` passed. Survivor 16's miter was brought to the
trimmer's current ports (0fcfb39); ``make prove-mutant-16`` then passed
its base case, and the induction of depth 1 timed out at 29 minutes
(undecided). On 278d61c, with the time-out raised to 7,000 s (129bc14),
the induction passed after 1 h 25 min, run beside the release run.

R21: layout
-----------

``make final`` on cc98b6b, 8 threads, 8 min 50 s from synthesis to GDS.
Before repair the placement showed the trimmer's poll adders (``slot`` to
``visit_poll_limit``, -309.0 ps with ideal clocks, against -204.1 ps on
revision 2.0's R19) and a few paths into status; repair after the tree
took them out (-6.4 ps after the tree, -16.4 ps at global route). The
router's timing after the ECO stage had only the ready feedthrough to
``sdu_ready`` below zero, at -13.9 ps, and hold +4.0 ps at FF; 0 router
violations and 0 antennas.

=====================================  ============  ============  ============
Figure (build of R21, commit cc98b6b)  R20 (2.0)     R21 (2.1)     Check
=====================================  ============  ============  ============
Grant latency bound, SS / FF           +49.6 / +31.6 +53.8 / +34.3 check-grant-latency
Clock insertion, max at SS             354.8 ps      363.0 ps      check-clock, 400
Register skew at SS                    66.5 ps       75.6 ps       check-clock, 100
Macro clocks against the mean, SS      -18.6 to +1.4 -20.3 to +1.0 check-clock, +-60
Widest signal net                      48 sinks      48 sinks      check-fanout, 48
Utilization after routing              54.4%         54.5%         check-layout, 52 +- 3
Standard cells placed                  139,136       140,592       check-layout
SLVT share                             10.5%         11.0%         check-layout, 35%
Spares, farthest cell                  22.4 um       22.2 um       check-layout
Scan chains on clk_core                1,544-1,545   1,552-1,553   check-floorplan
Padding reserve beyond 130 ps          +49.8 ps      +33.9 ps      router, layout SDC
=====================================  ============  ============  ============

The padding reserve of R21 is the worst setup slack into the trimmer's
decision registers with the layout constraints (160 ps of setup
uncertainty on them), read by the router on R21's final database and
extraction at SS. check-floorplan, check-layout, check-clock,
check-grant-latency and check-fanout passed on the build of R21, and
``make views`` (2 min 57 s) and ``make views-fault`` passed on it.

W15: sign-off timing on R21
---------------------------

``signoff run signoff/ulpa.toml -j 6 --only slack,electrical,clocks`` on
the build of R21, beside other work::

    PASS  electrical   13 of 13 items passed, 2117 s
    PASS  slack        36 of 36 items passed, 2121 s

In the sign-off's reports the worst setup path is the feedthrough from
``sdu_first`` to ``sdu_ready`` at SS (+25.3 ps; W13 on revision 2.0 read
+14.45 ps, on the trimmer's margin), and the worst hold is +8.4 ps at FF,
inside the trimmer's new byte-poll room register. The clocks check had
not ended after 53 minutes and was stopped, so that the release run's
sign-off run would not share the memory; the release run judges it.
