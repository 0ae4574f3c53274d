Spare cells
===========

The routed layout carries 245 spare groups for metal-only changes. A group
is one row of 13 cells: two SDFHx1 scan flops, NAND2, NOR2, AND2, OR2,
XOR2, AOI22, OAI22, two inverters, TIEHI and TIELO. Every gate input sits
on the group's own low tie (``spare_<N>_low``). The flops are clocked from
ungated ``clk_core`` leaves and are on the scan chains, so a change
connects only their D and output. Placement puts groups in the macro
channels, on a grid in the west strip beside the macro block and in the
north band above it, and two beside the trimmer's remaining-byte loop,
where the padding rule lands. The cell names are ``spare_<N>_<role>``,
with the trimmer groups numbered last.

The spare map shows which groups a respin has taken and how far each cell
still is from a free group. It is drawn from the base DEF by
``flow/spare_map.py``, which rebuilds the regions from the macro positions
as placement does, with each channel taken as the gap between neighbouring
macros. It reads the used cells from the respin DEF, or from a list of
cell names:

.. code-block:: sh

   make spare-map
   make respin-spare-map SPARE_MAP_PICTURE=doc/images/spares.png

The script prints the tables below as reStructuredText, names the DEF it
read, and fails if a spare cell of the respin stands elsewhere than in the
base. A gate is used once one of its inputs leaves the group's tie nets or
its output drives a net. A flop is used once its D does, and a tie once its
net reaches a cell outside its group. A group with any used cell no longer
counts as free. Distances run from the centre of each standard cell to the
centre of the nearest free group.

.. image:: images/spares.png
   :width: 800
   :alt: Spare groups of the base layout over the cell density, with the seven groups and the wires that the respin used

The picture is the base layout R15 with the cells that the delivered
respin uses, both changes of the next stepping stacked, as the release run
R1.0 (commit fef39d7, runs/release.rst) built them, drawn by ``make
respin-spare-map SPARE_MAP_PICTURE=doc/images/spares.png``. The pictures
drawn on the builds of R1.0 and of the release run R1.1 (commit 6e7365f,
runs/release_1_1.rst) are byte for byte the one committed. Grey is the cell density, the
boxes are the macros and thin lines bound the regions. Blue squares are
free groups and red rings the used ones. Orange lines are the routed wires
of the 60 nets that the two ECO steps changed. The black cross is the
centre of the trimmer's loop registers.

The flag-alone revision, the stepping that carries the underrun flag
without the padding rule, is the first ECO step of the delivered respin,
so it uses the flag's 11 cells and leaves both trimmer-loop groups free.
Its map (``make respin-spare-map RESPIN_WITH=underrun_flag``, drawn on the
build of R1.1) is this picture:

.. image:: images/spares_flag.png
   :width: 800
   :alt: Spare groups of the base layout with the five groups and the wires that the flag-alone revision used

The revisions of release 1.2 add the fix of the underrun view on 20 more
cells of eight groups in the north band (52, 53, 54, 59, 60, 61, 67 and
88), between the flag's groups and the trimmer. Its ECO keeps the two
groups beside the trimmer's loop free (``ECO_KEEP_LOOP_GROUPS``), so the
padding rule takes them as before. The revision with the fix and the
padding rule uses 49 cells of 15 groups; its map, drawn by ``make
respin-spare-map RESPIN_WITH="underrun_flag publish_margin_stop
padding_rule" SPARE_MAP_PICTURE=doc/images/spares_fixes_padding.png`` on
the build of commit 89c229d, is this picture:

.. image:: images/spares_fixes_padding.png
   :width: 800
   :alt: Spare groups of the base layout with the fifteen groups and the wires that the revision with the fix and the padding rule used

The revisions of release 1.3 add the repair of the grant FIFO's count
entries on 23 more cells of seven groups in the west of the north band
(44, 50, 51, 57, 58, 65 and 66), beside the grant crossing near the west
pins. The revision without the padding rule uses 54 cells of 20 groups,
and the one with it 72 cells of 22 groups. In both, the farthest cell is
now 28.6 um from a free group, in the north band where the ECOs took 20
groups, against 25 um for the base's seeding; the other regions keep
every cell within 22.5 um. The map of the revision with the padding rule,
drawn by ``make respin-spare-map
SPARE_MAP_PICTURE=doc/images/spares_1_3_padding.png`` on the build of
commit e8966a8, is this picture:

.. image:: images/spares_1_3_padding.png
   :width: 800
   :alt: Spare groups of the base layout with the twenty-two groups and the wires that the revision of release 1.3 with the padding rule used

The routed delivered respin, drawn by ``make respin-picture`` as the base
is drawn, looks like the base, since only 60 nets differ:

.. image:: images/ulpa_respin_final.png
   :width: 800
   :alt: Routed respin: the layout of the base, with the changed nets among the wires

Groups by region
----------------

The trimmer loop row gives the farthest of the 18 loop registers instead
of a cell of an area. The macro halo is the 2 um halo band above the
macro block, which no region holds. The columns come from ``make
spare-map`` on the base DEF of R15 and from ``make respin-spare-map`` with
each respin's DEF, on the builds of the release runs R1.0 and R1.1, which
gave the same tables.

============  ======  =====  =======  ==========  ==========  ==========  ==========  ==========
Region        Groups  Kinds  Used,    Used,       Used,       Farthest,   Farthest,   Farthest,
                             base     flag        both        base (um)   flag (um)   both (um)
============  ======  =====  =======  ==========  ==========  ==========  ==========  ==========
channels      26      11     0        0           0           22.5        22.5        22.5
west strip    42      11     0        0           0           10.8        10.8        10.8
north band    175     11     0        11 in 5     11 in 5     10.1        15.4        15.4
trimmer loop  2       11     0        0           18 in 2     4.8         4.8         7.7
macro halo    0       none   none     none        none        11.3        11.3        11.3
whole core    245     11     0        11 in 5     29 in 7     22.5        22.5        22.5
============  ======  =====  =======  ==========  ==========  ==========  ==========  ==========

The respin uses 29 cells of 7 groups, and 238 groups stay free:

================  ==========================================  ===============================
Change            Cells                                       Groups (region, distance from
                                                              the loop centre)
================  ==========================================  ===============================
Underrun flag     10 gates (1 INV, 2 NOR2, 2 NAND2, 2 OR2,    spare_74, 95, 130, 151, 174
                  2 AND2, 1 AOI22) and the flop               (north band, 12.7 to 200.3 um)
                  ``spare_130_flop_1``
Padding rule      18 gates (2 each of AND2, AOI22, NAND2,     spare_243 and spare_244
                  NOR2, OAI22, OR2, XOR2, and 4 INV)          (trimmer loop, 2.6 and 2.4 um)
================  ==========================================  ===============================

The flag's gates each took a free group near the cells that they
connect, in the trimmer, the status unit and the assembler's output
register, so they spread over the north band. A refinement of that choice
keeps the long nets on the AND2x2 and OR2x2 gates, after a NAND2x1 left
100 um from its load broke the slew limit in sign-off run W6; its flop sits on an
ungated ``clk_core`` leaf and on scan chain 4. The padding rule took both
groups beside the trimmer loop, so the loop has no free gate of those
kinds left within 7.7 um; the loop region keeps its flops and ties, and
every kind is still free in the north band around it. The compare net
``u_trimmer.cut_fits`` keeps its driver and loses its loads, so it has no
wire in the respin.

The channels hold 26 groups instead of ten. Placement pairs each bottom
macro with every other one less than two channel widths away, so besides
the five channels it also takes eight 34.7 um spans that reach over one
macro column. The two groups set at the middle of such a span land in the
channel beside that column, against its edge, so the outer channels hold
four groups and the three inner ones six. The farthest cell of the core is
still a channel cell, 22.5 um from a group.

The layout check gives the same spare figures for both revisions, since it
measures every group, used or not. ``make check-layout`` on R15 and ``make
check-layout LAYOUT_CHECK_DEF=build/ulpa/respin/eco_underrun_flag+padding_rule/final.def``
on the respin each print ``5 passed, 0 failed`` in the release run R1.0,
with these two lines on both revisions::

   PASS spares: 245 groups, 2.11% of the cell area, every cell within 22.5 um, trimmer loop 2.4 and 2.6 um away
   PASS spare flops: 490 on ungated clk_core leaves, 490 on scan chains, of 490 in 245 groups; 230 leaves, 16 chains of 23293 flops traced from scan_in to scan_out
