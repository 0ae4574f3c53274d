Fixes of the metal stepping (release 1.2)
==========================================

The base has taped out, so a fault found after it is fixed in the metal
stepping where the stepping's rules allow: under 30 gates from spare
cells, no instance added, moved or resized, the clock tree and every layer
below M1 as in the base, the ECO proved equivalent to its patched RTL and
signed off to the base targets. A fix is made at its cause, as a patch in
eco/ on the released RTL, applied after the underrun flag and before the
padding rule, so that the stepping carries it with or without the padding
rule. A fix that does not meet the rules waits for an all-layer revision in
eco/all_layer, and its run stays a listed miss (doc/design_review.rst,
Analysis for the metal stepping).

Gate counts
-----------

The count from the patched RTL is that of the fix's logic alone, base and
patched, in all cells and in the spare kinds (NAND2, NOR2, AND2, OR2,
XOR2 and inverters; AOI22 and OAI22 are left out of the synthesis),
from ``make respin-units`` for the fix in the stepping and ``make
all-layer-gates`` for the others, at commit 96c8b76.

==========================  ========================  ==========  ===========  ============================================
Fix                         Case, run                 All cells   Spare kinds  Stepping
==========================  ========================  ==========  ===========  ============================================
publish_margin_stop         R22, publish_margin_stop  +7          +11          yes, 20 gates on spare cells
return_after_handback       R17                       +8          +14          no, setup missed by 232 ps
switch_cut_rest             R20, round one            +0          +1           no, the room term is shared in the netlist
round_two_return            R23                       +16         +21          no, the dead-head term has no net
handback_in_flight          R16                       +66         +118         no, over 30 gates, 6 flops
publish_after_load          R18                       +295        +788         no, over 30 gates
credit_release              R19                       -164        -248         no, 314 new gates replace 46 registers
==========================  ========================  ==========  ===========  ============================================

The spare-kind count of publish_margin_stop is 13 gates against the
flag's own term of 2. Its inputs ``first_credit`` and
``first_credit_valid`` exist in the netlist only as the complement (the
scan flops have QN alone), so the ECO adds 7 inverters and uses 20 spare
gates.

The ECO of the fix
------------------

``flow/eco_logic.py`` puts the synthesis of the fix's logic alone on spare
gates. It finds each input in the routed netlist by its value on 8,192
random states of the registers, moves the readers of the nets that carry
the old ``u_trimmer.underrun`` (one pin, the flag's NAND2 in spare group
95) to the new output, and compares the new output and the flag register
behind it with the patched RTL on random states. The layout step keeps the
two spare groups beside the trimmer's loop free for the padding rule,
which comes after the fix.

=============================  ================================================
Item                           publish_margin_stop, on the flag's layout
=============================  ================================================
Spare gates                    20: 5 XOR2, 4 OR2, 2 AND2, 1 NAND2, 1 NOR2, 7 INV
Spare groups                   52, 53, 54, 59, 60, 61, 67, 88
Nets changed                   43, 9 of them routed anew
Setup through the moved pin    +120.3 ps at the flag's flop (+297.1 ps before)
Worst setup, router's timing   -8.8 ps, the ready feedthrough as in the base
Layers below M1                15 layers and 325,887 placements identical
=============================  ================================================

The figures come from ``make respin RESPIN_WITH="underrun_flag
publish_margin_stop"`` at commit ec3e672 (map.rpt, logs/8_1_connect.log
and paths/final_func.sum of the ECO step). The router's worst path is the
``ks_valid`` to ``sdu_ready`` feedthrough, which it reads without
reconvergence credit (runs/eco_correlation.rst), as in the base and the
revisions of release 1.1.

The map's own checks fail on a bad input (``make respin-eco-logic-fault``
on that step): a gate that reads another input's net fails the output
comparison, and the flag's NAND2 left on the old net fails the register
comparison.

Trials that were not taken
--------------------------

* return_after_handback: mapped to 14 spare gates and routed on the layout
  with the fix (a trial, not committed as a revision). The count of the
  table channel reaches the comparison through the existing 24-to-1
  selection that feeds ``table_count_live``, at 861 ps, and the new count,
  29 loads on one spare OR2, missed setup by 232.0 ps at
  ``u_context.table_count[51]`` in the router's timing (-9,213.9 ps of
  total negative slack). A first trial had let two gates of a pair move
  share one spare cell; the layout step now refuses that.
* switch_cut_rest, round one: the fix's logic is one gate, but the term
  ``next_valid[0] & ~slot_full[1]`` that it widens is shared in the
  netlist with the gates of the read queue's enables and of ``cont_ok``.
  With the readers that feed the inputs kept, the register comparison
  still found 6 of 700 registers (``u_trimmer.next_queue[10]`` to
  ``[14]``) different from the patched RTL, so the map was not forced.
* round_two_return: ``next_head_dead`` has no net of its own in the
  netlist (no net carries it or its complement on the random states), and
  ``cont_ok`` and ``cont_in`` are zero on every random state, so their nets
  cannot be told apart from a tie.

The scratch pattern on each revision
------------------------------------

``scratch_bubbles`` at seed 1 (1,200 MAC PDUs), run by ``make directed
DIRECTED_TESTS=scratch_bubbles`` in each revision's tree at commit 217bf2e.
It fails on every revision. The fix of the underrun view does not touch
the MAC PDU, so it leaves the counts as they were; the padding rule turns
small cuts into padding, which changes the traffic that follows.

==============================================  =================  =======  =======================
Revision                                        MAC PDUs with a    Bubbles  Bubbles not allowed
                                                bubble             allowed  (MAC PDUs)
==============================================  =================  =======  =======================
Base                                            129                149      23 (14)
Flag alone (release 1.1)                        129                149      23 (14)
Flag and padding rule (release 1.1)             117                141      14 (8)
Flag and fix (release 1.2)                      129                149      23 (14)
Flag, fix and padding rule (release 1.2)        117                141      14 (8)
==============================================  =================  =======  =======================

Smaller forms that were not fixes at the cause
----------------------------------------------

* R18: a reload of the queued reads after a publish that continues a
  queued channel's table passes ``publish_after_load`` in 5 gates, but it
  works round the cause instead of mending it, leaves a publish during a
  grant short as before, and adds reloads of 3 cycles each, whose effect on
  the grant latency was not measured. It is not in the repository.
* R16: taking only the row that returns in the commit's own cycle passes
  ``handback_in_flight`` but not the other hand-backs, and still takes 65
  gates of the spare kinds. It is not in the repository either.
