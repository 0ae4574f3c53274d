Faults after release 1.2 and the revisions of release 1.3
=========================================================

Three faults of the RTL and one constraint that did not hold the grant
latency were worked on after release 1.2 (doc/design_review.rst, R28 to
R31, and R19 again). Each fault has a directed run that fails on the base.
Only the grant FIFO's count repair fits the metal stepping, so the
revisions of release 1.3 are those of release 1.2 with one more ECO step,
``grant_marks``, before the padding rule.

Grant FIFO counts (R28)
-----------------------

The grant side wrote a marked entry with the count of lost grants whenever
an entry was free, also while an earlier count still waited in the FIFO.
The core side takes a count only at the head, behind a grant that waits for
command room. Under overload each entry that a start freed went to a new
count, and from then on the FIFO held one grant and three counts, so every
grant of the next bursts was lost.

eco/grant_marks.patch holds ``mark_write`` off while any occupied entry is
marked. An entry is occupied when its writes and its reads, counted from
the write pointer and the synchronized read pointer, differ in parity. The
term has no register, because every spare flop sits on a ``clk_core``
leaf. The four entries then hold grants and at most one count.

``grant_fifo_marks`` follows the input of the case: 12 grants of 2,500 to
2,511 bytes on consecutive ``clk_grant`` cycles with ``pdu_ready`` low,
then bursts of three every 90 to 110 core cycles. It judges every lost
grant against the four entries, seen from the ports.

==========================================  ======================================================
Tree (make directed, 24 channels)           Result
==========================================  ======================================================
base, and flag and fix                      ``BENCH FAIL at cycle 2701: the grant of 2524 bytes at
                                            2.158 us was lost to a full grant FIFO, yet at most 2 of
                                            its entries held grants``, 18 errors
flag, fix and grant_marks                   ``72 grants, 15 MAC PDUs, 57 lost to a full FIFO and
                                            judged, 35 of them with three grants ahead``, pass
the same with the padding rule              pass
==========================================  ======================================================

At 32 channels the base fails first at cycle 2547 and the patched tree
passes (72 grants, 56 lost and judged). Both lose 57 of the 72 grants at
24 channels, since the output drains one 2,500-byte MAC PDU in about 157
cycles while three grants come every 100. The fault changes which grants
are lost, while the FIFO still has room, not how many.

The ECO step (``make respin``, build of e8966a8):

=============================  ================================================
Logic alone, spare kinds       21 gates: 5 AND2, 2 NAND2, 4 NOR2, 3 OR2, 7 XOR2
Map                            11 input bits, the output on the readers of
                               ``mark_write``; outputs and the 98 registers
                               behind them equal the patched RTL on 8,192
                               random states
On spare cells                 23 gates (2 inverters for inputs that exist only
                               as QN) in groups 44, 50, 51, 57, 58, 65, 66
Nets                           44 changed, 11 of them routed anew; 0 router
                               violations, 0 antenna violations
Setup through the moved pins   +81.6 ps at ``u_grant_cdc.entry[0][15]`` (the
                               router's timing, functional constraints;
                               +357.2 ps before), in the ``clk_grant`` domain
Worst setup, router's timing   -9.8 ps, the ``ks_valid`` to ``sdu_ready``
                               feedthrough, which it reads without
                               reconvergence credit (runs/eco_correlation.rst)
=============================  ================================================

The padding rule's step on top of it takes the same two trimmer groups and
18 gates as before, with 36 nets changed.

Grant latency after a priority change (R29) and after any settings packet (R30)
--------------------------------------------------------------------------------

A settings packet that changes a channel's priority started a re-rank of
every channel, one a cycle, and the trimmer armed no grant until it ended.
eco/all_layer/priority_rerank.patch moves only the changed channel: its new
rank from the comparison of its key against every channel, its old place
from the order table, and the entries in between shifted by one, in four
cycles at any channel count.

``priority_change_latency`` samples a grant 0 to 45 cycles after one packet
that lowers, raises or keeps a channel's priority, then sends bursts of
two to five packets. It holds a priority change to the edges of the same
packet with the priority unchanged, and to 12 where that packet meets
them. ``settings_packet_latency`` holds every grant to 12 edges.

===================  ==================================================  ==========================================
Tree                 priority_change_latency                             settings_packet_latency
===================  ==================================================  ==========================================
base, 24 channels    fail: 36 grants late after a lowered and 36 after   fail: as before, and 8 grants after the
                     a raised priority, edge 48 at the latest; 20        unchanged packet, edge 20 at the latest
                     grants late after bursts, edge 36
flag, fix and the    pass: a priority change took at most 0 edges        fail: 8 grants late for each kind, at 0
re-rank fix          more than the unchanged packet                      to 7 cycles after the packet, edge 20
===================  ==================================================  ==========================================

The commands were ``make directed DIRECTED_TESTS="priority_change_latency
settings_packet_latency"`` on the checkout at b5f72d0 and on a copy of it
with underrun_flag, publish_margin_stop and priority_rerank applied. At 32
channels the base's first beat came on edge 56. The case of the review, a
grant 16 cycles after the packet, came on edge 32 on the base and on edge
10 with the fix. The whole bench (design 14 of 14 and bench 16 of 16) and
the nine directed runs pass with the fix at 24 channels.

The fix needs 1,083 gates of the spare kinds (523 AND2, 296 OR2, 110 XOR2,
68 NAND2, 56 NOR2, 30 INV) and 23 flops (``make all-layer-gates``), so it
waits for an all-layer revision. The grants within 7 cycles of a packet
stay late with it, because the new settings reach the trimmer's first
choice 5 cycles after they apply and the trimmer then reloads it. No fix is
written for that.

Credit drop (R19), the smallest stepping form
---------------------------------------------

eco/all_layer/credit_release_stepping.patch takes the context's counts
after an allocation of the cycle before, which hold that cycle's release,
and otherwise adds the viewed channel's release of the cycle before to the
counts that ingress carries. ``credit_back_to_back`` fails without it on
the tree with flag and fix (channel 2 dropped 1 SDU sent within the bound,
after 95 tight SDUs) and passes with it (3,168 SDUs sent by the bound, 0
dropped). Its logic alone is 121 gates of the spare kinds (47 AND2, 38
XOR2, 22 OR2, 6 NAND2, 5 NOR2, 3 INV) and a flop. Each spare group holds one
XOR2, so it would take at least 38 groups, and its 12-bit addition would
stand in series with the path into ``u_ingress.seen_free_lines``, which has
93.3 ps of slack at SS on the routed base (router's timing, functional
constraints). It was not laid out. ``credit_back_to_back`` never meets a
release in ingress's kept view, so that window is not shown to fail before
and pass after.

Grant latency at the synchronizer (R31)
---------------------------------------

``make grant-latency-report`` on each revision at e8966a8 (the flag with
the padding rule was not built there), router's extraction:

======================================  ===========  ===========
Revision                                SS (ps)      FF (ps)
======================================  ===========  ===========
Base, flag alone                        -66.8        -17.2
Revisions of release 1.2                -66.7        -17.1
Revisions of release 1.3                -66.8        -17.2
======================================  ===========  ===========

The worst path at SS runs from ``u_grant_cdc.write_gray[2]``: 88 ps of
``clk_grant`` latency, 104 ps from clock to QN of its SDFHx1, 25 ps through
the synchronizer's clear gate, against 229 ps of ``clk_core`` latency at
stage 1 less 36 ps of setup and 30 ps of uncertainty.
