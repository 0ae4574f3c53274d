Bubbles of the scratch pattern and their causes
===============================================

The review of the run-ahead hand-back (doc/design_review.rst, R16) counted
bubbles in a scratch pattern of short subPDUs and queued grants. We made
that pattern a seeded directed run, ``scratch_bubbles``, and traced every
bubble that the interface specification (Throughput and latency) does not
allow to the trimmer stall behind it.

The run configures six channels of random priority, three of them with a
bucket of a few PDUs a grant, and sends SDUs of 1 to 600 bytes (40% under
10 bytes) while up to four grants of 8 to 1,200 bytes are in flight and
``pdu_ready`` is high 95% of the time. Grants wait for data, except one in
eight. Each bubble is allowed behind a short subPDU that is first, last or
next to another short one, behind lone short subPDUs unless the first
subPDU has 160 bytes or more and there are at most seven of them, and once
right after a lone short subPDU that starts inside a beat and ends with
it. Any other bubble fails the run.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make directed DIRECTED_TESTS=scratch_bubbles SIM_THREADS=2``
     - 1,200 MAC PDUs at seed 1 (53,590 core cycles) in 2 s of wall time
   * - ``DIRECTED_PLUSARGS=+seed=n``
     - another draw of the traffic
   * - ``DIRECTED_PLUSARGS=+strict=reason``
     - withdraws one allowance (``beat_end``, ``short_not_lone`` or
       ``lone_not_ahead``)
   * - ``make trace-bubbles TRACE_PLUSARGS=+seed=n``
     - the run beside the trimmer monitor, with the cause of each bubble in
       ``build/ulpa/sim/trace/scratch_bubbles/causes.txt``

The run prints its totals as ``SCRATCH`` lines, for example at seed 1::

  SCRATCH mac_pdus 1200
  SCRATCH pdus_with_bubble 129
  SCRATCH bubbles 172
  SCRATCH allowed beat_end 19
  SCRATCH allowed short_not_lone 118
  SCRATCH allowed lone_not_ahead 12
  SCRATCH disallowed 23
  SCRATCH pdus_with_disallowed 14
  BENCH FAIL at cycle 53453: 23 bubbles in 14 of 1200 MAC PDUs that the specification does not allow

Results
-------

Seeds 1 to 8 on the released RTL, 1,200 MAC PDUs each. Seed 4 stops on a
model mismatch first (an SDU dropped by ingress, doc/status.rst) and is
left out. The tree with the underrun flag alone gave the same counts at
every seed, bubble for bubble.

.. list-table::
   :header-rows: 1

   * - Seed
     - MAC PDUs with a bubble
     - Bubbles
     - Allowed
     - Not allowed (MAC PDUs)
     - R16
     - R17
     - R18
     - Cut rest
     - start_switch
     - Publish at commit
   * - 1
     - 129
     - 172
     - 149
     - 23 (14)
     - 10
     -
     - 2
     - 9
     - 2
     -
   * - 2
     - 89
     - 117
     - 106
     - 11 (8)
     -
     -
     - 2
     - 6
     - 2
     - 1
   * - 3
     - 247
     - 402
     - 377
     - 25 (16)
     - 9
     - 1
     -
     - 12
     - 3
     -
   * - 5
     - 69
     - 86
     - 83
     - 3 (2)
     -
     -
     -
     - 2
     - 1
     -
   * - 6
     - 66
     - 79
     - 76
     - 3 (2)
     -
     -
     -
     - 2
     - 1
     -
   * - 7
     - 118
     - 158
     - 147
     - 11 (6)
     - 7
     -
     -
     - 3
     - 1
     -
   * - 8
     - 224
     - 323
     - 266
     - 57 (48)
     - 2
     -
     -
     - 44
     - 11
     -

No bubble of the pattern comes from ``round_two_return``. Of the 133
bubbles that are not allowed, 114 fall right after the first beat of a MAC
PDU and 18 after the second, where the trimmer has started the grant only
a few cycles ahead of the output.

Withdrawing one allowance at seed 1 moves bubbles to not allowed, which
shows that each allowance acts:

============================  ===========
Run                           Not allowed
============================  ===========
seed 1                        23
``+strict=beat_end``          25
``+strict=short_not_lone``    128
``+strict=lone_not_ahead``    35
============================  ===========

Causes
------

The trace takes the stall cycles of the bubble's grant before the bubble,
the last one per bubble cycle, and names what the trimmer waited for. On
the four listed misses it names the known cause of every bubble: R16 for
``handback_in_flight`` (2), R17 for ``return_after_handback`` (4, and 2 of
R16 in its third MAC PDU, which that run does not check), R18 for
``publish_after_load`` (12) and ``round_two_return`` (5).

* R16. A visit left within three cycles of its own descriptor fetches, the
  returns were dropped, and the next visit of the channel started with 1
  or 2 lengths and waited for a fetch. In two of the four cases at seed 1
  the table fetch that would have refilled the channel returns in the
  cycle after the channel was read, and the read keeps the shorter table,
  which the fix of R18 as the review words it (publishes only) would not
  mend.
* R18. A publish reached the context table one cycle after the channel
  was read into the read queue (seed 1, channel 20, read at cycle 915).
* Cut rest. The first channel of a queued grant leaves at its first
  decision, and the next channel's read reached the head of the empty read
  queue only a cycle before, so its cut head is not worked out yet. Over
  the seeds, 76 of the 78 bubbles of this kind fall at that first leave.
* ``start_switch``, new. The same first leave finds no read at all: a
  queued grant starts once its first channel is read, and the second
  channel's read comes in the cycle of the first decision (seed 1, channel
  20 leaving at cycle 973). The directed run ``start_switch`` shows it in
  18 of 24 MAC PDUs.
* Publish at commit, new, seen once. A publish to a channel met the
  commit of that channel, stayed out of its table, and the next grant read
  the channel before the table fetch could fill it (seed 2, channel 7,
  commit at cycle 2942, bubble at 2960). It has no directed run.

The trace of a grant that round one fills exactly gave one more cause,
``round_two_end``, which the random pattern does not reach. The grant
still visits its first channel in round two, whose read waits for its
round-one commit, so the stop and the last beat come a cycle late. The
directed run ``round_two_end`` shows it in 6 of 6 grants.

The trace also names ``fetch_held``, which the released RTL does not show
because R16 comes first there: a visit takes the four lengths of its table
while a descriptor write from ingress, held behind a read, takes the
descriptor port in each of the next cycles, so the visit's own fetches
wait and the visit, or the next one, runs out of lengths. It needs
one-beat SDUs to the channels at the rate of one a cycle.

What was not checked
--------------------

Only seeds 1 to 8 were run. The trace names a cause from the trimmer's
state and a few events, not by proof, and only the first cause where two
meet. The allowances follow our reading of the specification, which
leaves a bubble behind lone short subPDUs open unless the first subPDU has
160 bytes or more. The run was not given to the sign-off command's extra
bench, where it would fail.
