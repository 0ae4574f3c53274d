Open items and known weaknesses
===============================

The README says what is signed off. This page lists, for a reader who
takes the block over, what is still open, the weaknesses that we know of,
and how the RTL changed after its freeze. Misses of the project's own
scripts also stand in signoff/pending under the script's name.

Open items
----------

* Four throughput faults. In some traffic a MAC PDU of subPDUs of 16
  bytes or more gets one or two empty ready cycles, which the interface
  specification (section Throughput and latency) does not allow. The MAC
  PDU bytes stay right. Three come from the review of the RTL changes
  after the freeze (doc/design_review.rst, R16 to R18). The fourth,
  ``round_two_return``, was found while a run was aimed at a mutant: a
  grant that takes one PDU of each of two channels in round one and comes
  back to the second in round two, behind a first subPDU of 46 bytes,
  leaves one ready cycle without a beat, because the second channel's
  round-two decision comes four cycles after its round-one decision
  (runs/signoff_checks.rst, M3). Each fault is a directed run that fails
  on the released RTL (``make directed-misses``). The workload still measures 16.0 bytes a cycle,
  because its traffic does not reach them. The fixes are functional
  changes and wait for an all-layer revision.
* The block's fanout limit of 48 sinks on signal nets is missed by 33 nets
  of 49 to 63 sinks in all three revisions (doc/plan.rst, Fanout). Each is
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
* The respin's build does not yet carry the fix of the underrun flag
  (Design review, R22). Its patch ``publish_margin_stop`` stands in
  ``RESPIN_PATCHES`` between the flag and the padding rule, and the patched
  trees and the gate count take it. The chain of ECOs on the routed base
  has no step for it yet, and the sign-off configurations of both respins
  still name the layouts and trees of the two changes without it. So
  ``make respin`` and ``make signoff`` must wait for its ECO step, which
  moves the trimmer's ``underrun`` net onto the new term on spare cells.
  The flag-alone revision needs the fix as well, so it becomes
  ``RESPIN_WITH="underrun_flag publish_margin_stop"``.
  No layout, timing or equivalence run has been made with the fix.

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
* 16 was proved by its miter on the trimmer of 4581a83, whose assumptions
  on the context and the descriptor RAM are now proved too (``make
  prove-assumptions``). On the released trimmer (after a6a160a and
  22e4fb6) the same miter ran out of its 25 minutes in the induction, so
  16 is undecided on the released RTL.
* 0 is undecided by its miter, and no run catches it.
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
* Scratch runs of the review of the RTL changes, not worked into directed
  runs, showed two more effects that were not analysed to the end. A
  grant that switches into a channel whose head is a cut rest can stall
  one cycle. With one-beat SDUs back to back to one channel, ingress once
  dropped an SDU that the testbench's model would have admitted, because
  its free counts missed releases between SDUs that follow each other
  without a gap; this was not held against the credit rule of the status
  packet. A third, a false mismatch on a stop on a head PDU published
  within the model's publish margin before the grant, was a fault of the
  model and is mended (Design review, R21).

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
