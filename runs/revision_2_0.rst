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
