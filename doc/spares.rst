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
   make spare-map SPARE_MAP_RESPIN=build/ulpa/respin_r13/final.def SPARE_MAP_PICTURE=doc/images/spares.png

The script prints the tables below as reStructuredText, names the DEF it
read, and fails if a spare cell of the respin stands elsewhere than in the
base. A gate is used once one of its inputs leaves the group's tie nets or
its output drives a net. A flop is used once its D does, and a tie once its
net reaches a cell outside its group. A group with any used cell no longer
counts as free. Distances run from the centre of each standard cell to the
centre of the nearest free group.

.. image:: images/spares.png
   :width: 800
   :alt: Spare groups of R13 over the cell density, with the two groups used by trial T2 near the trimmer loop

The picture is R13 with the cells that trial T2 used (Metal-only ECO
trials, section T2). Grey is the cell density, the boxes are the macros and
thin lines bound the regions. Blue squares are free groups and red rings
the used ones. The black cross is the centre of the trimmer's loop
registers.

Groups by region
----------------

The trimmer loop row gives the farthest of the 18 loop registers instead
of a cell of an area. The macro halo is the 2 um halo band above the
macro block, which no region holds.

============  ======  =====  =========  =========  ===============  ===============
Region        Groups  Kinds  Used, R13  Used, T2   Farthest cell,   Farthest cell,
                                                   R13 (um)         T2 (um)
============  ======  =====  =========  =========  ===============  ===============
channels      26      11     0          0          22.4             22.4
west strip    42      11     0          0          10.6             10.6
north band    175     11     0          9          10.1             10.1
trimmer loop  2       11     0          9          7.2              7.5
macro halo    0       none   none       none       11.2             11.2
whole core    245     11     0          18         22.4             22.4
============  ======  =====  =========  =========  ===============  ===============

T2 took nine gates from each of two groups: ``spare_95`` of the north
band, 1.8 um from the loop centre, and ``spare_244`` of the trimmer loop,
2.2 um from it. They are two each of AND2, AOI22, NAND2, NOR2, OAI22, OR2
and XOR2 and four inverters, with no flop or tie. Every kind is still free
in every region, and the loop's nearest free group is now ``spare_243``,
2.3 um from its centre.

The channels hold 26 groups instead of ten. Placement pairs each bottom
macro with every other one less than two channel widths away, so besides
the five channels it also takes eight 34.7 um spans that reach over one
macro column. The two groups set at the middle of such a span land in the
channel beside that column, against its edge, so the outer channels hold
four groups and the three inner ones six. The farthest cell of the core is
still a channel cell, 22.4 um from a group.

The layout check gives the same spare figures for both revisions, since it
measures every group, used or not. ``make check-layout`` on R13 and ``make
check-layout LAYOUT_CHECK_DEF=build/ulpa/respin_r13/final.def`` on T2 each
print ``5 passed, 0 failed``, with these two lines::

   PASS spares: 245 groups, 2.10% of the cell area, every cell within 22.4 um, trimmer loop 1.8 and 2.2 um away
   PASS spare flops: 490 on ungated clk_core leaves, 490 on scan chains, of 490 in 245 groups; 218 leaves, 16 chains of 23293 flops traced from scan_in to scan_out
