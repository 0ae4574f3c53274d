Placement runs
==============

All four runs go through ``make place``: floorplan, scan swap, global
placement, chain stitching, spares, repair and detailed placement, with the
functional SDC. Timing is the placer's, at SS, before the clock tree.

P1: the first placement at 32 channels
--------------------------------------

On the trial outline of 300 x 160 um the 32-channel netlist (116,887 cells,
16,807 um2 of cells) filled the core to 73.1%, against the plan's 52%.
Worst setup slack was -438.6 ps and TNS -358.9 ns. The worst path ran
through ``u_trimmer.slot_head`` with about 35 logic levels, and the grant
FIFO head into ``u_trimmer.remaining`` missed by 156.5 ps::

    worst slack max -438.6
    tns max -358897

The design was twice the estimate at every allowed channel count (S1), so
the channel count went to 24 and the outline was sized from the measured
area. The trimmer's choice logic was restructured.

P2: 24 channels on 348 x 174 um
-------------------------------

The outline came from 14,400 um2 of cells at 24 channels and 23% growth.
Utilization was 55.4%, slightly over the band of 52 +- 3, because the RTL had
grown by about 8,000 cells in the timing repairs. Worst slack -291.4 ps. The
trimmer loop (``remaining`` to itself) was a ripple of full adders with
about 15 levels::

    Startpoint: u_trimmer.remaining[0]
    Endpoint:   u_trimmer.remaining[17]
    ... FAx1 FAx1 INVx1 FAx1 FAx1 OA21x2 FAx1 FAx1 FAx1 OAI21x1 FAx1 FAx1 ...

Ingress now registers the channel view, the assembler's output register
was split so that ``pdu_ready`` drives nine enables, and the trimmer's
decision was rebuilt from precomputed sizes.

P3: the repaired ingress and assembler
--------------------------------------

Worst slack -150.1 ps, TNS -7.8 ns. The floorplan check failed on chain 2:
its tracer stopped at a ``CKINVDCx16`` that repair had put on the chain. The
scan-shift simulation passed through all sixteen chains, so the chain was
whole; the check learned to trace clock-inverter cells. Utilization 55.3%.

P4: 358 x 180 um
----------------

The outline was set from P3's measured 32,850 um2 of cells, taps and macros
to 63,280 um2 of core, so 51.9%. With the trimmer's first decision starting
from registered FIFO head samples, worst setup slack is -69.2 ps and TNS
-0.85 ns, still short of the -50 ps that the plan asks of placement::

    worst slack max -69.23
    tns max -848.14

The trimmer loop, from ``remaining`` back to itself, has 692 ps of slack, a
path of three gates. The loop's decision reaches the command register
(``remaining[7]`` to ``cmd_out[40]``) with 165 ps, and the grant FIFO head
reaches ``remaining`` with 92 ps. The floorplan check passes all eight
items: 238 spare groups, 2.24% of the cell area, every cell within 21.9 um
of one, and two within 2.4 um of the trimmer loop. Of the 122,358 placed
cells, 4.1% are SLVT.

Not checked in these runs: hold, the clock tree, routing and IR drop.
