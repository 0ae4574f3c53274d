Clock tree and routing runs
===========================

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

R8: ECO stage and a macro hold margin (3a1ec48)
-----------------------------------------------

R7's extracted timing in the router read hold at FF 13 ps short at a few
macro inputs (``wd_in`` and ``addr_in``), where the estimate on global
routes had shown margin. R8 timed the macro clock pins with 20 ps of hold
uncertainty in the tree, global-route and ECO stages, and added the ECO
stage, which extracts the routed wires and repairs with the placed cells
locked. The same miss came back at the same pin::

    Startpoint: u_staging.g_bank[3].u_high.wdata_q[25]$_DFFE_PP_
    Endpoint: u_staging.g_bank[3].u_high.u_macro
      36.3  123.1 ^ ...wdata_q[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      19.9  143.1 v _125922_/Y (INVx1_ASAP7_75t_R)
      50.0  156.0   library hold time
     -13.0   slack (VIOLATED)

On global routes the router estimates this path 2.5 times slower at FF,
clock and data alike (clock-to-output 66 ps against 36 extracted), and
reads +40 ps, so no margin that global routing applies reaches it. The ECO
stage saw only the two port feedthroughs as hold misses: once the
incremental global route starts, repair works on placement estimates
(EST-0328), and a read-back of the same extraction as SPEF gave yet
another reading, with the macro inputs met. Neither reading is the
sign-off's, so ``signoff run --only slack,electrical`` ran on R8
(about 19 minutes). It read this path at +42.3 ps at FF, and every
functional hold check met, the feedthroughs included (+11.1 ps at FF).
Functional setup met with +20.9 ps at SS. Two items failed::

    FAIL  electrical   12 of 13 items passed, 1123 s
            fail port_buffers: 214 ports meet logic with no buffer or pad between:
            grant_bytes[0], grant_bytes[10], grant_bytes[11], grant_bytes[12], ...
    FAIL  slack        33 of 36 items passed, 1127 s
            fail hold/shift/SS: -0.054351 ns (at least 0), scan_in[12] to
            spare_5_flop_0/SI; 16 of 46934 endpoints miss, by 0.5324 ns in all

The flow had no port buffers. The shift misses are the paths from each
scan input to the first flop of its chain: the functional constraints hold
the scan inputs constant, so the flow never timed or repaired them.

R9: port buffers and scan-input hold (1d27237)
----------------------------------------------

Placement now runs ``buffer_ports`` and puts a buffer of its own on
``scan_en`` and ``test_mode``, which the functional mode holds constant.
The layout reads ``constraints/ulpa_layout.sdc`` after the functional SDC.
It lifts the case analysis on the scan inputs and gives them the shift
mode's hold budget, with no setup bound, so that hold repair pads them.
The sign-off run of slack and electrical then passed::

    PASS  electrical   13 of 13 items passed, 1203 s
    PASS  slack        36 of 36 items passed, 1206 s
    figures: period_ns=1 setup_slack_ns=0.027287 hold_slack_ns=0.005127

=============================================  ==============  ==============
Figure                                         R8              R9
=============================================  ==============  ==============
Placed setup slack, ideal clocks               -16.2 ps        -15.9 ps
Setup / hold after the tree                    +6.5 / -14.5    -8.2 / -4.4
Setup / hold at global route                   +4.2 / -17.0    -9.8 / -5.4
Overflow at global route (edges, tracks)       76, 77          72, 73
Routing faults after the ECO                   0               0
Router, extracted, SS setup / hold             +29.3 / -2.0    +14.1 / +2.9
Router, extracted, FF hold                     -13.0           -7.6
Sign-off setup, worst of both modes            +20.9 ps        +27.3 ps
Sign-off hold, worst of both modes             -54.4 ps        +5.1 ps
Ports without a buffer (sign-off)              214             0
Hold buffers after the tree                    3,925           3,963
Hold buffers at global route                   1,402           1,344
Hold buffers in the ECO stage                  187             311
Utilization (own check)                        53.0%           52.8%
SLVT share of cells                            10.0%           9.5%
Spare cells, largest distance                  1.93%, 22.4 um  1.95%, 22.4 um
clk_core insertion, skew at SS                 326, 36 ps      315, 33 ps
Macro clock lead at SS                         -19.7 to +2.2   -12.2 to +4.7
Trimmer loop, from its registers (SS)          +206.8 ps       +219.6 ps
Into margin, command and state (SS)            +87.4 ps        +99.8 ps
=============================================  ==============  ==============

The router's figures are from ``make route-timing`` and the layout's own
reports, one corner a session. The router's FF reading still shows the
two macro inputs of R8 and some ``sdu_length`` inputs 4 to 8 ps short,
where the sign-off reads every hold check met; the sign-off's reading
stands, and no run found the cause of the difference. The router's
global-route figures count the two feedthroughs, which miss setup there by
up to 10 ps and meet it at sign-off. The ECO stage repairs on placement
estimates, as said above, so it mends little on this block; it stays as
the scripted stage for the last fixes.

R10 to R13: the RTL of the throughput runs, the plan's outline, a reserve for the padding rule
----------------------------------------------------------------------------------------------

R10 places and routes the RTL of 8ce9d53, which answers the directed runs
``publish_trim`` and ``half_ready`` and sets up a head in the same cycle
as a gather. Its flow is that of bba030f, whose ECO stage and route report
read the extraction back from SPEF, so the router's figures from here on
count wires (runs/eco_correlation.rst). R11 was to try the plan's outline
through ``DIE_WIDTH`` and ``DIE_HEIGHT`` in the environment, but the
stage summaries show that the settings never reached the stages, and R11
came out identical to R10. R12 routes the RTL of 4581a83, whose planner
emits a beat of three subPDUs in one step (4.5% more cells), in the plan's
outline of 360.4 x 181.2 um, now the default in ``flow/config.tcl``.

In R12 the paths from the trimmer's cut compare, which the padding rule
changes, kept only 95.6 ps at SS, into ``u_trimmer.cmd_out[49]`` from the
grant FIFO's read count, against the 130 ps that the plan keeps for the
change. The compare's nets were found by function with ``flow/eco_map.py``
(``_101058_`` and its complement ``_101057_``) and the paths timed with
``report_checks -through`` them and the functional SDC alone::

    u_trimmer.cmd_out[49]$_DFFE_PP_/D   1178.22  1082.65   95.57 (MET)
    u_trimmer.cmd_out[53]$_DFFE_PP_/D   1178.45  1080.08   98.37 (MET)
    u_trimmer.cmd_valid ...                                 116.5

R13 adds to ``constraints/ulpa_layout.sdc`` 160 ps of setup uncertainty at
the clock pins of the trimmer's command, cut and state registers, and a
bound of 870 ps on the grant crossing into them. The functional SDC, which
sign-off reads, is unchanged. The worst path through the compare then has
214.7 ps, while the margin registers of the loop came down from 24.8 to
9.1 ps. ``make final`` in the layout folder repeated R13 byte for byte,
and that database is the base of the sign-off run W3.

=============================================  =========  =========  =========
Figure                                         R10        R12        R13
=============================================  =========  =========  =========
Outline (um)                                   358 x 180  360.4 x    360.4 x
                                                          181.2      181.2
Placed setup slack, ideal clocks (ps)          -293.3     -68.7      -142.9
Setup / hold at global route (ps)              -9.3/-2.6  -6.1/-3.8  -7.8/-2.3
Global-route edges at or over capacity         21         8          14
Routing faults after the ECO                   0          0          0
Router, extracted, SS setup, worst register    +20.2      +15.8      +2.9
Router, extracted, FF hold, worst register     +7.7       +8.2       +9.4
Through the cut compare, SS (ps)               -          95.6       214.7
Into the loop's margin registers, SS (ps)      32.2       24.8       9.1
Utilization (own check)                        53.5%      53.8%      53.9%
Standard cells, SLVT share                     131,860,   137,196,   137,608,
                                               8.6%       9.1%       8.3%
Spare groups                                   238        245        245
Spares' share of the cell area                 2.12%      2.11%      2.10%
=============================================  =========  =========  =========

The placed slack has no repair behind it, since timing repair starts after
the tree, and it moves with the placement: R10's worst path ran from the
trimmer's slot queue to its poll limit, R12's from the core reset to the
staging write data, and R13's from the ingress queue head to the staging
write data, under the layout's reserve. After the tree all of them meet
timing. The router's worst setup and hold endpoints at every stage are
the two ready feedthroughs (``ks_valid`` to ``sdu_ready``, ``sdu_valid``
to ``ks_ready``), which the router reads without reconvergence credit and
sign-off meets (runs/eco_correlation.rst). The register figures above
leave them out.

R14 and R15: the hand-off fix, the kept compare and the port gates
------------------------------------------------------------------

R14 places and routes the RTL of a6a160a, whose trimmer hands over the
run-ahead lengths that a fetch returns in the hand-off's own cycle (the
respin's ``half_ready`` run had failed in sign-off's simulator; see the
sign-off record W5). Two findings on R14 led to R15:

* The respin's map found no net carrying ``u_trimmer.cut_fits``: synthesis
  had folded the compare into the cut and stop logic. 22e4fb6 keeps it as
  a net of its own.
* Sign-off's setup slack, from a partial run of the parasitics and slack
  checks, was +1.3 ps; the router read the ``ks_valid`` to ``sdu_ready``
  feedthrough at -36.3 ps. Its AO332 stood 48 um below the pins, drawn
  towards the registers that also feed it. f68797b moves every gate on a
  path from a data input to an output next to the output's pin after
  the port buffers (13 moves), and the router reads the feedthrough at
  -8.3 ps on R15, as on R13.

R15 (RTL 22e4fb6, flow f68797b) is the base of the sign-off runs W6 and of
the release; ``make final`` takes about two and a half minutes for it.

=============================================  =========  =========
Figure                                         R14        R15
=============================================  =========  =========
Synthesized cells                              116,669    116,400
Placed setup slack, ideal clocks (ps)          -180.8     -97.9
Setup / hold at global route (ps)              -42.7/     -12.9/
                                               +6.7       -5.8
Global-route edges at or over capacity         53         151
Routing faults after the ECO                   0          0
Router, extracted, SS setup, worst register    +12.1      +18.0
Router, extracted, FF hold, worst register     +8.0       +8.5
``ks_valid`` to ``sdu_ready``, SS, router      -36.3      -8.3
``sdu_valid`` to ``ks_ready``, FF, router      -          -0.8
Into the loop's margin and decision            28.8       33.1
registers, SS (ps)
Utilization (own check)                        -          53.8%
Standard cells, SLVT share                     -          137,567,
                                                          10.7%
=============================================  =========  =========

The global-route figures are those before the router's repair at that
stage, and the feedthroughs lead both. R15's global-route edges over
capacity are more than R13's 14, all by one to five tracks, and the
detailed router finished with none. The two feedthroughs are read by the
router without reconvergence credit; sign-off's figures are in W6.
