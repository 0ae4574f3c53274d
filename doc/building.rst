Building the block
==================

Everything is built by make from a clean checkout, with ``build`` a link
to an empty folder outside the checkout (a cache folder keeps the results
between sessions). Each stage writes into ``build/ulpa``, keeps a database
of its own and reruns only when the content of its inputs changes.

Revisions
---------

The checkout builds revision 2.3, the design in rtl/, with its layout
(``make final``) and its sign-off configuration ``signoff/ulpa.toml``.
``make signoff`` builds it to GDS, runs the project's own checks and then
the sign-off command. ``SIGNOFF_PADDING=1`` adds, after the base, the same
for the padding rule's metal-only stepping on revision 2.3's spare cells
(``make padding``, ``signoff/ulpa_padding.toml``), whose record on this
revision is not written yet. Revision 2.2 builds and signs off at commit
9a720c5. The times are in the README.

Stages are redone when the content of their inputs changes, and the
command line, with its thread count, is one of them: a target run with
another ``LAYOUT_THREADS`` than the layout was built with rebuilds the
layout from the floorplan. Use the same thread count in a build folder
that another run is reading.

The first base and the six revisions of its metal stepping (releases 1.0
to 1.3) build at commit 4a9959a, where ``make signoff`` builds them all.
Their patches (eco/, eco/all_layer), ECO scripts (flow/respin_eco.tcl and
the flow/eco_*.py maps), make includes (tools/respin.mk,
tools/respin_eco.mk) and sign-off configurations (signoff/ulpa_respin*.toml)
stay in this checkout for reference. The padding rule's stepping reuses
eco/padding_rule.patch, brought to revision 2.3, with flow/respin_eco.tcl,
flow/eco_map.py and tools/respin_eco.mk (through tools/padding.mk); no
other target reads them, and the other patches no longer apply to rtl/,
which already holds their changes.

Make targets
------------

==================================  ==================================================
Target                              What it does
==================================  ==================================================
``make synth``                      synthesis at the slow corner
``make place``                      floorplan, scan, spares, port buffers, placement
``make final``                      clock trees, global and detailed routing, the ECO
                                    stage, fill and the GDS
``make route-timing``               extracted timing and the trimmer loop at SS and FF
``make picture``                    the pictures of the placed and routed layout
``make picture-small``              the small routed picture of the README
``make spare-map``                  the spare map of the routed layout
``make equiv``                      equivalence of the synthesized netlist with the RTL
``make equiv-placed``               equivalence of the placed netlist with the RTL
``make early``                      early sign-off on the placed DEF
``make check-floorplan``            the floorplan and scan check
``make check-layout``               utilization, SLVT share, spares, spare flops and
                                    pins, routed
``make check-clock``                clock insertion delay and skew at SS and FF
``make fanout-report``              the widest nets of the routed layout;
                                    ``make check-fanout`` holds them to the block's
                                    limit
``make xcheck``                     four-state simulation, no unknown control output
``make scan-sim``                   scan shift through every chain
``make bench``                      the testbench through the sign-off command
``make directed``                   the directed runs of the extra bench, each alone
``make bench-channels``             the testbench at 28 and 32 channels, on copies
``make views``                      the hand-off views
``make model``                      the Murphi models (outside CI)
``make prove-first-pending``        the proof that a grant starts only in a cycle
                                    that pushes a command (outside CI, seconds)
``make prove-mutants``              miter proofs of the surviving mutants (outside CI;
                                    90 proved on revision 2.2, 16 on revision 2.3,
                                    0 undecided)
``make prove-assumptions``          proofs of the miters' assumptions on neighbour
                                    units (outside CI; passed on revision 2.2)
``make head-wait``                  the assembler alone under random traffic: no plan
                                    of the head command alone waits (outside CI,
                                    seconds)
``make prove-head-wait``            the same property by k-induction, undecided
                                    (outside CI, 2 min)
``make directed-misses``            the directed runs that fail, listed in
                                    signoff/pending; ``DIRECTED_PLUSARGS``
                                    passes plusargs such as ``+seed=7`` to every run
``make trace-bubbles``              a run (``TRACE_TEST``, scratch_bubbles by default)
                                    with a monitor that names the stall behind each
                                    bubble inside a MAC PDU
``make grant-latency-report``       the grant FIFO's write pointer against the grant
                                    latency bound at SS and FF;
                                    ``check-grant-latency`` fails on a negative slack
``make signoff``                    the layout to GDS, the own checks and the whole
                                    sign-off run
==================================  ==================================================

Each ``check-*`` and simulation target has a ``-fault`` twin that feeds the
check a bad input and fails unless the check fails.
