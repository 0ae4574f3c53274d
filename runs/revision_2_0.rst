Revision 2.0
============

Revision 2.0 is the first all-layer revision after the base. Its RTL takes
the fixes that the metal stepping could not carry, and its layout is made
anew by the same scripts, on the same outline, pins and supply grid. These
runs took it from the first layout of the new RTL to sign-off. Each layout
ran from synthesis to GDS on 8 threads in 6 to 10 minutes.

RTL
---

The RTL of each run is one of the commits below, each with its failing
directed runs on the first base (doc/design_review.rst).

==========  ===================================================================
Commit      Content
==========  ===================================================================
10949dd     the underrun flag, the fix of its view (R22), the grant FIFO's
            count rule (R28) and the credit fix (R19), taken from the
            stepping's patches and eco/all_layer
a96e8b1     and the five bubble fixes of eco/all_layer merged by hand (R16
            to R18, R20 in round one, R23), and the stop of a grant that
            round one fills (R25)
cee292b     and the priority move (R29), the wait of 4 after a grant's end,
            and the quick start after a settings packet that leaves the
            trimmer's first choice as it is (R30, partly)
==========  ===================================================================

Synthesis gave 114,728, 117,818 and 117,985 cells, against 116,400 for the
first base.

R16 to R19: layouts
-------------------

The layout now reads the grant latency bound (constraints/ulpa_grant_latency.sdc)
with the functional constraints, and the layout SDC gives repair the block's
fanout limit (``set_max_fanout 48``). On the first base the bound was
missed by 66.8 ps at SS, since the core tree reaches stage 1 of the write
synchronizer only about 140 ps after the grant tree reaches the pointer.

R16 (10949dd, 7265177) put five RVT x2 buffers in front of stage 1's clock
pins after the tree. The bound was met by 52.6 ps at SS and 40.7 ps at FF,
and check-fanout passed with the widest signal net at 48 sinks. But the
project's clock check failed::

    FAIL clk_core insertion at SS: 426.8 ps at u_grant_cdc.u_write_sync.stage1\[0\]$_DFF_P_, mean 283.6 ps, limit 400 ps
    FAIL clk_core skew at SS: 153.7 ps between u_context.g_channel\[10\].pdcp_sn18_q$_DFFE_PP_ (273.2) and
         u_grant_cdc.u_write_sync.stage1\[0\]$_DFF_P_ (426.8), limit 100 ps

A run of the sign-off's timing groups alone on R16 passed all 36 slack
items, the bound included, and the electrical check.

R17 (36d2312) cut the delay to two buffers and made the pointer's flops and
stage 1 SLVT, which shortens the pointer's clock to output and the stage's
setup. The bound held with 46.0 ps at SS and 29.8 ps at FF, and the clock
check passed (insertion at most 352.1 ps, skew 79.0 ps).

R18 (a96e8b1) and R19 (cee292b) laid out the bubble fixes and then the
trimmer's latency fixes with the same scripts. Before repair the trimmer's
new terms showed at placement, with ideal clocks (-313.9 ps on R18,
-204.1 ps on R19, against -97.9 ps on the first base), and repair after the
tree took them out. On R19 the router's timing after routing had only the
two ready feedthroughs below zero, at -8.7 ps, as on the first base
(doc/status.rst, Other weaknesses).

=====================================  ============  ============  ============
Figure (build of R19, commit cee292b)  First base    R19           Check
=====================================  ============  ============  ============
Grant latency bound, SS / FF           -66.8 / -17.2 +49.6 / +31.6 check-grant-latency
Clock insertion, max at SS             329.8 ps      354.8 ps      check-clock, 400
Register skew at SS                    30.8 ps       66.5 ps       check-clock, 100
Widest signal net                      63 sinks      48 sinks      check-fanout, 48
Utilization after routing              53.8%         54.4%         check-layout, 52 +- 3
Standard cells placed                  137,567       139,135
SLVT share                             10.7%         10.5%         check-layout, 35%
Router violations, antennas            0, 0          0, 0
=====================================  ============  ============  ============

The commits after cee292b change no input of the layout, only the
testbench, the Makefile's lists, the sign-off configuration and the
documents, so W13 below judged the R19 build.

W13: sign-off and record on R19
-------------------------------

``signoff run signoff/ulpa.toml -j 8 --only bench,size,layout,timing
--record`` on the build of R19 took 1 h 17 min and wrote the 15 figures of
``ulpa`` in runs/signoff.csv. Every group passed but one item of the
electrical check::

    PASS  slack        36 of 36 items passed, 1998 s
    PASS  exceptions   3 of 3 items passed, 4617 s
    FAIL  electrical   11 of 13 items passed, 1985 s
    electrical slew/func/SS fail 6 pins over; worst _182059_/A2 0.3636 ns (at most 0.32), _143419_/A1 0.3636 ns (at most 0.32)
    electrical slew/shift/SS fail 6 pins over; worst _182059_/A2 0.3636 ns (at most 0.32), _143419_/A1 0.3636 ns (at most 0.32)

Setup was met by 14.45 ps (``u_trimmer.window[33]`` to
``u_trimmer.margin[12]`` at SS), and with the grant latency bound in the
functional mode the write pointer's path into stage 1 was the worst setup
path at TT (+38.7 ps) and FF (+33.7 ps). Hold was met by 6.6 ps (shift,
FF, the grant reset synchronizer). IR drop was 0.347% on VDD and power
87.45 mW.

The six pins hang on ``net1372``, an INVx1 (``rebuffer1372``) that timing
repair had put on a 112 um net of 5 sinks behind ``test_mode``, through
two more buffers. Both modes hold ``test_mode`` constant, so the router's
timer carried no slew onto the net, repair never saw it, and the router's
own slew report did not list it. Sign-off judges slew on such nets too.

R20: the ECO stage repairs them
-------------------------------

The ECO stage (flow/eco.tcl, commit 3bdf1ba) now lifts the case analysis
of ``test_mode`` and ``scan_en`` for one ``repair_design`` on the
extracted wires, with a 10% margin on slew and load. On R19's routed
database it found 2 slew violations and inserted 2 buffers; the stages
before it are R19's, unchanged. With the case lifted, the worst slew at SS
is now 269.9 ps, and ``_182059_/A2`` reads 237.5 ps::

    _191563_/B2                           320.00  269.92   50.08 (MET)
    _182059_/A2                           320.00  237.50   82.50 (MET)

The router's timing after the ECO stage is that of R19 (-8.9 ps on the
ready feedthroughs, +1.1 ps of hold at FF), and the grant latency bound,
the clock check, utilization and the fanout report are unchanged. Two
buffers stay inside the record's 2% on every figure that W13 wrote.
