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

The spare map shows which groups a metal change has taken and how far
each cell still is from a free group. It is drawn from the routed DEF by
``flow/spare_map.py``, which rebuilds the regions from the macro positions
as placement does, with each channel taken as the gap between neighbouring
macros. It reads the used cells from the wiring of a changed layout's DEF
(``SPARE_MAP_RESPIN``), or from a list of cell names:

.. code-block:: sh

   make spare-map SPARE_MAP_PICTURE=doc/images/spares.png

The script prints the tables below as reStructuredText, names the DEF it
read, and fails if a spare cell of the changed layout stands elsewhere than
in the routed one. A gate is used once one of its inputs leaves the
group's tie nets or its output drives a net. A flop is used once its D
does, and a tie once its net reaches a cell outside its group. A group
with any used cell no longer counts as free. Distances run from the centre
of each standard cell to the centre of the nearest free group.

.. image:: images/spares.png
   :width: 800
   :alt: Spare groups of revision 2.2 over the cell density, all free

The picture is revision 2.2 as laid out by R22 (runs/revision_2_2.rst),
whose final DEF the release run builds, drawn by the command above. Grey is the cell
density, the boxes are the macros and thin lines bound the regions. Blue
squares are free groups; none is used yet. The black cross is the centre
of the trimmer's loop registers, where the padding rule would land.

Groups by region
----------------

The trimmer loop row gives the farthest of the 18 loop registers instead
of a cell of an area. The macro halo is the 2 um halo band above the macro
block, which no region holds. The figures are those of ``make spare-map``
on the build of R22.

============  ======  ===========  =====  ==========  ==================
Region        Groups  Free groups  Cells  Kinds free  Farthest cell (um)
============  ======  ===========  =====  ==========  ==================
channels      26      26           338    11 of 11    22.4
west strip    42      42           546    11 of 11    10.6
north band    175     175          2275   11 of 11    10.1
trimmer loop  2       2            26     11 of 11    7.9
macro halo    0       0            0      none        11.1
whole core    245     245          3185   11 of 11    22.4
============  ======  ===========  =====  ==========  ==================

The two trimmer groups, ``spare_243`` and ``spare_244``, stand 2.2 um
from the centre of the loop's 18 registers, at (122.6, 112.2) um.

The channels hold 26 groups instead of ten. Placement pairs each bottom
macro with every other one less than two channel widths away, so besides
the five channels it also takes eight 34.7 um spans that reach over one
macro column. The two groups set at the middle of such a span land in the
channel beside that column, against its edge, so the outer channels hold
four groups and the three inner ones six. The farthest cell of the core is
a channel cell, 22.4 um from a group.

``make check-layout`` on the build of R22 prints ``5 passed, 0
failed``, with these two lines::

   PASS spares: 245 groups, 2.04% of the cell area, every cell within 22.4 um, trimmer loop 2.2 and 2.2 um away
   PASS spare flops: 490 on ungated clk_core leaves, 490 on scan chains, of 490 in 245 groups; 222 leaves, 16 chains of 23409 flops traced from scan_in to scan_out

The spare maps of the first base's stepping, with the groups that each of
its revisions used, are those of commit 4a9959a.
