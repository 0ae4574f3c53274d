Model of PDU order across grants
================================

The order in which a channel's PDUs and segments leave the block is set by
four units that share the channel context. Ingress appends PDUs, the
trimmer takes and cuts them, status commits what the trimmer took, and the
assembler releases lines once it has read them. Their rules are checked in
two Murphi models. The message model (``model/ulpa_order.m``) lets the
units exchange their messages in any order that the design allows. The
pipeline model (``model/ulpa_pipeline.m``) steps the trimmer, status, the
context's tables and the descriptor RAM cycle by cycle, as the RTL does
them. ``make model`` runs both, ``make model-planted`` runs each with one
rule removed, and ``make model-reach`` shows that they reach the cases that
the rules are about.

The rules below are those of the RTL. They add to the interface
specification and to the unit interfaces. Where the RTL left something to
the model's writer, the choice is given with its reason.

Channel state
-------------

The context keeps a committed state for every channel:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
     - Written by
   * - ``desc_head``
     - descriptor of the head PDU, the first one not wholly taken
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
   * - ``staged``
     - PDUs published and not yet committed as taken
     - ingress (publish), status (commit)
   * - ``table_len[0:3]``, ``table_count``
     - run-ahead table, the lengths of the ``table_count`` PDUs from the
       head, each in slot ``d mod 4`` of its descriptor ``d``
     - the publish bypass, the table fetches, status (commit)
   * - ``released_lines``, ``released_descs``
     - running totals, which are the release head and the fabric's credits
     - the assembler's releases

The trimmer head is the head plus the PDUs that the trimmer has taken in
its current visit. The release head trails the trimmer head by the PDUs
whose commands the assembler has not finished, but it can run ahead of the
committed head while the trimmer is still in the channel. Lines between the
release head and the allocation tail belong to staged PDUs and are never
written by ingress.

Rules
-----

Publication
~~~~~~~~~~~

A PDU is published by the ``pub`` pulse, which comes after staging has
accepted its last line, in the cycle in which ingress presents its
descriptor write. The context and the trimmer register the pulse and count
the PDU at the end of the next cycle, so a fetch can include it from the
second cycle after the pulse on, never earlier.

Descriptor RAM order
~~~~~~~~~~~~~~~~~~~~

A read goes ahead of a write presented in the same cycle, and the write
waits one cycle in a held register. The held write then goes first and
refuses any read, and a write presented in its cycle is held in turn. A
descriptor is therefore in the RAM by the cycle after its pulse, before any
read that counts it can be accepted. A burst of publishes that meets a read
holds the read port for as long as it lasts.

Run-ahead table
~~~~~~~~~~~~~~~

The table holds the lengths of the first ``table_count`` PDUs from the
head. There are three ways in:

* The publish bypass. At the edge where the context counts a publish, the
  length goes straight into its slot when every staged PDU is already in
  the table, the table has room, no table fetch of the channel is requested
  or in flight, and no commit of the channel applies at that edge.
* A table fetch (`Table fetches`_).
* The lengths that the trimmer hands back with a commit (`Commit and
  hand-back`_).

Nothing keeps the table of the visited channel still. Table fetches and
bypasses go on while the trimmer visits the channel, before or during a
grant. The assembler can read and release a PDU before the trimmer leaves
its channel, so the release head can pass the committed head, ingress can
reuse that PDU's descriptor, and a table fetch from the committed head then
writes the new word into the slot of a PDU already taken (case 1). The slot
is harmless, because the trimmer reads a channel's table only after the
channel's commit has applied (`Visits`_), and that commit drops the slots
of the PDUs taken. The models therefore check every slot from the trimmer
head on, and leave the slots below it unchecked.

Table fetches
~~~~~~~~~~~~~

One engine serves every channel, one fetch at a time. A channel needs a
fetch when its table has room and it has more staged PDUs than the table
holds. The need is registered, a round-robin pick over the registered
needs is registered too, and the picked channel's request is prepared in
two register stages from its count, head and staged count. The read is
presented only after three cycles in which no commit to the channel has
applied, and then only when the trimmer presents no fetch of its own and no
held write refuses it. Its range runs from the position ``table_count`` to
the end of that row, at most to the table's size, and no further than the
staged count of two cycles before. A request whose channel needs nothing
any more by then is dropped.

Commits to the channel in the cycle of the issue and while the row is in
flight are counted. A row that returns in the cycle of a commit to its
channel is dropped, and the channel needs a fetch again. Otherwise the
table count becomes the end of the range less the PDUs committed, and only
the slots of positions from the later of the range's start and the
committed count on are written.

Fetch validity
~~~~~~~~~~~~~~

A fetch's range is fixed when the read is presented, from the staged count
of that moment (the trimmer's) or of two cycles before (the table's). On
return only the words in that range are used. A descriptor published after
that counts only from the next fetch on, even though it is published by the
time the data comes back (case 2).

Visits
~~~~~~

The trimmer reads a channel's committed state into a read register before
it enters the channel. A channel is read only after its last commit has
applied, and never while it is visited or already read, which keeps a read
from seeing a channel with a commit pending (cases 3 and 4). The read's
staged count follows the publishes of its channel. The trimmer enters the
read channel in the cycle in which it leaves the last one, or at once when
it is in no channel and no grant is ending, so between grants it already
stands in the first channel of the next grant.

In a visit the trimmer keeps a window of the lengths it knows from the
visit's head on: the table as read at entry, its own fetches, and direct
publishes. Its fetches read rows of the channel, up to three in flight and
no further than 16 positions past the trimmer head. A publish to the
visited channel goes straight into the window when the window holds every
staged length and no fetch of the visit is under way. The two-entry
decision queue takes the next length from the window, or from a row that
returns in the same cycle. The trimmer waits whenever the next PDU's length
is not there yet, and a channel counts as empty only when the trimmer head
has reached its staged count.

Commit and hand-back
~~~~~~~~~~~~~~~~~~~~

When the trimmer leaves a channel, with a take after which it moves on or
at the end of the grant after a cut or a stop, it hands the channel's new
state to status: the PDUs taken, the new ``so`` and ``bj``, and the bytes
taken. Status applies it at the next edge. The head then moves on by the
PDUs taken, and a cut PDU stays the head with its ``so`` grown and keeps
its lines.

The hand-off also carries up to five lengths from the trimmer head on, as
it stood before the take of the hand-off cycle, with ``leave_moved`` set
when that take moved the head one on. They are the window as it stands
after the hand-off cycle, so a row of the visit that returns in that cycle,
or a direct publish of that cycle, goes with them. The context counts those
from the new head on (one fewer when ``commit_moved`` is set), at most
four. When that count is larger than what the table keeps after dropping
the PDUs taken, the table takes the count and the lengths, each in the slot
of its descriptor. Otherwise the table only drops the slots of the PDUs
taken.

Rollback
~~~~~~~~

A trimmer fetch that is in flight when its visit ends is marked stale by
the visit's tag, and its return is ignored. The PDUs concerned are still at
or after the new head, so later fetches read them again. The descriptor
RAM is never rewritten for a staged PDU, so nothing else needs rolling
back.

Grants
~~~~~~

When a grant ends, the trimmer leaves its channel, and the channel order
for the next grant restarts from the committed state seven cycles later,
once the last commit has applied and the first-choice pipeline has seen
it. A grant starts when the first channel's head PDU is in the decision
queue, or at once when no channel has data, and its first decision is made
in the cycle in which it starts.

Releases
~~~~~~~~

A subPDU that ends its PDU (a whole PDU, or the last segment of a cut one)
carries ``cmd_release``, and the assembler releases the PDU's lines and
descriptor after it has read its last line. Earlier segments release
nothing, and the next segment of a cut PDU reads its lines again from the
line that holds ``so``. Releases come in PDU order within a channel.

Core reset
~~~~~~~~~~

A core reset empties everything at once: the tables, the fetch engine, the
trimmer's visit and read, a commit not yet applied, commands not yet read,
the running totals, and the valid bits of the descriptor RAM's read
pipeline. A read in flight at the reset must not return into the cleared
context (case 5). The RAM contents stay as they were, which is harmless
because no descriptor is read before it is published again. The fabric
must clear its own totals of lines and descriptors sent, and the released
totals that it last saw, because the block's totals restart at 0.

The models
----------

Message model
~~~~~~~~~~~~~

One channel with a ring of 3 lines of 2 bytes and 2 descriptors, a table of
2 slots (so that rows are 2 descriptors wide), a trimmer window of 4
lengths, PDUs of 1 or 3 bytes (1 or 2 lines) and grants of 2 to 4 bytes,
two of which can wait. A MAC subheader and RLC header together cost 1 byte
and the SO field 1 more. This is the smallest ring in which a table fetch
reads a reused descriptor. Each step below is one rule, so any
interleaving is explored.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - SDU arrives
     - the fabric sends within its credit, ingress allocates lines and a
       descriptor
   * - ingress stores line, ingress publishes
     - one line a step, then the descriptor write and ``pub``, with the
       bypass into the table and the direct publish into the window
   * - fabric reads status packet
     - the fabric's view of the released totals catches up
   * - context reads table row, table row returns
     - a table fetch, its range and words taken when it is accepted
   * - trimmer starts grant, chooses channel, decides
     - LCP in two rounds and one take, cut or stop a step
   * - trimmer fetches, trimmer row returns
     - a fetch of the row of the first length that the window lacks, ahead
       of the decisions, and its return into the window
   * - status applies commit
     - the commit with its hand-back, at any later step
   * - assembler reads line
     - one line a step, then the encoder's check and the release
   * - grant arrives
     - into a queue of two

The descriptor write and ``pub`` stay one step. A read that goes ahead of
the write in the pulse's cycle is a read of an earlier step, and the held
write lands before any later read, so no step can see the write pending.
Status applies a commit at any later step, and a table fetch takes the head
and count of its own step, which stands for the block's two-cycle
preparation with no commit in between. A fetch return with no fetch
outstanding, or a commit while one is pending, is a message that the state
does not expect, and the model reports it as an error.

Pipeline model
~~~~~~~~~~~~~~

Two channels, channel 0 of higher priority, each with a ring of 2 lines
and 2 descriptors. Channel 0 carries PDUs of 1 or 3 bytes and channel 1
PDUs of 1 byte. Tables and rows are 2 wide, the trimmer's window holds 4
lengths, the hand-back 3, grants are 4 bytes and one can wait. One rule
firing is one clock edge. Its inputs are a PDU published, the assembler
finishing its oldest command, and a grant arriving. A core reset is an
edge of its own. It holds these tables and registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Timing
   * - publish
     - seen by the context and the trimmer in the cycle after the pulse
   * - descriptor RAM
     - a read goes ahead of a new write, which is held a cycle and then
       goes first. A read accepted in cycle ``t`` returns in ``t + 3``
       with the words of that cycle
   * - run-ahead table per channel
     - the bypass, the return and the commit at their edges
   * - table fetch engine
     - registered need, round-robin pick, request, three commit-free
       cycles, issue after the trimmer's fetch, range from the staged
       count of two cycles before, commits counted, return dropped at a
       commit edge
   * - channel order
     - fixed for a grant at its restart, two rounds, emptied channels
       dropped
   * - read register
     - loaded from the committed state under the three hazards, its staged
       count following publishes
   * - visit and window
     - entered at a leave or when idle, fetches of a row at a time with up
       to three in flight and marked stale at the visit's end, direct
       publishes
   * - decision queue
     - two entries, filled from the window or from a return of the cycle,
       a cut head formed a cycle after entry
   * - commit register
     - loaded at the hand-off with the lengths of that cycle, applied at
       the next edge
   * - command queue
     - two entries, the decision register and one behind it, with the end
       command of each grant

The stalls are the ones the RTL has: the wait for a length, the channel
read's hazards, a full command queue, the read port held by a held write
or taken by the trimmer's fetch, the table fetch's commit-free cycles, and
the wait for the first channel before a grant starts.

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
     - every length carries the SN of the PDU that wrote it, and the
       trimmer's decision, the window from the trimmer head on and the
       table from the trimmer head on must hold their own PDUs, never an
       unwritten or stale word
   * - credits
     - an SDU that the fabric sends within its credit must be admitted,
       and no ring holds more than its size
   * - deadlock
     - in the message model, a state in which every grant is done and the
       ring is empty must stay reachable from every state (liveness), and
       no state may lack a rule to fire. In the pipeline model, while a
       grant is pending or running and the command queue has room, the
       trimmer must take a step (a command, a fetch, a channel read or
       entry, a length into the decision queue, or the restart) within 3
       cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - message
     - 16,494,829
     - 68,003,968
     - 221 s
   * - pipeline
     - 5,076,109
     - 27,466,206
     - 179 s

The runs were made at commit 358ffbd on 4 threads, beside a sign-off run
that kept the machine's load near 10. ``make model`` took 7 minutes 15
seconds with the compiles, ``make model-planted`` 5 minutes 24 seconds and
``make model-reach`` 6 minutes 10 seconds.

Both models find no error with the rules above, so no case for the
testbench follows from them. In both, each channel's ring position is
shifted back to the first row after every release, so states that differ
only in where the ring stands are stored once.

To show that the checks are not vacuous, ``make model-reach`` runs each
model once for every situation below with an assertion that the situation
never arises. Every such run fails, so the models reach the situation. The
message model reaches a table fill during a visit that reads a reused
descriptor, a direct publish, a stale trimmer return, a table row that
meets a commit in flight, and a hand-back that the table takes. The
pipeline model reaches all of these as well, and also a held write that
refuses a read, three trimmer fetches in flight, the decision queue filled
from a returning row, a hand-off with a return or a direct publish of its
own cycle, a table row dropped at a commit edge, a table request dropped
because its channel needs nothing any more, a channel read held back by a
pending commit, a visit that goes on into round two, a cut head PDU formed
a cycle after entry, a cut, and a stop within a visit. It never reads a
channel that has no staged PDU, which the block reads and drops when its
producer hands out a channel in the cycle after the channel emptied.

The pipeline model's stall limit of 3 is tight: with a limit of 2 it
fails. The longest stall is a visit entered with an empty table, whose
first fetch is refused while three publishes, each held behind a read,
keep the read port.

What was found
--------------

1. The release head can pass the committed head while the trimmer is still
   in the channel, and a table fetch from the committed head then reads a
   reused descriptor. The block lets it, because the slot lies below the
   trimmer head and the commit drops it before any read (`Run-ahead
   table`_).
2. Judging a fetch's validity at return reads an old word for a descriptor
   published just after the read (`Fetch validity`_).
3. Entering a channel in round two while its commit is pending sends its
   head PDU twice (`Visits`_).
4. A grant that starts while the previous grant's commit is pending sends
   the same PDU again (`Visits`_).
5. A read that survives a core reset returns into a context that expects
   none (`Core reset`_).
6. The publish bypass's wait for a table fetch of its channel is not needed
   for these properties. A run of the pipeline model without the wait found
   no error, because the returning row sets the table count from its own
   range and so only drops a bypassed slot. The wait keeps the table filled
   in descriptor order and stays in the block, but no check here depends on
   it.

Cases for the testbench
-----------------------

Each case should send every PDU once, in SN order, with contiguous SO
values, and leave the credits exact.

**Case 1, fill during a visit.** One channel with a descriptor ring of 8
and SDUs of at most 12 bytes, so that each PDU takes one line. The fabric
keeps the descriptor ring full by its credits. A grant large enough for
more than 8 PDUs makes the trimmer take the table's 4 and fetch the rest
while the assembler releases the first ones and ingress publishes new PDUs
into their descriptors.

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
the check to fail. Every variant below fails as shown in the run at
358ffbd. Four threads search at once, so another run can report another
check first.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Reported
   * - message
     - fetch validity judged at return
     - trimmer window holds a wrong PDU
   * - message
     - lines released when the assembler starts reading
     - assembler reads a line that does not hold its PDU
   * - message
     - entry while the commit is pending
     - trimmer window holds a wrong PDU
   * - message
     - lines of a cut PDU released with its first segment
     - assembler reads a line that does not hold its PDU
   * - message
     - commits during a table fetch's flight counted
     - table slot holds a wrong PDU
   * - message
     - trimmer fetches, so the trimmer waits for the table
     - deadlock
   * - message
     - the hand-back's step for a take that left
     - table slot holds a wrong PDU
   * - message
     - the direct publish's wait for the trimmer's own fetch
     - trimmer window holds a wrong PDU
   * - pipeline
     - read of a channel whose commit is pending
     - table slot holds a wrong PDU
   * - pipeline
     - trimmer fetch validity judged at return
     - trimmer window holds a wrong PDU
   * - pipeline
     - table read's valid bit cleared by a core reset
     - table row returned with no read outstanding
   * - pipeline
     - held write ahead of any read
     - trimmer window holds a wrong PDU
   * - pipeline
     - the hand-back's step for a take that left
     - table slot holds a wrong PDU
   * - pipeline
     - the hand-back's window with the return of its cycle
     - table slot holds a wrong PDU
   * - pipeline
     - commits during a table fetch's flight counted
     - table slot holds a wrong PDU
   * - pipeline
     - the table fetch's commit-free cycles
     - table slot holds a wrong PDU
   * - pipeline
     - the direct publish's wait for the trimmer's own fetch
     - trimmer window holds a wrong PDU

What the models leave out
-------------------------

Both models leave out the byte layout (headers, rotation, padding bytes),
poll bits and counters, configuration changes, the grant crossing and its
reset, the status packet's LCG sums, drops, and the assembler's line buffer
and its read-ahead of the first-choice channel's lines. Lengths are a few
abstract bytes, MAC subheaders have one size, and Bj is limited to -1 to 1.
Neither checks that a table of 4, rows of 4 and a window of 16 behave as
the smaller ones do.

The message model has one channel, so it checks no LCP order. It takes
allocation and the publish as separate steps but each descriptor write and
its ``pub`` as one, and it keeps one trimmer fetch in flight. It has no
core reset, which the pipeline model covers. It lets a publish beside a
commit bypass into the table, and it never drops a table row at a commit.
The block's choices there only leave the table shorter.

The pipeline model was cut down to fit in five minutes on 4 threads:

* The rings hold 2 lines, and channel 1 carries PDUs of 1 byte only, so
  cuts and segments happen on channel 0 alone.
* The grant FIFO holds one grant.
* The channel order restarts two cycles after the end of a grant, once the
  last commit has applied, where the block waits seven. The model reads the
  committed state directly and has no first-choice pipeline, and the five
  cycles that only let that pipeline settle are left out. The order is
  fixed at the restart, so the block's merges and reloads of the order
  between grants are left out too, and so is the read of a channel that
  has just emptied, which the block drops.
* The read register is one deep. With two channels a second read waits
  behind the first only while a grant ends, which drops it, and the model
  checks that no second read is needed anywhere else.
* The window is kept by position from the trimmer head, so the RTL's slot
  arithmetic for the window and the hand-back is left to the testbench.
* Allocation is merged with the publish, and line ownership is left to the
  message model. The assembler finishes a command, and releases its PDU,
  at the same edge. The fabric sees the released totals at once, where the
  message model lets it see them at any later step.
* The stall check counts cycles without a trimmer step. It finds a
  deadlock, but it is not a bound on the grant latency, which the
  testbench measures.
