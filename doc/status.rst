Open items and known weaknesses
===============================

The README says what is signed off. This page lists, for a reader who
takes the block over, what is still open, the weaknesses that we know of,
and how the RTL changed after its freeze. Misses of the project's own
scripts also stand in signoff/pending under the script's name.

Open items
----------

These hold for revision 2.3, the design in rtl/. The first base and its
stepping, at commit 4a9959a, carry more (doc/integration.rst).

* Grant latency after a settings packet (R30, partly open). A grant
  sampled 0 to 7 cycles after a settings packet for a channel with staged
  data that moves its priority across another armed channel, or that
  changes its enable or its credit bit, gets its first beat on edge
  20 - d: such a packet changes the order in which the trimmer visits the
  channels it has already loaded, so the trimmer reloads its first choice
  before the grant may start (``settings_staged_latency`` fails on its
  six kinds of that sort, 46 of 99 grants late). Every other packet no
  longer delays a grant beyond the 12 edges: priority moves of channels
  with nothing staged and of a staged channel that passes no other armed
  channel are made in place, and a cap change of a staged channel goes
  into its loaded reads (``settings_packet_any_latency``,
  ``settings_staged_kept_latency``). The interface specification makes
  no exception for a packet. Even the shortest reload, from the packet to
  a visit of the new first channel, takes more than the bound allows; a
  mend would have to keep the loaded reads and change the visiting order
  in place, or hold a second first choice loaded, and is not written.
* Throughput faults without a fix. A queued grant whose first channel
  leaves at its first decision before the second channel is read (R24,
  ``start_switch``), and the switch into a cut rest at a grant's first
  leave, which ``scratch_bubbles`` (R27) still meets: 3 bubbles that the
  specification does not allow in 2 of 1,200 MAC PDUs at seed 1, against
  23 on the first base. The MAC PDU bytes stay right.
* Utilization after routing is 54.8%, within the checks' band of 52 +- 3
  points and with the die area goal met, but over the 53% at which the
  outline was sized (doc/plan.rst, Utilization). The outline stays that of
  the first base.
* Setup at placement is -206.4 ps with ideal clocks, against the -50 ps
  set for trial placements (runs/revision_2_3.rst, R23; revision 2.2 had
  -416.3 ps, from an RVT adder into the visit's Bj). Timing repair starts
  after the clock tree, and the routed design meets timing.
* The routed design meets timing with little margin: setup +2.1 ps (func
  at SS, a channel's LCG register into the context's LCG totals) and hold
  +0.5 ps (shift at FF, ``rst_grant_n`` into the grant clock's reset
  synchronizer), with the sign-off's OCV and uncertainty counted (W18).
  Revision 2.2 had +15.6 and +7.8 ps. No repair was made on this layout.
* The padding rule is not in revision 2.3's RTL; it awaits the operator's
  approval. Its metal-only stepping on revision 2.3's spare cells is made
  (``make padding``, doc/spares.rst) and its own scripts pass
  (runs/revision_2_3.rst), but its sign-off run, which would write its
  record, has not been made on revision 2.3, so ``make signoff`` leaves it
  out by default. On revision 2.2 it was signed off by W17 with
  ``--record``, which the command does not allow together with the
  release bars. On revision 2.3 it spends 112.9 ps at its worst moved
  pin, within the 130 ps that the layout keeps on the trimmer's decision
  registers for it, and meets timing in the func mode.

Known weaknesses
----------------

Mutants
~~~~~~~

The proofs below were made on the first base's RTL. Revisions 2.0 to 2.3
changed the trimmer and the grant FIFO. ``make prove-mutant-90`` proved 90
again on revision 2.2's RTL, and the grant FIFO's file is unchanged since.
``make prove-mutant-16``, whose miter takes the trimmer's configuration
ports, passed on revision 2.3's RTL (1 h 35 min; on revision 2.2 it had
timed out under load). In the release run R2.3 the sign-off's mutant
check left 0, 17 (the same reset value of ``visit``, which earlier draws
numbered 16), 18 and 22, and in the control draw 90. 18 (bit 0 of
``cfg_between`` stuck at 1) makes a false crossing whenever rank 1 holds
an armed channel and only costs latency; 22 (the staged-channel condition
of ``cfg_quiet_now`` stuck at 1) lets a disable or a crossing move of a
staged channel pass without a reload, which the extra bench catches. The
design's own bench of R2.3 sent no packet for a staged channel; since
4fc0a4c its latency run goes on with ``settings_staged_kept_latency`` and
its config run with ``enable_flip_staged`` (``+then2=``), which fail on
scratch copies with 18 and 22 applied and pass on the RTL, and CI's
mutant check on 4fc0a4c left only 0 and 17 (28 of 30). No release run has
judged that bench yet. Coverage of R2.3 leaves the hold of the merge
masks while a packet applies with a merge due (trimmer lines 1138 to
1141), which no run of the design's bench reaches.

At the release bars of 1.0, five mutants survived the design's twelve runs:
0 (the assembler's ``~head_pad`` stuck at 0), 16 (a reset value of the
trimmer's ``visit``), and in the control draw 90 (the grant FIFO's flush
request), 94 and 95.

* 95 (the planner's three-subPDU beat turned off) is caught by
  ``short_between``, which now runs inside the design's ``short`` run
  (``+then=short_between``), so the release bars count it. R1.1 shows it
  caught there.
* 90 is proved equal at the grant FIFO's ports by a miter proof (``make
  prove-mutant-90``) under assumptions on its neighbours and pins. Of
  those, the reset synchronizers' own behaviour is proved (``make
  prove-assumptions``). Part of the power-up condition, the first two
  edges of each clock, and the clock ratio rest on the integration and are
  not proved (tests/formal/mutants.rst, Assumptions).
* 16 is proved equal at the trimmer's ports on the released RTL by its
  miter (``make prove-mutant-16``), under assumptions on the context and
  the descriptor RAM that are proved too (``make prove-assumptions``). The
  miter of 4581a83 ran out of time on the released trimmer, and passes as
  an induction of depth 1 with four more invariants. The mutant changes
  only trimmer outputs that no neighbor reads in that cycle, so no run can
  catch it (tests/formal/mutants.rst, Trimmer (16)).
* 0 is undecided. It can only reach the ports if the assembler holds a
  plan of the head command's data alone before that line has landed, and
  the bench would then see a wrong beat. No run has shown such a wait:
  ``make head-wait`` drives the assembler alone with random traffic for
  20,000,000 cycles, in which 637,691 plans waited and none of them was a
  head plan. Neither a property-directed proof nor k-induction with
  invariants on the read pipeline and the command FIFO decided it, so no
  directed run was added.
* 94 inverts the value that ``u_context.table_req`` takes when the clear of
  an unwanted fresh table does not act, so the channel's table fetch never
  issues after the first and its publishes stop reaching its table. The
  run ``table_refill`` catches it through the bubbles that follow, and now
  runs inside the design's ``config`` run (``+then=table_refill``), so the
  release bars count it (runs/signoff_checks.rst, M3). In R1.1, at commit
  6e7365f, 94 still survived the design's runs, because the config
  scenario before it had already made the block's first go on another
  channel. From 4682370 on, the second scenario of a run starts after a
  core reset, and a mutant check there gave 19 of 20 in the control draw
  by the design's own bench, with 90 the only survivor. The race that the
  records of 1.0 described, an extra fetch whose row lands on another
  channel, belongs to another change that the draw does not hold.

Equivalence
~~~~~~~~~~~

The sign-off's comparison of the routed netlist with the RTL leaves 140 of
70,388 compare points of the base (the context's LCG totals) and 138 of
70,390 of the delivered respin to random cycles. They are proved in two
steps: the project's own equivalence of the synthesized netlist with the
RTL (``make equiv``; ``make respin-eco-equiv-synth`` for each respin,
against its patched RTL) proves every output and macro pin equal for all
inputs, with the registers free, and the sign-off's own equiv check proves
the routed netlist equal to that synthesized netlist register by
register, with no random part. The first proof does not pair the LCG
total registers one to one, so what is proved is their effect at the
ports.

Other weaknesses
~~~~~~~~~~~~~~~~

* The Murphi models follow the RTL as it is after 8ce9d53 and a6a160a and
  find no error, but to run in under five minutes each they are cut down
  (rings of 2 descriptors, a pipeline model with 1-byte PDUs on one
  channel, one waiting grant and a window indexed by position), and the
  pipeline model's progress check bounds stalls, not the grant latency
  (doc/model.rst, What the models leave out). Tables of 4 lengths and the
  trimmer's window of 16 are checked only by the testbench.
* Macro timing, power and IR drop rest on the typical-only SRAM model and
  are estimates, and so are the hand-off views' figures through the
  macros.
* The router reads the two ready feedthroughs (``ks_valid`` to
  ``sdu_ready``, ``sdu_valid`` to ``ks_ready``) without reconvergence
  credit, at -8.0 to -9.3 ps where sign-off reads +32.3 ps
  (runs/eco_correlation.rst).
* A short subPDU that starts after the first byte of a beat and ends on
  its last byte is followed by one empty ready cycle, as the interface
  specification allows.
* At 28 and 32 channels all twelve runs of the bench pass on the RTL of
  22e4fb6 (16.0 bytes a cycle, latency 11 and 12). Only 24 channels were
  laid out.
* The scratch cases that the review had left open are analysed now
  (doc/design_review.rst, Analysis for the metal stepping): the cut-rest
  switch is R20, the ingress drop is R19, and the false mismatch was a
  fault of the model (R21), mended. The testbench's model still expects
  admission from releases it has seen in MAC PDUs, which is more than the
  credit rule promises; ``credit_back_to_back`` holds the design to the
  rule itself.
* The mended model also accepts a fresh head that a grant passes over in
  round one and takes in round two, which the RTL does not do; the model
  was not tightened there.
* ``grant_fifo_marks`` sees the trimmer's starts only at the ports, so it
  counts a grant as in the FIFO until its MAC PDU's first beat and a count
  until status shows it, each with 4 core cycles for the synchronizer. It
  is sound but loose: a loss with three grants ahead passes whenever an
  earlier loss has not yet shown in status. The base fails it on losses
  with two grants or fewer in the FIFO.
* ``scratch_bubbles`` allows a bubble wherever the specification allows
  one, and the allowances are generous: the one bubble after a lone short
  subPDU that ends a beat is allowed but not required. Its trace
  (``make trace-bubbles``) names only the first cause where two meet, and
  was checked only against the known faults' runs.
* The changes of revision 2.0 had no design review of their own. Each
  fix comes with the directed run that shows its fault, and the whole
  bench, the directed runs and the bench at 28 and 32 channels pass.
  Revision 2.1's arming change had one, which found R32 (doc/design_review.rst,
  Review of revision 2.1's arming change). Revision 2.2's three changes
  had none; each comes with the run that shows its fault.
* The model holds the 9-cycle rule of the interface specification only
  where no grant was in flight within 8 cycles after the SDU's last beat;
  there it keeps the margin of 100 cycles, since an assembler read may
  have held the PDU's writes. The 8 cycles are a safe bound read from the
  RTL, not a figure of the specification, which counts the held cycles
  themselves.
* A settings packet that changes a channel's LCG while a status packet is
  going out fails the status check: the model moves the channel's bytes to
  the new LCG at the packet's transfer, the block when it applies the
  packet. The interface specification does not say which is meant, and the
  runs keep the LCG unchanged there.
* After a grant's end the trimmer waits 3 cycles before it reloads its
  first choice, which is when the last commit, whose credit bit the
  context now registers at the commit's edge, has reached the choice. No
  run holds that cycle in place: a scratch copy with the wait of 3 and
  without the context's early credit bit passed every directed run,
  while a monitor of the snapshot, not kept in the bench, counted 29
  reloads from an inexact snapshot in ``scratch_bubbles`` and one in
  ``settings_random_mix`` on it, and none on the design.
* A settings packet may apply in the cycle after a commit, when the
  context's registered cap flag still follows the Bj before the commit.
  The trimmer has set its re-arm by then, so the packet fails its checks
  and a reload follows; that this is harmless is read from the RTL, not
  proved.
* The fault twin of the padding stepping's equivalence
  (``respin-eco-equiv-synth-fault``, the base's synthesis against the
  patched RTL) ends with no answer (exit 2) rather than a proved
  difference; the target counts any failure as caught, so the twin shows
  only that the proof does not pass there. The ECO leaves one inverter
  (``_160864_``) without a load, where a moved pin used to read it.
* The bubble trace (``make trace-bubbles``) logs reads by ``load_go``
  only, so it does not show the reads that the trimmer makes ahead of its
  visit's own round-two entry.
* With R16 mended, ``return_after_handback`` passes without the fix of
  R17 too, although the case that it was written for still occurs twice
  in it. No other run shows R17 alone.
* ``settings_beside_grants`` holds the quick start after a settings
  packet against the model in mixed traffic. It failed on three trial
  versions of the trimmer that each dropped one of the quick start's
  conditions, but passes on the first base too, since a slow start is
  not wrong.
* The ECO map of the fix (flow/eco_logic.py) finds nets by their values
  on random states, so a signal that those states leave constant cannot
  be found; the proof of the result is sign-off's equivalence of the
  routed netlist with the synthesis of the patched RTL, and the project's
  equivalence of that synthesis with the RTL.

RTL changes after the freeze
----------------------------

The RTL was frozen at c0c6964. Four commits changed it later, each with
its reason in its message. 8ce9d53 answers the failing directed runs
``publish_trim`` and ``half_ready`` and removes the trimmer's
``first_pending`` register, which ``make prove-first-pending`` proves
dead. 4581a83 lets the planner emit a beat of three subPDUs in one step,
from the trace of the workload's last bubble. a6a160a mends the trimmer's
hand-off of lengths that return in its own cycle, from the failing respin
run recorded in runs/signoff_checks.rst. 22e4fb6 keeps ``cut_fits`` as a
net of its own, so that the padding rule's metal-only ECO has one net to
move. The stepping's changes were patches in eco/ and left rtl/ as it
was. 8ce9d53 and a6a160a got a review of their own (doc/design_review.rst,
Review of the RTL changes after the freeze).

Revision 2.0 changes the RTL for a new layout, each change for a failing
directed run. The underrun flag, its fix (R22) and the grant FIFO's count
rule (R28) come from the stepping's patches, and the credit fix (R19) and
the priority move (R29) from eco/all_layer, as written. The five bubble
fixes (R16 to R18, R20 in round one, R23) are those patches merged by
hand where they overlapped. The stop of a grant that round one fills
(R25) and the trimmer's quick start after a settings packet and shorter
wait after a grant (R30) are new.

Revision 2.1 changes the trimmer's arming after settings packets (R30,
R32), and revision 2.2 mends R33 to R35 (doc/design_review.rst, Faults
found in revision 2.1), each for a failing directed run: the trimmer's
reloads and merges around a packet, the context's credit bit of a commit
with the trimmer's wait after a grant, and the trimmer's read ahead of
its visit's own round-two entry.

Revision 2.3 changes the trimmer's priority move and the context's
credit check of a settings packet (R30), each for a failing directed run
(``settings_packet_any_latency``, ``settings_staged_kept_latency``): the
move takes the cycle after the packet and renumbers every rank register
with the order, and a cap change of a staged channel goes into the
trimmer's loaded reads. The change had no design review of its own; the
directed runs, the bench and the bench at 28 and 32 channels pass, and
the packet runs passed at seeds 2 to 7.
