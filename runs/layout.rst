Clock tree and routing runs
==========================

These runs go on from a placed database through ``make cts``, ``grt``,
``droute`` and ``final``. Timing is the router's own, at SS for setup and
FF for hold, with the clocks propagated and the SDC read again after the
tree, on estimated wires after the tree and on global routes after global
routing. Hold is repaired at FF with a 5 ps margin.

C1 to C3: the first trees (placement P5, 9db8bfe)
-------------------------------------------------

C1 built an LVT tree (BUFx4 to BUFx12f, clusters of 20) and hung each
macro's clock gate on the tree net whose arrival looked 60 ps early. Hold
repair needed 9,265 buffers. The RTL's ICGx1 in front of each macro took
about 200 ps from CLK to GCLK at SS, so every macro came 90 to 180 ps after
the registers instead of before them, and hold into the bank registers
failed everywhere. C2 sized the macro gates to ICGx4. Hold buffers fell to
542, and setup failed only on the port feedthroughs::

    Startpoint: ks_first (input port clocked by clk_core)
    Endpoint: ks_ready (output port clocked by clk_core)
     436.9 ^ ...rdata[19]$_DFFE_PP_/CLK        (launch reference, late)
      44.5 ^ remap16187/Y (OAI21x1_ASAP7_75t_L)
    1377.0 ^ ...rdata[19]$_DFFE_PP_/CLK        (capture reference, early)
     -46.7   slack (VIOLATED)

The port budgets count from the clock at a register near the mean
arrival, and the early and late readings of that clock path differ by
5% of its 437 ps each way, with no reconvergence credit. From ``ks_first``
to ``ks_ready`` the budgets leave 70 ps, of which the clock took 60.

C3 built the tree from SLVT BUFx12f, BUFx16f and BUFx24 in clusters of 40
(trials of four buffer sets, clock tree alone):

=======================================  ===================
Tree                                     Latency at SS (ps)
=======================================  ===================
LVT x4 to x12f, clusters of 20           330 to 344
LVT x12f to x24, clusters of 30          304 to 325
SLVT x4 to x12f, clusters of 20          260 to 289
SLVT x12f to x24, clusters of 40         250 to 270
=======================================  ===================

The port paths then missed setup by 18 ps, and ``ks_first`` to ``ks_ready``
missed hold by 14 ps at FF. Since no buffer can widen a 70 ps window that
both checks shrink, the keystream discard after a reset was changed so
that ``ks_first`` reaches no ready (c0c6964).

R1 and R2: to GDS (placements P6 and P7)
----------------------------------------

R1 (4d14337, with the assembler change) met setup after the tree on every
path but the two ``ks_first`` paths (-11.0 ps), and routed globally with
three gcell edges over capacity, all with free tracks. R2 (c0c6964) met
setup at global route (+3.4 ps) and went to GDS. Hold failed only on the
two remaining feedthroughs at FF::

    Startpoint: ks_valid (input port clocked by clk_core)
    Endpoint: sdu_ready (output port clocked by clk_core)
     166.9 ^ spare_191_flop_0/CLK      (launch reference, early)
      16.3 v _178342_/Y (AO332x2_ASAP7_75t_SL)
     202.2     data required time      (capture reference, late, + 8 ps)
     -15.9   slack (VIOLATED)

Here the clock readings differ by 27 ps at FF, so the path needs 35 ps at
FF, while setup allows it 79 ps at SS. The cells' SS to FF delay ratio is
about 2.5, so no sizing or delay cell meets both; the hold repair left it.

The router left eight M4 spacing faults, one in each staging column, all
at the pin ``rd_out[0]`` at the bottom of the upper macro, which abutted
the lower one. R3 put the two macros of a column 1.08 um apart and routed
without a fault.

R4 to R6: macro clocks ahead of the registers
---------------------------------------------

The plan tapped each macro gate about 60 ps ahead of the register mean.
Three ways of picking the tap net were tried, each with a second pass that
used the gate delay measured on the first:

===========================================================  ===============
Tap choice                                                   Macro lead (ps)
===========================================================  ===============
Buffer output arrival, gate where placement left it (R2)     -94 to +61
Buffer input arrival, gate beside the macro clock pin (R5)   -91 to +63
As R5, after setup repair, reach 120 um (R6)                 -105 to +87
===========================================================  ===============

R4 is not in the table: its script also offered nets of ``clk_grant`` and
hung three macros on them, which R5 fixed. A gate hung on an upper net
loads it and moves its arrival, and the gate itself takes about 65 ps at
SS, so the second pass chased a moving target. R7 leaves the gates on the
tree, which balances each macro behind its gate with the registers.

R7: balanced macros (09197a7)
-----------------------------

Macro clocks lie within 20 ps of the register mean. Hold repair added
2,847 buffers after the tree and 1,109 more on the global routes. The
router finished with no faults in 21 s.

========================  ==============  ==============
Figure                    R3              R7
========================  ==============  ==============
Macro clock lead at SS    -77 to +90 ps   -20 to +2 ps
Routing faults            0               0
Utilization               52.6%           52.8%
SLVT share of cells       10.4%           10.3%
Insertion at SS           288 to 367 ps   290 to 326 ps
Register skew at SS       79 ps           36 ps
========================  ==============  ==============

All figures of this table are from the project's own checks on the routed
DEF and the tree's DEF. R3's timing reports were not kept. At global route
R7 has +3.1 ps of setup slack and -16.2 ps of hold slack, the hold misses
being the two feedthroughs from ``ks_valid`` to ``sdu_ready`` and from
``sdu_first`` to ``ks_ready``, which stay open.
