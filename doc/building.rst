Building the block
==================

Everything is built by make from a clean checkout, with ``build`` a link
to an empty folder outside the checkout (a cache folder keeps the results
between sessions). Each stage writes into ``build/ulpa``, keeps a database
of its own and reruns only when the content of its inputs changes.

Revisions
---------

The block has seven revisions: the base and six revisions of the metal
stepping. Each stepping revision is a chain of metal-only ECOs on the
routed base, one for each patch in ``eco/`` that it takes, applied in the
order ``underrun_flag``, ``publish_margin_stop``, ``grant_marks``,
``padding_rule``. ``RESPIN_WITH`` picks the patches, and the folder names
join them with ``+``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Build
     - Sign-off configuration
   * - Base
     - ``make final``
     - ``signoff/ulpa.toml``
   * - Flag, fix and grant FIFO counts (release 1.3)
     - ``make respin RESPIN_WITH="underrun_flag publish_margin_stop grant_marks"``
     - ``signoff/ulpa_respin_1_3.toml``
   * - Flag, fix, grant FIFO counts and padding rule (release 1.3)
     - ``make respin``
     - ``signoff/ulpa_respin_1_3_padding.toml``
   * - Flag and fix (release 1.2)
     - ``make respin RESPIN_WITH="underrun_flag publish_margin_stop"``
     - ``signoff/ulpa_respin_fixes.toml``
   * - Flag, fix and padding rule (release 1.2)
     - ``make respin RESPIN_WITH="underrun_flag publish_margin_stop padding_rule"``
     - ``signoff/ulpa_respin_fixes_padding.toml``
   * - Flag alone (release 1.1)
     - ``make respin RESPIN_WITH=underrun_flag``
     - ``signoff/ulpa_respin_flag.toml``
   * - Flag and padding rule (release 1.1)
     - ``make respin RESPIN_WITH="underrun_flag padding_rule"``
     - ``signoff/ulpa_respin.toml``

``make respin`` also writes the patched copy of the checkout
(``build/ulpa/respin/tree_<patches>``), with the list of its patches in
``eco/applied``, and its design file, which the revision's sign-off
configuration reads. In such a copy ``make directed`` takes the runs of the
faults that its patches mend and ``make directed-misses`` leaves them out.
A revision's ECO steps are shared with every revision that starts with the
same patches, so a build of all four makes the flag's step once.

``make signoff`` builds all seven, runs the project's own checks on the
base and the two revisions of release 1.3, compares the four revisions of
releases 1.1 and 1.2 with a build of the commit of release 1.2
(``make check-respin-release``), and runs the sign-off command on the base
and the two revisions of release 1.3, one after the other.
``SIGNOFF_1_2=1`` and ``SIGNOFF_1_1=1`` add the own checks and the
sign-off of the revisions of those releases. The times are in the README.

The fixes that wait for an all-layer revision are patches in
``eco/all_layer``, each applied alone to the tree with the flag; ``make
all-layer-gates`` counts their logic.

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
``make equiv``                      equivalence of the synthesized netlist with the RTL
``make equiv-placed``               equivalence of the placed netlist with the RTL
``make early``                      early sign-off on the placed DEF
``make check-floorplan``            the floorplan and scan check
``make check-layout``               utilization, SLVT share, spares, spare flops and
                                    pins, routed
``make check-clock``                clock insertion delay and skew at SS and FF
``make fanout-report``              the widest nets of a routed revision
                                    (``FANOUT_LAYOUT``); ``make check-fanout`` holds
                                    them to the block's limit
``make xcheck``                     four-state simulation, no unknown control output
``make scan-sim``                   scan shift through every chain
``make bench``                      the testbench through the sign-off command
``make directed``                   the directed runs of the extra bench, each alone
``make bench-channels``             the testbench at 28 and 32 channels, on copies
``make views``                      the hand-off views of the seven revisions
``make check-base-layers``          the layers below M1 of two GDS files, compared
``make check-base-release``         the base against a fresh build of release 1.0's
                                    commit: DEF and netlist byte for byte, every
                                    layer of the GDS
``make respin-tree``                a copy of the checkout with the respin patches
                                    applied in order (``RESPIN_WITH`` picks some)
``make respin-bench``               the bench and directed runs on that copy
``make respin-gates``               gate counts of the respin patches in eco/
``make respin``                     the patched tree, its design file and the respin's
                                    ECOs on the routed base (``make respin-layout``)
``make respin-scripts``             the own checks of one respin: layout, scan shift,
                                    base layers, spare map, fanout and the
                                    equivalence of its synthesis with its RTL
``make respin-spare-map``           the spare map with the respin's used groups and
                                    changed wires
``make respin-picture``             the routed picture of the respin
``make respin-signoff``             the sign-off command on the respin's configuration
``make model``                      the Murphi models (outside CI)
``make prove-first-pending``        the proof that a grant starts only in a cycle
                                    that pushes a command (outside CI, seconds)
``make prove-mutants``              miter proofs of the surviving mutants (outside CI)
``make prove-assumptions``          proofs of the miters' assumptions on neighbour
                                    units (outside CI, seconds)
``make head-wait``                  the assembler alone under random traffic: no plan
                                    of the head command alone waits (outside CI,
                                    seconds)
``make prove-head-wait``            the same property by k-induction, undecided
                                    (outside CI, 2 min)
``make directed-misses``            the directed runs that fail on the released RTL,
                                    listed in signoff/pending; ``DIRECTED_PLUSARGS``
                                    passes plusargs such as ``+seed=7`` to every run
``make trace-bubbles``              a run (``TRACE_TEST``, scratch_bubbles by default)
                                    with a monitor that names the stall behind each
                                    bubble inside a MAC PDU
``make all-layer-gates``            gate counts of the fixes in eco/all_layer
``make check-respin-release``       the revisions of releases 1.1 and 1.2 against a
                                    build of the commit 343be0d of release 1.2,
                                    final DEF and netlist
``make grant-latency-report``       the grant FIFO's write pointer against the grant
                                    latency bound at SS and FF, on the revision that
                                    ``GRANT_LATENCY_LAYOUT`` names (the base by
                                    default); ``check-grant-latency`` fails on a
                                    negative slack
``make grant-latency-revisions``    that report on the base and every revision
``make signoff``                    the seven revisions to GDS, the own checks and the
                                    whole sign-off run of the base and the two
                                    revisions of release 1.3 (``SIGNOFF_1_2=1`` and
                                    ``SIGNOFF_1_1=1`` add those of the earlier
                                    releases)
==================================  ==================================================

Each ``check-*`` and simulation target has a ``-fault`` twin that feeds the
check a bad input and fails unless the check fails.
