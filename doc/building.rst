Building the block
==================

Everything is built by make from a clean checkout, with ``build`` a link
to an empty folder outside the checkout (a cache folder keeps the results
between sessions). Each stage writes into ``build/ulpa``, keeps a database
of its own and reruns only when the content of its inputs changes.

Revisions
---------

The block has three revisions. Each respin is a chain of metal-only ECOs on
the routed base, one for each patch in ``eco/``, applied in the order
``underrun_flag``, ``padding_rule``. ``RESPIN_WITH`` picks the patches.

================================  ====================================  ==============================================
Revision                          Command                               Routed layout and GDS
================================  ====================================  ==============================================
Base                              ``make final``                        ``build/ulpa/layout/``
Underrun flag alone               ``make respin RESPIN_WITH=``          ``build/ulpa/respin/eco_underrun_flag/``
                                  ``underrun_flag``
Delivered respin, both changes    ``make respin``                       ``build/ulpa/respin/``
                                                                        ``eco_underrun_flag+padding_rule/``
================================  ====================================  ==============================================

``make respin`` also writes the patched copy of the checkout
(``build/ulpa/respin/tree_<patches>``) and its design file, which the
respin's sign-off configuration reads. The flag's ECO is the first step of
the delivered respin too, so a build of both makes the flag alone as well.
Each respin has its own sign-off configuration: ``signoff/ulpa_respin_flag.toml``
for the flag alone, ``signoff/ulpa_respin.toml`` for both changes.

``make signoff`` builds all three, runs the project's own checks on each and
then the sign-off command on the three configurations, one after the
other; ``SIGNOFF_FLAGS=--release`` holds them to the release bars. The run
times are in the README.

Make targets
------------

==============================  ==================================================
Target                          What it does
==============================  ==================================================
``make synth``                  synthesis at the slow corner
``make place``                  floorplan, scan, spares, port buffers, placement
``make final``                  clock trees, global and detailed routing, the ECO
                                stage, fill and the GDS
``make route-timing``           extracted timing and the trimmer loop at SS and FF
``make picture``                the pictures of the placed and routed layout
``make equiv``                  equivalence of the synthesized netlist with the RTL
``make equiv-placed``           equivalence of the placed netlist with the RTL
``make early``                  early sign-off on the placed DEF
``make check-floorplan``        the floorplan and scan check
``make check-layout``           utilization, SLVT share, spares, spare flops and
                                pins, routed
``make check-clock``            clock insertion delay and skew at SS and FF
``make fanout-report``          the widest nets of a routed revision
                                (``FANOUT_LAYOUT``); ``make check-fanout`` holds
                                them to the block's limit
``make xcheck``                 four-state simulation, no unknown control output
``make scan-sim``               scan shift through every chain
``make bench``                  the testbench through the sign-off command
``make directed``               the directed runs of the extra bench, each alone
``make bench-channels``         the testbench at 28 and 32 channels, on copies
``make views``                  the hand-off views of the three revisions
``make check-base-layers``      the layers below M1 of two GDS files, compared
``make check-base-release``     the base against a fresh build of release 1.0's
                                commit: DEF and netlist byte for byte, every
                                layer of the GDS
``make respin-tree``            a copy of the checkout with the respin patches
                                applied in order (``RESPIN_WITH`` picks some)
``make respin-bench``           the bench and directed runs on that copy
``make respin-gates``           gate counts of the respin patches in eco/
``make respin``                 the patched tree, its design file and the respin's
                                ECOs on the routed base (``make respin-layout``)
``make respin-scripts``         the own checks of one respin: layout, scan shift,
                                base layers, spare map, fanout and the
                                equivalence of its synthesis with its RTL
``make respin-spare-map``       the spare map with the respin's used groups and
                                changed wires
``make respin-picture``         the routed picture of the respin
``make respin-signoff``         the sign-off command on the respin's configuration
``make model``                  the Murphi models (outside CI)
``make prove-first-pending``    the proof that a grant starts only in a cycle
                                that pushes a command (outside CI, seconds)
``make prove-mutants``          miter proofs of the surviving mutants (outside CI)
``make prove-assumptions``      proofs of the miters' assumptions on neighbour
                                units (outside CI, seconds)
``make directed-misses``        the directed runs that fail on the released RTL,
                                listed in signoff/pending
``make signoff``                the three revisions to GDS, the own checks on each
                                and the whole sign-off run of the three
                                configurations
==============================  ==================================================

Each ``check-*`` and simulation target has a ``-fault`` twin that feeds the
check a bad input and fails unless the check fails.
