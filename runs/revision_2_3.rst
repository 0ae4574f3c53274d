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
their first beat on edge 20 - d for d = 0 to 7 (46 of 99 since 4fc0a4c,
which parks the other channels at the last priority). It is a listed miss
(``make directed-misses``, signoff/pending).

``make directed`` passes all 38 runs on c5a623e, and at seeds 8 and 9 on
40a2c17. ``make directed-misses``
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

W18: the record
---------------

``signoff run signoff/ulpa.toml -j 12 --only bench,size,layout,timing
--record`` on the build of R23, from 05:15 to 06:49 UTC, beside the own
scripts, a proof and the padding stepping's build. Every group that ran
passed, and the run wrote the 15 figures of the ``ulpa`` row of
runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 2393 s
    PASS  clocks       16 of 16 items passed, 5224 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.00213 hold_slack_ns=0.000476 timed_endpoints=95969 exceptions=17 excepted_endpoints=11125 ...

The worst setup slack is +2.1 ps, in the func mode at SS on a path from a
channel's LCG register into the context's LCG totals (+51.4 ps at TT,
+45.5 ps at FF); revision 2.2 had +15.6 ps. The worst hold is +0.5 ps, in
the shift mode at FF on ``rst_grant_n`` into the first stage of the grant
clock's reset synchronizer (func: +7.6 ps at FF); revision 2.2 had +7.8
ps. Both meet the bars with the sign-off's 5% OCV and 30 ps of setup
uncertainty counted, but with less margin than revision 2.2; no repair
was made, since it would have needed a new layout and record. Power 87.58
mW, IR drop 0.306% on VDD and 0.322% on VSS, clock slew 29.3 ps, port skew
6.9 ps (func, SS, ``clk_core``) and 10.2 ps in shift. The endpoints under
an exception are 11,125 (revision 2.2: 11,121), and the synthesized cells
120,986 as the sign-off counts them.

The padding rule's stepping
---------------------------

``make padding`` on a second clean clone (8fc0815) whose final DEF is
R23's byte for byte, 8 threads, 05:48 to 06:03 UTC: 17 spare gates from
three groups, 36 nets changed, 5 routed anew, two pins moved, 0 router
violations (doc/spares.rst, The padding rule's stepping). The own scripts
of ``make signoff``'s padding part then passed, each fault twin failing its
bad input:

=============================  ==================================================
Script                         Result
=============================  ==================================================
padding-bench                  39 directed runs pass on the patched tree,
                               ``padding_rule`` among them
padding-bench-fault            ``padding_rule`` fails on the base RTL
check-layout                   5 passed on the stepping's DEF
scan-sim                       every chain shifts on the stepping's netlist
check-base-layers              15 layers below M1 and 332,890 placements
                               identical to the base, 407 s
check-base-layers-fault        a moved cell fails 14 layers
respin-eco-held                332,890 components, 501 pins and 143,469 nets
                               as in the base, 36 of them rerouted
respin-eco-held-fault          a moved cell and a moved wire each fail
respin-eco-map-fault           a wrong gate and a pin left behind each fail
respin-eco-paths               setup through the two moved pins +73.7 ps at
                               SS and +482.5 ps at FF at the worst
respin-eco-equiv-synth         the patched RTL's synthesis equals that RTL
respin-eco-equiv-synth-fault   no answer (exit 2) for the base's synthesis
                               against the patched RTL, counted as caught
=============================  ==================================================

The stepping's sign-off run, which would write its record on revision
2.3, has not been made.

Other runs on R23's layout
--------------------------

``make prove-mutant-16`` (the trimmer's reset value of ``visit``) passed on
revision 2.3's RTL, by k-induction, in 1 h 34 min 44 s at low priority
beside the runs above. ``make views`` passed on the second clone
(doc/integration.rst, Hand-off views).
