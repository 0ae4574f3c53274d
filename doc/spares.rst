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
   :alt: Spare groups of revision 2.3 over the cell density, all free

The picture is revision 2.3 as laid out by R23 (runs/revision_2_3.rst),
drawn by the command above. Grey is the cell
density, the boxes are the macros and thin lines bound the regions. Blue
squares are free groups; none is used yet. The black cross is the centre
of the trimmer's loop registers, where the padding rule would land.

Groups by region
----------------

The trimmer loop row gives the farthest of the 18 loop registers instead
of a cell of an area. The macro halo is the 2 um halo band above the macro
block, which no region holds. The figures are those of ``make spare-map``
on the build of R23.

============  ======  ===========  =====  ==========  ==================
Region        Groups  Free groups  Cells  Kinds free  Farthest cell (um)
============  ======  ===========  =====  ==========  ==================
channels      26      26           338    11 of 11    22.4
west strip    42      42           546    11 of 11    10.6
north band    175     175          2275   11 of 11    9.9
trimmer loop  2       2            26     11 of 11    5.0
macro halo    0       0            0      none        11.2
whole core    245     245          3185   11 of 11    22.4
============  ======  ===========  =====  ==========  ==================

The two trimmer groups, ``spare_243`` and ``spare_244``, stand 2.5 and
2.1 um from the centre of the loop's 18 registers, at (130.0, 112.9) um.

The channels hold 26 groups instead of ten. Placement pairs each bottom
macro with every other one less than two channel widths away, so besides
the five channels it also takes eight 34.7 um spans that reach over one
macro column. The two groups set at the middle of such a span land in the
channel beside that column, against its edge, so the outer channels hold
four groups and the three inner ones six. The farthest cell of the core is
a channel cell, 22.4 um from a group.

``make check-layout`` on the build of R23 prints ``5 passed, 0
failed``, with these two lines::

   PASS spares: 245 groups, 2.04% of the cell area, every cell within 22.4 um, trimmer loop 2.1 and 2.5 um away
   PASS spare flops: 490 on ungated clk_core leaves, 490 on scan chains, of 490 in 245 groups; 222 leaves, 16 chains of 23388 flops traced from scan_in to scan_out

The spare maps of the first base's stepping, with the groups that each of
its revisions used, are those of commit 4a9959a.

The padding rule's stepping
---------------------------

The padding rule (eco/padding_rule.patch) changes the trimmer's
``cut_fits`` from ``r_in >= header + 3`` to ``r_in >= header + 10``.
``make padding`` makes it on spare cells of the routed layout of this
checkout and writes the stepping to ``build/ulpa/padding``, with its GDS,
the patched tree and the synthesis of the patched RTL. The map finds the
kept net ``u_trimmer.cut_fits`` and its complement, proves the new compare
over all 2,097,152 assignments of its 21 cut bits, and moves the two pins
that read the old compare: ``_209204_/A2`` to the new complement and
``_204573_/B`` to the new signal. The inverter ``_160864_``, which gave
the old complement to ``_209204_/A2``, is left without a load.

The new compare takes 17 gates from three groups: both trimmer groups and
``spare_99`` in the north band. The ECO changes 36 nets and routes 5 of
them anew, with no router violation and no antenna fault, and every cell,
pin, supply wire and other net stays as in the base.

.. image:: images/spares_padding.png
   :width: 800
   :alt: Spare groups of revision 2.3 with the padding rule: three groups at the trimmer's loop used, all others free

The picture is drawn by ``make padding-spare-map`` on a build of this
revision whose final DEF is R23's (runs/revision_2_3.rst). Red squares are
the used groups and orange lines the wires of the changed nets. The table
below is that run's.

============  ======  ===========  ==========  ===============================================================  ==================
Region        Groups  Free groups  Used cells  Used by kind                                                     Farthest cell (um)
============  ======  ===========  ==========  ===============================================================  ==================
channels      26      26           0           none                                                             22.4
west strip    42      42           0           none                                                             10.6
north band    175     174          1           1 AND2                                                           12.9
trimmer loop  2       0            16          2 AND2, 2 AOI22, 3 INV, 2 NAND2, 2 NOR2, 2 OAI22, 2 OR2, 1 XOR2  9.8
whole core    245     242          17          3 AND2, 2 AOI22, 3 INV, 2 NAND2, 2 NOR2, 2 OAI22, 2 OR2, 1 XOR2  22.4
============  ======  ===========  ==========  ===============================================================  ==================

Setup through the moved pins, by the router on its extraction with the
constraints of sign-off's func mode (``make respin-eco-paths``), is given
below. The layout's constraints keep 130 ps more at the decision
registers, and the change spends 112.9 ps of the 186.6 ps that the base
left at ``_209204_/A2``, so it stays within that reserve. The layout's
own bound, which counts the reserve on top, reads -56.3 ps there after
the change, and the func mode holds.

========================  ==============  ==============  ==============  ==============
Pin                       Base, SS        Padding, SS     Base, FF        Padding, FF
========================  ==============  ==============  ==============  ==============
``_209204_/A2``           +186.6 ps       +73.7 ps        +523.2 ps       +482.5 ps
``_204573_/B``            +239.5 ps       +130.0 ps       +560.1 ps       +523.0 ps
========================  ==============  ==============  ==============  ==============

The worst path of each runs from the grant FIFO's read count
(``u_grant_cdc.read_count[1]``) into the trimmer's command and cut
registers. The block's worst setup at SS is the ``ks_ready`` feedthrough
in both layouts (-9.0 ps), which the router reads without the
reconvergence credit that sign-off gives.

On revision 2.3 the stepping's own scripts passed (runs/revision_2_3.rst);
its sign-off run with ``--record``, which would write its record, has not
been made, so ``make signoff`` leaves it out by default. On revision 2.2
the stepping took 18 gates of four groups and was signed off by W17
(runs/revision_2_2.rst).
