Revision 2.3
============

Revision 2.3 is revision 2.2 with two changes of the trimmer's arming
around settings packets and one of the context's packet check (R30,
doc/design_review.rst). The layout is made anew by the same scripts, on
the same outline, pins and supply grid.

RTL
---

==========  ===================================================================
Commit      Content
==========  ===================================================================
2cbe8f7     a priority move takes the cycle after the packet: the packet's
            cycle compares the new key with every channel's and registers
            the move's ranks, and every register that holds ranks (both
            first-choice stages, the armed sets, the producer's masks and
            threshold, the merge masks, the rank fields of the queued,
            loaded and visited channels) takes the same move at the same
            edge; a packet for a channel with nothing staged passes
            whatever its priority, one for a staged channel when no other
            armed channel lies between its old and new rank; the
            context's ``priority_changed`` pulse goes
1cfd257     the context's ``set_credit_same`` compares the credit bit alone
            and ``set_capped_next`` gives the cap after the packet, which
            the trimmer puts into its loaded reads of the channel
==========  ===================================================================

Each change came with a directed run that fails on revision 2.2 (RTL of
421fcbc) and passes on revision 2.3 (b26c586, c5a623e):

================================  ================================  ============
Run                               Revision 2.2                      Revision 2.3
================================  ================================  ============
``settings_packet_any_latency``   edge 20 - d after its three        0 of 121
                                  priority-move kinds, d = 0 to 7    late, edge 12
                                                                     at the latest
``settings_staged_kept_latency``  edge 20 - d after all three        0 of 33
                                  kinds (a move behind a second
                                  staged channel, two cap changes)
================================  ================================  ============

``settings_staged_latency``, which adds the kinds that change the order
in which the trimmer visits its loaded channels (a staged channel moved
across another armed one and back, its credit bit off and on, its enable
off and on), fails on revision 2.3 on those six kinds: 48 of 99 grants get
their first beat on edge 20 - d for d = 0 to 7. It is a listed miss
(``make directed-misses``, signoff/pending).

``make directed`` passes all 38 runs on c5a623e. ``make directed-misses``
fails on ``scratch_bubbles``, ``start_switch`` and
``settings_staged_latency``. Runs at other seeds: on the move alone
(2cbe8f7) ``settings_random_mix``, ``settings_beside_grants``,
``settings_pair_loaded``, ``settings_during_reload``,
``priority_change_latency``, ``credit_flip_underrun`` and
``settings_publish_race`` passed at seeds 2 to 7; with the cap change
(1cfd257) those but ``priority_change_latency``, with
``settings_loaded_fields`` and ``settings_chain_publish``, passed at seeds
2 to 5. ``make bench`` (16 of 16 items) and ``make
bench-channels`` (every run at 28 and 32 channels) pass, and ``make
prove-first-pending`` passes with its fault twin failing.

Synthesis gave 121,006 cells (revision 2.2: 119,678) and 22,898 registers
(22,919).

R23: layout
-----------

``make final`` on c5a623e, 8 threads, 9 min from synthesis to GDS, on a
clean clone. Before repair the placement read -206.4 ps with ideal clocks
(revision 2.2: -416.3 ps). After the tree -11.2 ps, at global route -12.2
ps, 0 router violations after detailed routing. A second clean clone of
8fc0815 built the same final DEF and netlist byte for byte (sha256
5c2843dc... and a1018dd0...), and the views, pictures and the spare map
were drawn on it. The router's timing on its own extraction
(``make route-timing``) has at SS the feedthrough ``sdu_first`` to
``ks_ready`` at -9.0 ps, two paths into the context's LCG totals at -6.9
and -1.9 ps and one into a credit bit at -1.1 ps; at FF hold the
feedthrough ``sdu_valid`` to ``ks_ready`` at -0.5 ps. The sign-off reads
all of them positive (W18).

=====================================  ============  ============  ============
Figure (build of R23)                  R22 (2.2)     R23 (2.3)     Check
=====================================  ============  ============  ============
Grant latency bound, SS / FF           +36.7 / +19.4 +61.0 / +42.3 check-grant-latency
Clock insertion, max at SS             344.8 ps      356.4 ps      check-clock, 400
Register skew at SS                    69.2 ps       70.0 ps       check-clock, 100
Macro clocks against the mean, SS      -24.3 to +7.2 -18.9 to -0.5 check-clock, +-60
Widest signal net                      48 sinks      48 sinks      check-fanout, 48
Utilization after routing              54.8%         54.8%         check-layout, 52 +- 3
Standard cells placed                  143,488       142,912       check-layout
SLVT share                             11.4%         9.9%          check-layout, 35%
Spares, farthest cell                  22.4 um       22.4 um       check-layout
Padding reserve beyond 130 ps          +21.0 ps      +30.1 ps      router, layout SDC
=====================================  ============  ============  ============

The padding reserve is the worst setup slack into the trimmer's decision
registers with the layout constraints, read by the router on R23's final
database and extraction at SS (``make route-timing``,
``u_trimmer.remaining[12]`` to ``u_trimmer.cmd_skid[42]``). Every own
script of ``make signoff`` passed on the build of R23, each fault twin
failing its bad input.
