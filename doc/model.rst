Model of PDU order across grants
================================

The order in which a channel's PDUs and segments leave the block is set by
four units that share the channel context. Ingress appends PDUs, the
trimmer takes and cuts them, status commits what the trimmer took, and the
assembler releases lines once it has read them. Their rules were checked
in two Murphi models before the trimmer and status RTL was written. The
message model (``model/ulpa_order.m``) lets the units exchange their
messages in any order that the design allows. The pipeline model
(``model/ulpa_pipeline.m``) steps the trimmer, status and the descriptor
RAM cycle by cycle with their tables. ``make model`` runs both.

The rules below add to the interface specification and to the unit
interfaces. Where a rule settles something that those documents leave
open, the reason is given.

Channel state
-------------

The context keeps a committed state for every channel:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
     - Written by
   * - ``head``
     - descriptor index of the head PDU, the first one not wholly taken
     - status, at a commit
   * - ``head_line``, ``head_sn``
     - first line and RLC SN of the head PDU
     - status, at a commit
   * - ``so``
     - segment offset of the head PDU
     - status, at a commit
   * - ``bj``
     - the bucket
     - status, at a commit and at the start of a grant
   * - ``ra_len[0:3]``, ``ra_count``
     - run-ahead table, the lengths of descriptors ``head`` to
       ``head + ra_count - 1`` in slots ``index mod 4``
     - ingress (publish bypass), table fetches, status (commit)
   * - ``published``
     - descriptors published, as a pointer with a wrap bit
     - ingress
   * - ``released_lines``, ``released_descs``
     - running totals, which are the release head and the fabric's credits
     - the assembler's releases

The trimmer head is ``head`` plus the PDUs that the trimmer has taken in its
current visit. The release head trails the trimmer head by the PDUs whose
commands the assembler has not finished, but it can run ahead of the
committed ``head`` while the trimmer is still in the channel (see `No
refill during a visit`_).
Lines between the release head and the allocation tail belong to staged
PDUs and are never written by ingress.

Rules
-----

Publication
~~~~~~~~~~~

A PDU is published by the ``pub`` pulse, which comes after staging has
accepted its last line, in the cycle in which ingress writes its
descriptor. The trimmer and the descriptor fetches see it from the next
cycle on, never earlier.

Run-ahead table
~~~~~~~~~~~~~~~

The table holds the lengths of the first ``ra_count`` PDUs from ``head``,
in slots ``index mod 4``, and it is only ever filled in descriptor order.
There are two ways in:

* At publish, the length goes straight into its slot when the published
  index equals ``head + ra_count``, ``ra_count`` is under 4 and the channel
  has no table fetch in flight (the publish bypass).
* Otherwise, when ``ra_count`` is under 4 and a published descriptor lies
  beyond the table, the context reads the row that holds
  ``head + ra_count``. A channel has at most one table fetch in flight.

Table fetches use the descriptor read port after the trimmer's own fetch,
in channel order, and a publish's descriptor write takes the port first.
The block has since changed that order: a read goes ahead of a new write,
which waits one cycle in a register and then goes ahead of any read. The
models keep the write first and were not rerun for the new order.

Fetch validity
~~~~~~~~~~~~~~

A fetch latches the channel's ``published`` pointer in the cycle in which
the descriptor RAM accepts the read. On return only the words below that
pointer are used. A descriptor published in the two cycles after the read
was accepted is written behind the read in the macro, so its returned word
is the old one, even though the descriptor counts as published by the time
the data comes back (case 2).

A table fetch also carries the index it was issued for, and its words are
written only while that index is still ``head + ra_count``, checked against
the state after any commit on the same edge.

Visits
~~~~~~

The trimmer reads a channel's committed ``head``, ``so``, ``bj`` and
``ra_count`` when it enters the channel and keeps working copies while it
stays. It takes lengths from the table while the PDU lies within the
``ra_count`` that it read on entry (the boundary). Beyond the boundary it
reads rows of the current channel into its own fetch queue, under the same
validity rule, and it waits whenever the next published PDU's length is
not there yet. A channel counts as empty only when the trimmer head has
reached ``published``. A PDU whose length is still being fetched is not
skipped, because skipping it would break the LCP order and set the poll
bit too early.

No refill during a visit
~~~~~~~~~~~~~~~~~~~~~~~~

The context neither reads rows for, nor bypasses into, the table of the
channel that the trimmer is visiting or whose commit is pending. The
assembler can read and release a PDU before the trimmer leaves its
channel, so the release head can pass the committed ``head``. Ingress can
then reuse that PDU's descriptor, and a table fetch from the committed
``head`` would copy the new word into the slot of a PDU already taken
(case 1). The message model found this.

Commit
~~~~~~

When the trimmer leaves a channel (a channel switch, a cut, a stop, an
empty channel or the end of the grant), it loads one commit for that
channel: the PDUs taken, the new ``so`` and ``bj``, and the bytes taken.
Status applies it at the next edge. ``head`` then moves on by the PDUs
taken, ``head_line`` by their lines and ``head_sn`` by their number, and
the table drops their slots. A cut PDU stays the head with its ``so``
grown, and keeps its lines.

Rollback
~~~~~~~~

Lengths in the trimmer's fetch queue that were not taken are dropped at
the commit. A trimmer fetch that is still in flight when the visit ends is
marked stale and its return is ignored, and the trimmer issues no other
fetch until it has returned. The PDUs concerned are still at or after the
new ``head``, so the table fetches read them again. The descriptor RAM is
never rewritten for a staged PDU, so nothing else needs rolling back.

In the block, the trimmer now also hands up to five lengths from the new
``head`` on back with the commit, and the table takes them when they reach
further than what it keeps. The models still drop them, so this hand-back
is checked by the testbench alone.

No entry before commit
~~~~~~~~~~~~~~~~~~~~~~

The trimmer does not enter a channel whose commit is pending. When round
two starts with the channel that round one has just left, the trimmer
waits one cycle for the commit (case 3).

A grant takes its first decision only after the last commit of the grant
before it has been applied and the first-choice register has been
recomputed from it. If that grant's last decision is in cycle ``t``, its commit is applied at the end of cycle
``t + 1``, the first-choice register is recomputed from the committed state
during cycle ``t + 2``, and the next grant decides in cycle ``t + 3`` at the
earliest (case 4). A grant that finds the trimmer idle in this sense is the
one that the latency bound speaks of.

Releases
~~~~~~~~

A subPDU that ends its PDU (a whole PDU, or the last segment of a cut one)
carries ``cmd_release``, and the assembler releases the PDU's lines and
descriptor after it has read its last line. Earlier segments release
nothing, and the next segment of a cut PDU reads its lines again from the
line that holds ``so``. Releases come in PDU order within a channel.

Core reset
~~~~~~~~~~

A core reset empties everything at once: the tables, the trimmer's visit
and fetch queue, a commit not yet applied, commands not yet read, the
running totals, and the valid bits of the descriptor RAM's read pipeline.
A read in flight at the reset must not return into the cleared context
(case 5). The RAM contents stay as they were, which is harmless because no
descriptor is read before it is published again. The fabric must clear its
own totals of lines and descriptors sent, and the released totals that it
last saw, because the block's totals restart at 0.

The models
----------

Message model
~~~~~~~~~~~~~

One channel with a ring of 4 lines of 2 bytes and 4 descriptors, a table
of 2 slots (so that rows are 2 descriptors wide), PDUs of 1 or 3 bytes (1
or 2 lines) and grants of 2 to 4 bytes. A MAC subheader and RLC header
together cost 1 byte and the SO field 1 more. Each step below is one rule,
so any interleaving is explored.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - SDU arrives
     - the fabric sends within its credit, ingress allocates lines and a
       descriptor
   * - ingress stores line, ingress publishes
     - one line a step, then the descriptor write and ``pub``
   * - fabric reads status packet
     - the fabric's view of the released totals catches up
   * - context reads table row, table row returns
     - a table fetch, sampled and latched when it is accepted
   * - trimmer starts grant, chooses channel, decides
     - LCP in two rounds and one take, cut, stop or fetch a step
   * - trimmer row returns
     - a trimmer fetch into the fetch queue
   * - status applies commit
     - the commit, at any later step
   * - assembler reads line
     - one line a step, then the encoder's check and the release
   * - grant arrives
     - into a queue of two

A fetch return with no fetch outstanding, or a commit while one is
pending, is a message that the state does not expect, and the model
reports it as an error.

Pipeline model
~~~~~~~~~~~~~~

Two channels, channel 0 of higher priority, each with a ring of 3 lines
and 2 descriptors, a table of 2 slots, PDUs of 1 or 3 bytes and grants of
4 bytes, two of which can wait in the grant FIFO. One rule firing is one
clock edge. Its inputs are a PDU published on either channel, the
assembler finishing its oldest command, a grant arriving, and a core
reset. It holds these tables and registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Timing
   * - run-ahead table per channel
     - publish bypass at the ``pub`` edge, fetch data written at the edge
       after it returns
   * - descriptor RAM read pipeline
     - accepted in cycle ``t``, sampled at edge ``t + 2``, data in cycle
       ``t + 3``, writes before reads
   * - first-choice register
     - recomputed every cycle from committed state
   * - trimmer decision
     - one take, cut, stop or fetch a cycle, entering the next channel in
       the same cycle
   * - trimmer fetch queue
     - one row, with the stale mark
   * - commit register
     - loaded when the trimmer leaves, applied at the next edge
   * - command queue
     - two entries, the decision register and one behind it
   * - release register
     - loaded when the assembler finishes a releasing command, applied at
       the next edge

The only stalls are the ones stated above: the wait for a length, the
wait for a commit, a full command queue, and the read port held by a
publish. There is no bypass from the trimmer's working copies to the
context.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - data and order
     - the encoder keeps the next SN and SO of every channel, and every
       subPDU must match them, end within its PDU, and a releasing one must
       end at the PDU's end
   * - ownership
     - lines are free, allocated or stored for one PDU, and ingress may
       only allocate a free line and write an allocated one, while the
       assembler may only read a line stored for its PDU (message model)
   * - published after stored
     - the trimmer's length carries the SN of the PDU that wrote it, and an
       unwritten or stale word fails the check, as does a table slot that
       holds a wrong PDU
   * - credits
     - an SDU that the fabric sends within its credit must be admitted,
       and no ring holds more than its size
   * - deadlock and progress
     - in the message model, a state in which every grant is done and the
       ring is empty must stay reachable from every state (liveness), and
       no state may lack a rule to fire. In the pipeline model a grant must
       decide within 8 cycles whenever the command queue has room.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - message
     - 5,717,257
     - 21,645,386
     - 131 s
   * - pipeline
     - 4,519,139
     - 47,078,364
     - 119 s

Times are on 15 threads, and ``make model`` took 4 minutes 49 seconds with
the compiles. ``make model-planted`` took 3 minutes 8 seconds. Both models find no error with the rules above. In
both, the ring's position is shifted back to 0 after every release, so
states that differ only in where the ring stands are stored once.

The pipeline model's progress bound is tight: with a limit of 7 it fails.
The longest wait is round two re-entering a channel whose table round one
has emptied. The trimmer waits a cycle for the commit, three publishes hold
the read port, and its own fetch takes four more cycles. In the block, a
burst of publishes can hold the port for as long as it lasts, because the
descriptor write had priority. In the block a held write still refuses
the read, and publishes in every cycle keep a write held, so the RTL should
not count on a bound there either.

What was found
--------------

1. The release head can pass the committed head while the trimmer is still
   in the channel, and a table refill from the committed head then reads a
   reused descriptor. This led to the rule `No refill during a visit`_.
2. Judging a fetch's validity at return reads an old word for a descriptor
   published just after the read (`Fetch validity`_).
3. Entering a channel in round two while its commit is pending sends its
   head PDU twice (`No entry before commit`_).
4. A grant that starts while the previous grant's commit is pending, or
   with a first-choice register computed before it, sends the same PDU
   again (`No entry before commit`_).
5. A read that survives a core reset returns into a context that expects
   none (`Core reset`_).

Cases for the testbench
-----------------------

Each case should send every PDU once, in SN order, with contiguous SO
values, and leave the credits exact.

**Case 1, refill during a visit.** One channel with a descriptor ring of 8
and SDUs of at most 12 bytes, so that each PDU takes one line. The fabric keeps the descriptor ring full by its credits. A
grant large enough for more than 8 PDUs makes the trimmer take the table's
4 and fetch the rest while the assembler releases the first ones and
ingress publishes new PDUs into their descriptors.

**Case 2, fetch validity.** One channel, empty. Publish PDU 0, and in the
cycle after it is visible the context reads the row of descriptors 0 to 3.
Publish PDU 1 one cycle later and PDU 2 two cycles later, with lengths
unlike the descriptors' old contents. Then send a grant that takes all
three. Their lengths and SNs must be their own.

**Case 3, round-two re-entry.** Channel A holds two short PDUs, with
``pbr_step`` and ``bucket_size`` set so that Bj falls to 0 or below after
the first. No other channel has data. One grant has room for both. Round
one takes PDU 0 and leaves, and round two enters channel A again at once.
PDU 1 must follow PDU 0, and PDU 0 must not appear twice.

**Case 4, back-to-back grants.** Channel A holds two PDUs. Two grants are
queued, the first exactly one subPDU long. The second grant must start with
PDU 1.

**Case 5, reset with a read in flight.** Core reset in each of the three
cycles after a table row read is accepted. After the reset, configure the
channel again, send one SDU and one grant. The MAC PDU must carry that SDU
with its own length.

Planted faults
--------------

``make model-planted`` builds each model with one rule removed and expects
the check to fail. Every variant below fails as shown.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Reported
   * - message
     - fetch validity judged at return
     - table slot holds a wrong PDU
   * - message
     - lines released when the assembler starts reading
     - assembler reads a line that does not hold its PDU
   * - message
     - entry while the commit is pending
     - second commit before the first was applied
   * - message
     - lines of a cut PDU released with its first segment
     - assembler reads a line that does not hold its PDU
   * - message
     - table refilled during a visit
     - table slot holds a wrong PDU
   * - message
     - no trimmer fetch, the trimmer waits for the table
     - deadlock
   * - pipeline
     - entry while the commit is pending
     - subPDU out of order
   * - pipeline
     - grant started before commit and first choice settle
     - subPDU out of order
   * - pipeline
     - fetch validity judged at return
     - table slot holds a wrong PDU
   * - pipeline
     - fetch valid bits kept through a core reset
     - table row returned with no read outstanding

What the models leave out
-------------------------

Both models leave out the byte layout (headers, rotation, padding bytes),
poll bits and counters, configuration changes, the grant crossing and its
reset, the status packet's LCG sums, drops, and the assembler's line buffer
and its read-ahead of the first-choice channel's lines. Lengths are a few
abstract bytes, MAC subheaders have one size, and Bj is limited to -1 to 1.

The message model has one channel, so it checks no LCP order. It takes
allocation and the publish as separate steps but each descriptor write and
its ``pub`` as one, and it has no core reset, which the pipeline model
covers.

The pipeline model merges allocation with the publish and leaves line
ownership to the message model. It uses one grant size, a table and row of
2, and it lets the fabric see the released totals one cycle late rather
than at any later time. Its core reset can come at any edge, and afterwards
the state is the initial one. At these sizes it could not reach the
refill-during-a-visit case, which the message model covers, because a
4-byte grant ends before a released descriptor can be reused.

Neither model checks that a table of 4 and rows of 4 behave as the 2-slot
ones do, nor more than one trimmer fetch in flight.
