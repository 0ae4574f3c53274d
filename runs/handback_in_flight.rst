Hand-back of fetches in flight (R16)
====================================

The design review (Review of the RTL changes after the freeze, R16) found that
a visit leaving within three cycles of its own descriptor fetch hands back
only what its slot brought. This record gives the cause, the patch
``eco/all_layer/handback_in_flight.patch``, a smaller variant that is not
in the repository, their runs and their gates, as measured in a working
copy that had both. Both are written against the tree with the underrun flag, and the
padding rule still applies after either of them without fuzz.

Cause
-----

The trimmer's fetch pipeline takes a returning row only while its tag is the
tag of the present visit (``fetch_arrive`` in ``ulpa_trimmer``). The tag
moves on when the visit leaves, so the rows of fetches issued in the last
three cycles of a visit return one to three cycles later and are dropped.
The hand-off carries the window as it stands in the leaving cycle
(``known_kept`` and ``ahead_known``), which holds only what the slot
brought and what had returned by then. The context then keeps the larger
of that count and its own table less the PDUs taken, and its table engine
refills the rest one row at a time.

A copy of the RTL with prints in the trimmer and the context shows it in
round 0 of ``handback_in_flight``. The second grant takes three PDUs of the
first channel in cycles 277 to 279. Its fetches of cycles 277 and 278 return in
the commit's cycle (280) and one cycle after it, with the new head in word
2 of its row. The commit leaves 1 length in the table. The engine's first
refill returns in cycle 290 with the rest of the head's row only, so the
third grant finds 2 lengths and waits for its own fetch after its second
take.

The patch
---------

The trimmer passes on the rows of the visit that left last, which carry the
tag just before the present one, until the tag moves on again. The context
points its table engine at the channel that was left, in the cycle of the
hand-off, when the engine is idle. From the commit on, four bits mark the
slots that the hand-back left open, from the end of its lengths up to four
PDUs from the new head. A returning row fills the open slots that it holds,
and the table counts the slots that are closed. The row of the commit's own
cycle joins the commit in the same way. The lengths go through the engine's
own row path into the slots, so no 14-bit mux is added.

The smaller variant takes only the row that returns in the commit's cycle.
That row starts at the first PDU after the hand-back's lengths, so it is
taken when the hand-back held fewer than four lengths and the row is the new
head's own. The table then counts up to the row's last PDU. In that cycle,
while the engine is idle, the engine's channel select takes the committed
channel. The variant has no register. In ``handback_in_flight`` it is
enough, because the table holds 2 lengths after the commit and the engine's
refill then brings the next whole row.

Runs
----

Each tree comes from ``make respin-tree``, or by hand for the variant, and
runs ``make directed SIM_THREADS=2``, ``make directed-misses`` and the
twelve runs of ``design.json`` with the same simulator command.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Flag only
     - Flag and patch
     - Flag and variant
   * - directed runs (8)
     - pass
     - pass
     - pass
   * - ``handback_in_flight``
     - fails, 1 MAC PDU
     - pass
     - pass
   * - ``return_after_handback``
     - fails, 3 MAC PDUs
     - pass
     - fails, 2 MAC PDUs
   * - ``publish_after_load``
     - fails, 4 MAC PDUs
     - fails, 4 MAC PDUs
     - fails, 4 MAC PDUs
   * - ``round_two_return``
     - fails, 5 MAC PDUs
     - fails, 5 MAC PDUs
     - fails, 5 MAC PDUs
   * - twelve design runs
     - pass, 16.000 bytes a cycle, latency 12
     - pass, the same
     - pass, the same

The MAC PDU counts are those with a bubble. With the patch, the directed
runs also pass with the padding rule on top. ``return_after_handback``
passes with the patch only because the timing of its grants changes. A
print in a copy of the context showed that the engine's return still lowers
a count from 4 to 1 or 2 three times in that run, outside the MAC PDU that
it checks, so R17 is not fixed.

Copies of the RTL with a part of either change taken out were run through
the twelve design runs. Each copy below failed on MAC PDU bytes in at least
one run, for example ``short`` without the open slots::

    BENCH FAIL at cycle 5085: MAC PDU of 535 bytes (grant after cycle 5036):
      byte 366 is 27, expected 38

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part taken out
     - Runs that failed
   * - patch, open slots (every word of the row written)
     - 6 of 12
   * - patch, engine pointed at the channel
     - 4 of 12
   * - patch, tag of the visit that left
     - 10 of 12
   * - variant, row of the new head
     - 4 of 12
   * - variant, fewer than four lengths
     - 4 of 12
   * - variant, tag of the visit that left
     - 1 of 12 (``config``)

The first two copies of the patch also ran the hand-back directed runs,
which saw no wrong byte, because every PDU in them has the same length.
Without the pointing, the bubble of ``handback_in_flight`` came back. Taking out the patch's ``handback_live``, which ends the
window when the tag moves on, failed no run. It guards against a visit
dropped by a restart three tag steps later, which no run reaches.

Gates
-----

``make all-layer-gates`` counts the logic of the patch alone
(``handback_in_flight_logic`` in ``eco/respin_logic.sv``) against the same
module with ``HANDBACK=0``, and the variant was counted the same way in
that working copy. The base of both holds only the engine's channel
register or wires.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 14 16

   * - Change
     - Cells
     - Base cells
     - Patched cells
     - Logic cells
     - Registers
   * - patch
     - all
     - 25
     - 83
     - +66
     - +6
   * -
     - spare kinds
     - 36
     - 146
     - +118
     - +6
   * - variant
     - all
     - 13
     - 33
     - +33
     - 0
   * -
     - spare kinds
     - 13
     - 65
     - +65
     - 0

In spare kinds the patch adds 44 OR2, 38 AND2, 13 NOR2, 8 inverters, 6
flops, 5 XOR2 and 4 NAND2, and the variant 28 AND2, 20 OR2, 6 XOR2, 4
inverters, 4 NAND2 and 3 NOR2. Both are
over the stepping's limit of 30 gates, the patch by about four times and the
variant by twice in spare kinds. Neither fits a metal-only respin, and both
wait for an all-layer revision.

The units alone, base and patch, were built once each. Their figures move
by more than the change from one build to the next (the trimmer alone moved
by +147 and -176 cells between builds for changes of one to three gates): the context went from 51,563 to
51,449 cells with 5 registers more, and the trimmer from 15,057 to 15,441
with 1 register more. The whole design and the
variant's units were not built, and no layout or equivalence was run.
