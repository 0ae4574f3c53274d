Open items and known weaknesses
===============================

The README says what is signed off. This page lists, for a reader who
takes the block over, what is still open, the weaknesses that we know of,
and how the RTL changed after its freeze. Misses of the project's own
scripts also stand in signoff/pending under the script's name.

Open items
----------

* Throughput faults without a fix in the stepping. In some traffic a MAC
  PDU of subPDUs of 16 bytes or more gets one or two empty ready cycles,
  which the interface specification (section Throughput and latency) does
  not allow. The MAC PDU bytes stay right. They are R16 to R18, R20 and
  R23 to R26 in doc/design_review.rst, and the seeded scratch run
  ``scratch_bubbles`` (R27) finds 23 such bubbles in 1,200 MAC PDUs at
  seed 1. Each has a directed run that fails on the released RTL and on
  every revision (``make directed-misses``). Their fixes are in
  eco/all_layer or not yet written, and wait for an all-layer revision,
  since none meets the metal stepping's rules (runs/stepping_fixes.rst).
  The workload still measures 16.0 bytes a cycle, because its traffic
  does not reach them. Behind short subPDUs the same faults can leave
  more than the one empty ready cycle that the specification allows for
  each such subPDU (``scratch_bubbles`` meets them among short subPDUs, but
  does not count that case apart).
* Credit rule (R19, serious). Ingress can drop a one-beat SDU that the
  fabric sent within the bound of the status packets, when SDUs to one
  channel follow each other with at most one free cycle and a release
  falls between them. ``credit_back_to_back`` fails on the released RTL
  and every revision. The fix (eco/all_layer/credit_release.patch) needs
  314 gates of the spare kinds, and its smallest exact form for the
  stepping (eco/all_layer/credit_release_stepping.patch) 121 and a flop,
  with a 12-bit addition in series with a path that has 93.3 ps of slack,
  so it waits for an all-layer revision.
  Until then a fabric that keeps one free cycle plus one beat between
  SDUs to one channel stays within what ingress admits; this was not run
  as a check of its own.
* Grant FIFO counts (R28). The base and the revisions of releases 1.1
  and 1.2 write a count of lost grants into any free entry of the grant
  FIFO, also while an earlier count still waits behind a grant, so under
  overload grants are lost while the FIFO holds only one or two grants.
  ``grant_fifo_marks`` fails on them. The revisions of release 1.3 mend it
  (eco/grant_marks.patch, 23 spare gates).
* Grant latency after a settings packet (R29, R30). After a packet that
  changes a channel's priority, the first beat comes up to 31 core edges
  after the grant at 24 channels and 38 at 32, because the trimmer
  re-ranks every channel first (``priority_change_latency``). The fix
  (eco/all_layer/priority_rerank.patch) moves only the changed channel in
  four cycles but needs 1,083 gates of the spare kinds and 23 flops, so it
  waits for an all-layer revision. A grant sampled within 7 cycles after
  any settings packet still gets its first beat on up to the 20th edge,
  also with that fix (``settings_packet_latency``); no fix is written.
* Grant latency at the synchronizer (R31). The grant FIFO's write pointer
  must reach its first synchronizer stage before the first ``clk_core``
  edge after the grant edge for the latency of 12 core cycles to hold at
  every phase of the two clocks. Every revision misses that bound
  (constraints/ulpa_grant_latency.sdc) by 66.8 ps at SS and 17.2 ps at
  FF, so a grant whose edge falls just before a core edge can take one
  edge more than the latency run gives. The sign-off modes
  keep the released crossing bound; ``make grant-latency-revisions``
  reports the bound on every revision, and it waits for an all-layer
  revision.
* The revisions of release 1.1 carry R22 (a missed underrun report for a
  grant that met a PDU stored 6 or 7 cycles before it), which the
  revisions with the fix mend. ``publish_margin_stop`` fails on them.
* The block's fanout limit of 48 sinks on signal nets is missed by 33 nets
  of 49 to 63 sinks in every revision (doc/plan.rst, Fanout). Each is
  driven by an x3 cell or stronger and keeps its slew at 119.9 ps or less.
  The released constraints stay as they are, so the limit waits for an
  all-layer revision.
* Utilization after routing is 53.8%, within the checks' band of 52 +- 3
  points and with the die area goal met, but over the 53% at which the
  outline was sized (doc/plan.rst, Utilization). The outline is frozen
  with the base.
* Setup at placement: -97.9 ps with ideal clocks against the -50 ps set
  for trial placements (runs/placement.rst). Timing repair starts after
  the clock tree, and the routed design meets timing.

Known weaknesses
----------------

Mutants
~~~~~~~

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
  was checked only against the known faults' runs. Seed 4 stops early on
  a model mismatch of the ingress drop (R19).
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
move. The respin's changes are patches in eco/ and leave rtl/ as it is.
8ce9d53 and a6a160a got a review of their own (doc/design_review.rst,
Review of the RTL changes after the freeze).
