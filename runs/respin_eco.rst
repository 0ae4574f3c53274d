Metal-only ECO trials
=====================

The padding rule of the next stepping is made on spare cells of a copy of
the routed base by ``make respin-eco`` (``tools/respin_eco.mk``,
``flow/eco_map.py``, ``flow/respin_eco.tcl``). The base layout folder is
only read. Timing below is the router's, on its extraction read back from
SPEF, at SS with the functional SDC alone, which sign-off also reads.

T1: the padding rule on R9
--------------------------

The first trial, on a copy of R9 (RTL of c0c6964, layout SDC of
1d27237), used 18 spare gates from three groups, because the two nearest
did not hold enough of the needed kinds. It routed with no violation and
passed sign-off's frozen and equiv checks against the patched RTL, but
the paths into the trimmer's decision registers fell from +10.1 to
-98.9 ps. R9 kept no reserve there. Moving only the net equal to the old
compare's complement was not enough at first: synthesis also reads two
inner nodes of the comparator, and sign-off's equiv check found 303
decision registers different until every outside pin on a node that reads
both the value and the header was moved as well.

T2: the padding rule on R13
---------------------------

``make respin-eco ECO_NAME=respin_r13 ECO_BASE_REV=HEAD`` at 4d0ff4e, on a
copy of R13, whose layout SDC keeps 130 ps of setup at the decision
registers. The map found the compare ``_101058_`` and its complement
``_101057_``, proved the 37 cut nets against their RTL bits, and proved
the net ``_066180_``, in which synthesis had folded the select of value
bit 17, equal to ``r_in[16] | r_in[17]`` over all states of its 13
register bits::

    PASS proof: the new u_trimmer.cut_fits equals the patched RTL over all 2097152 assignments of 21 cut bits
    mapping: 18 spare gates from 2 groups: 2 AND2, 2 AOI22, 4 INV, 2 NAND2, 2 NOR2, 2 OAI22, 2 OR2, 2 XOR2
    move: _199756_/A3 from _101057_ to eco_17, the complement of the new signal
    move: _199658_/A from _101058_ to eco_16, the new signal

=============================================  ==============  ==============
Figure                                         Base R13        After the ECO
=============================================  ==============  ==============
Spare gates, groups                            -               18, groups 95
                                                               and 244, 1.8
                                                               and 2.2 um from
                                                               the loop
Nets rerouted                                  -               37
Routing violations, antennas                   0, 0            0, 0
Layers below M1, placements                    -               identical,
                                                               325,897
Sign-off frozen: added, removed, resized,      -               0, 0, 0, 0
moved
Sign-off equiv against the patched RTL         -               pass
Through the complement pin ``_199756_/A3``     +214.7 ps       +95.0 ps
Through the compare pin ``_199658_/A``         +233.1 ps       +141.2 ps
Worst setup of the block                       -8.8 ps         -6.6 ps
=============================================  ==============  ==============

The change spends 119.7 ps of the 130 ps reserve. Its worst path runs
from the grant FIFO's read count through value bit 1, which arrives at
476 ps, and then through seven spare gates. The block's worst setup in
both columns is the ``ks_valid`` to ``sdu_ready`` feedthrough, which the
router reads without reconvergence credit and sign-off meets (+32.5 ps in
W3). Sign-off's own timing has not been run on the respin; hold at FF was
read only by hand on the router (registers +9.4 ps, the feedthrough
``sdu_valid`` to ``ks_ready`` -2.1 ps, -0.2 in the base). The
equivalence tool of the project gave no verdict on routed netlists in T1
and was not run here, so the proof of the respin netlist is sign-off's
equiv check.

T3 and T4: the underrun flag on R13
-----------------------------------

``make respin-eco ECO_NAME=respin_flag ECO_BASE_REV=HEAD
ECO_PATCH=underrun_flag`` on a copy of R13. Synthesis merged status beat
1's bit 32 into the assembler's output mux, so no net carries it alone,
and the flag goes into the cone of ``u_assembler.pdu_data[32]``. The flag
is stored in a spare flop that already sits on a ``clk_core`` leaf and a
scan chain, whose D alone is rewired; its QN keeps its chain link.

T3 (9390afa) ORed the flag into the register's D pin. It was proved,
routed and held, but the OR followed the register's AO32 cell on the late
``pdu_ready`` path, about 113 ps, and setup missed by 37.8 ps. A first
placement of its gates in three groups 80 um away missed by 232.8 ps and
loaded ``first_credit_staged`` so that the trimmer's queue registers fell
to -94.6 ps, which taking each gate's nearest free group mended.

T4 (bca45b3) finds, by function, the AO32 input that carries the next
state while the register loads (``_099662_`` on A2 and A3) and ORs the
flag term into that net, proving the AO32 around it over 8,192
assignments of its 13 cut variables. The ``pdu_ready`` term then drops
out of the flag's select.

=============================================  ==============  ==============
Figure                                         Base R13        T4
=============================================  ==============  ==============
Spare cells                                    -               10 gates and
                                                               ``spare_137_flop_0``
Nets rerouted                                  -               25
Routing violations, antennas                   0, 0            0, 0
Layers below M1, placements                    -               identical
Sign-off frozen, equiv against the patched     -               pass, pass
RTL
Setup at ``pdu_data[32]``, SS                  +75.9 ps        +70.1 ps
Hold at ``pdu_data[32]``, FF                   +61.5 ps        +61.5 ps
Worst register hold, FF                        +9.4 ps         +9.4 ps
``sdu_valid`` to ``ks_ready`` hold, FF         -0.2 ps         -1.9 ps
=============================================  ==============  ==============

The feedthrough's own delay is unchanged; its reference register's clock
arrival moved between the two layouts, and the router reads it without
the reconvergence credit that sign-off gives (+22.2 ps in W3). Sign-off's
own timing was not run on T4, and the padding rule has not yet been
stacked on the flag in one database.

The delivered respin: both changes stacked on R15
-------------------------------------------------

``make respin`` (at 7ea2483) writes the patched tree and its design file,
then runs ``make respin-layout``: the underrun flag as an ECO on the base
R15, then the padding rule as an ECO on the flag's routed result, whose
patched RTL is the padding step's base RTL. Each step proves its map,
routes only its changed nets, checks that every other net, cell, pin and
supply wire is held, compares the layers below M1 with the base GDS of R15
and synthesizes its patched RTL for sign-off's equivalence. Timing below
is the router's at SS on its extraction, with the functional SDC alone,
through the pins that each step moved, on the step's own base and after
it. The whole of it took 8 minutes.

=============================================  ========================  ========================
Figure                                         Underrun flag             Padding rule
=============================================  ========================  ========================
Spare cells                                    10 gates from 5 groups    18 gates from
                                               (74, 95, 130, 151, 174)   ``spare_243`` and
                                               and ``spare_130_flop_1``  ``spare_244``
Map proof                                      8,192 assignments of 13   2,097,152 assignments of
                                               cut variables             21 cut bits
Nets rerouted, routed anew                     24, 6                     36, 3
Routing violations, antennas                   0, 0                      0, 0
Held layout (cells, pins, supply, other nets)  pass                      pass
Layers below M1 against the base R15           15 layers and 325,887     15 layers and 325,887
                                               placements identical      placements identical
Through the moved pins, before                 +112.4 ps                 +198.5 ps
Through the moved pins, after                  +90.0 ps                  +74.5 ps
=============================================  ========================  ========================

The flag's gates were first placed each by the cells behind it. In the
respin of 00e7927 that left a NAND2x1 beside the trimmer driving a gate
100 um away, and sign-off's electrical check failed on its slew (W6,
429 ps against 320). Since 7ea2483 a refinement moves a gate, or a gate
with one that reads it, to the free group that lowers the length of the
changed nets weighted by the square of their driver's weakness; it cut
that sum from 1,727 to 1,254 um and put the NAND and the AND after it in
group 95, so that the long nets are driven by OR2x2 and AND2x2. The
router reads at most 191.7 ps of slew on the flag's nets. The table is of
7ea2483.

The flag goes into ``u_assembler.pdu_data[32]`` through the AO32 input that
carries its next state (``_197479_`` A2 and A3), and its flop sits on an
ungated ``clk_core`` leaf and on scan chain 4. The padding rule moves the
two loads of the kept net ``u_trimmer.cut_fits`` (``_199308_/B`` and
``_199310_/B``) to the new compare, and spends 124 ps of the 198.5 that
the base left through them, whose layout SDC keeps 160 ps of uncertainty
at those registers. Sign-off's figures for the delivered respin are those
of the release run R1.0 (runs/release.rst), which rebuilt it from a clean
clone of fef39d7 with the same gates, groups and net counts.
