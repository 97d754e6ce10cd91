Protocol models
===============

Every frame slot passes from the free list to a frame writer, to the queue of
its connection, to an egress port's reader and back to the free list. A
writer that finds no slot of its own at word 0 borrows one that another
writer holds with no frame in it. The queue manager keeps the queues as
linked lists in two macros and updates them in a four-stage pipeline with two
bypasses. Both levels were checked with Murphi models before the queue
manager RTL was written. The pipeline model follows the specification. The
slot model's lending follows the frame writer and the slot lender of release
1.4.

* ``model/murphi/slot_ownership.m`` models the slot protocol as messages,
  with the slots that writers hold and lend at word 0.
* ``model/murphi/queue_pipeline.m`` models the queue manager cycle by cycle,
  with its tables, its two-cycle issue and its two bypasses.

``make model`` builds both with rumur (Debian package ``rumur``), compiles them
with ``cc -O2 -mcx16`` and runs them on ``MODEL_THREADS`` threads (four by
default) with rumur's default checks, stuttering deadlock detection included.
It then runs the bounce run and three timing runs, which must pass, and ten
broken variants and two more timing runs, which must each fail on a named
property. The target fails on any error, violated invariant or liveness
property, unreached cover point, deadlock, a run that should fail and passes,
or a run longer than five minutes. Logs are written to ``build/model/``.


Slot ownership model
--------------------

The model has two writers (lanes), two readers (egress ports), two
connections, three slots, two words per frame and an occupancy cap of two
frames per port. Every agent acts on its own state, and every message is
received by a procedure that asserts what the receiver expects. Slots are a
scalarset, so rumur searches states that differ only in slot numbers once.
The free list may hand out any free slot, and nothing in the model depends
on a slot's number.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Path
     - Receiver checks
   * - allocate
     - free list to writer
     - the writer holds neither a spare nor a leftover, or its leftover
       belongs to a doomed frame that is still open
   * - lend
     - writer to writer at word 0
     - the borrower holds no slot of its own and may borrow, and a lender
       exists
   * - admission
     - label table and cap check to writer
     - the answer is for the frame that the writer opened
   * - write
     - writer to bank
     - the slot is the writer's, words arrive in order
   * - enqueue
     - writer to queue manager
     - the last word is written, the list is not full
   * - dequeue
     - reader to queue manager
     - the answer equals the reference queue's head, or empty
   * - read
     - reader to bank
     - the slot holds all words of its frame
   * - free
     - reader, refused complete frame or lane reset to free list
     - the slot is not already free
   * - drop
     - writer
     - the frame's occupancy count is released, and its slot stays with the
       writer as the leftover
   * - no_slot drop
     - writer
     - every slot holds a frame, unless the writer is in the window after
       its reset
   * - lane reset
     - writer
     - every slot the writer holds is freed, every known count released

A writer holds up to two slots with no frame in them. The spare is fetched
ahead from the free list. The frame slot is the slot of the open data frame,
and it becomes the leftover once that frame is doomed, kept for the next
frame. A writer asks the free list whenever it holds neither a spare nor a
leftover. The slot of a doomed frame that is still open is no leftover yet,
so that writer asks as well. The free list grants any waiting request, in any
order, which covers the round robin. A writer also holds the slot of its
complete frame until the queue manager issues its enqueue request.

At word 0 the writer takes its leftover, else its spare. If it holds neither,
it borrows in the same step. Every writer that is not in reset offers its
spare and its leftover to borrowers as two sources, and a writer at its own
word 0 still offers the one that its frame does not take, which is the spare
beside a leftover. The lender is the first other writer by index with a
source on offer, and it hands over its spare first, else its leftover. This
is the slot lender's order, lowest source first. A writer that holds a spare
and a leftover can serve two borrowers in one cycle. The frame opens on the
borrowed slot, and the lender asks the free list again once it holds
neither. Only when no writer can lend is the frame dropped as ``no_slot``,
which changes no table.

A writer that has had no grant since its reset (``slot_fetched`` low) borrows
only while the free list is dry. Otherwise its frame is dropped as
``no_slot``, which the interface note allows in the window after a lane
reset. Its own grant is then a few cycles away, and a lender would be left
without a slot until its next grant. The queue manager's ``pool_empty`` is
high when no slot is in the bitmap, in the search, in the candidate register
or among the frees on their way in. The model folds all of these into the
free bits, so its pool is empty exactly when no free bit is set. The flag is
registered, so it lags by a cycle. A word 0 in that cycle is the same as the
model's word 0 just before the grant that emptied the pool, or just before
the free that filled it.

A configuration frame takes no slot and offers both at its word 0. For the
slots that is the same as no word 0 at all, so the model has no
configuration frames.

The label lookup and the cap check happen at word 0. The port's count rises
at the check, and the answer reaches the writer in a later step. A frame
refused (unmapped label, port at its cap) while it is still open is doomed
and keeps its slot as the leftover. A frame refused after its last word frees
its slot. Apart from that, only readers and lane resets free slots. An
admitted frame can still be dropped for a parity error or a runt, which
releases its count and leaves its slot as the leftover. The staged words of a
doomed frame are discarded when it is doomed, so nothing is written into a
leftover, and it can be lent at once.

A lane reset is a pulse followed by a high period. The pulse frees what the
writer holds, answers that arrive during the high period are ignored, and the
reset is released only after every answer has arrived, as the minimum reset
length ensures. A reader holds the frame it reads and one frame dequeued
ahead. Configuration maps, moves and unmaps a connection at any time. Readers
may dequeue any connection at any time, which stands for every calendar
content.

A lane may fall silent between frames while it holds a spare or a leftover.
It then brings no more frames and is not reset, but its writer still asks for
a spare and still lends. One lane at least goes on, and traffic is not
stopped while a lane is silent.

.. list-table:: Slot owners
   :header-rows: 1

   * - Owner
     - Holds a frame
     - Counted to a port
   * - free list
     - no
     - no
   * - writer *w*, spare
     - no
     - no
   * - writer *w*, leftover or doomed frame
     - no
     - no
   * - writer *w*, waiting for its admission answer
     - yes
     - the port looked up at word 0, if admitted
   * - writer *w*, being written or waiting for its enqueue
     - yes
     - the port looked up at word 0
   * - queue of connection *c*
     - yes
     - the port in the descriptor
   * - reader *p*, reading or dequeued ahead
     - yes
     - *p*

Timing
~~~~~~

The model has no clock, and steps of different agents interleave. The
timing of the main run is set by switches, and each has a run that sets it
to false:

* A grant reaches a waiting writer before the writer's next word 0. A writer
  then meets word 0 with no slot of its own only while the pool is empty,
  and only then can a frame be dropped as ``no_slot``. The main run used to
  let such a writer borrow while the pool held a slot, which is a late
  grant and now belongs to ``late_grant``. With the switch false
  (``late_grant``), two grants may come after the writer's next word 0: its
  first grant after a reset, and the grant of a writer that has just lent
  its last slot while the pool held one. A request made at the writer's own
  word 0 has a whole frame time, and the free list grants one request every
  two cycles while it holds a slot, so that grant is never late. A pool that
  runs dry ends every late grant, because a slot freed into it is granted at
  once in the model.
* ``GRANT_WITHIN_FRAME`` applies only with late grants. False, any grant may
  come late (``slow_grant``), which the free list never does.
* A writer that opens a frame on its own slot has its word 0 alone in its
  cycle. With the switch false (``word0_together``), a rule covers word 0s of
  two lanes in one cycle where one opens on its own slot and the other finds
  none.
* Two writers never borrow in one cycle. With the switch false
  (``borrowers_together``, three writers), a rule covers two borrowers in one
  cycle, the first taking the first lender's first source.
* The window after a lane reset lasts until the writer's first grant. With
  the switch false (``dry_after_reset``, late grants too), it can close
  earlier while the pool is empty.

Word 0s in one cycle that are all served give the same states as single
steps: openers first, then the borrowers in lane order. A word 0 that finds
no source left gives the state of a drop after those steps. So the model has
rules only for the outcomes that drop a frame, and only for two lanes.

The interface note lets a lane drop frames, even with free slots in the
memory, while its word 0 reaches the pins less than 40 ns after the release
of its reset. The model has no time, and ends that window at the writer's
first grant. While the pool holds a slot, the free list grants within a few
cycles, well inside 40 ns, so this bound is close. On a dry pool the window
lasts in the model until a slot is freed and granted, which can be much
longer than 40 ns. Where every grant comes before the next word 0, no word 0
falls in the window, so the flag is held and splits no state. The run
``dry_after_reset`` lets the window close before the first grant while the
pool is dry. After that, a drop by a writer still waiting for its first
grant may miss the slots in the pool, which were freed within its grant's
delay (the note lets a frame miss a slot freed while its check is pending),
but not a slot that another writer holds.

.. list-table:: Switches
   :header-rows: 1

   * - Switch
     - When true
     - Run with it false
   * - ``RESET_FREES_REQUEST``
     - a lane reset frees the slot of a waiting enqueue request and
       releases its count
     - ``reset_keeps_request``
   * - ``ENQUEUE_MOVES_COUNT``
     - an enqueue that moves a connection moves its queued frames' count
     - ``count_stays_on_old_port``
   * - ``IGNORED_ADMISSION_RELEASES_COUNT``
     - an admitted answer ignored during a lane reset releases its count
     - ``ignored_admission_keeps_count``
   * - ``BORROW_AT_WORD0``
     - a writer with no slot of its own borrows one at word 0
     - ``no_borrow``
   * - ``LEND_ONLY_EMPTY_SLOTS``
     - only a spare or a leftover is lent
     - ``lend_open_frame``
   * - ``LEND_AT_OWN_WORD0``
     - a writer at its own word 0 offers the slot that its frame does not
       take
     - ``word0_no_own_lend`` (in ``word0_together``)
   * - ``LEND_BOTH_SLOTS``
     - a writer offers its spare and its leftover as two sources, and can
       lend both in one cycle
     - ``one_lend_per_writer`` (in ``borrowers_together``)
   * - ``BORROW_AFTER_FIRST_GRANT``
     - a writer with no grant since its reset borrows only from a dry pool
     - ``borrow_before_grant`` (in ``late_grant``)
   * - ``BORROW_AFTER_DRY_POOL``
     - a writer that has seen the pool empty since its reset borrows as a
       granted writer does (the frame writer's ``slot_fetched`` is also set
       by ``pool_empty``)
     - ``dry_pool_unseen`` (in ``dry_after_reset``)
   * - ``GRANT_BEFORE_WORD0``
     - every grant reaches a waiting writer before its next word 0
     - ``late_grant``
   * - ``GRANT_WITHIN_FRAME``
     - with late grants, only the first grant after a reset and a lender's
       grant are late
     - ``slow_grant`` (in ``late_grant``)
   * - ``WORD0_APART``
     - a writer opening a frame on its own slot has its word 0 alone in its
       cycle
     - ``word0_together``
   * - ``BORROWERS_APART``
     - two writers never borrow in one cycle
     - ``borrowers_together``
   * - ``FRAMES_LEAVE``
     - readers dequeue while traffic runs, not only after it stops
     - ``bounce``
   * - ``WINDOW_UNTIL_GRANT``
     - the window after a lane reset lasts until the writer's first grant
     - ``dry_after_reset`` (in ``late_grant``)

The first nine are design switches and are true in the design. The others
describe the lanes and the free list.

Checks
~~~~~~

* every slot has exactly one owner (the lists are walked through the next
  pointers)
* no slot is freed twice, and a bank write goes only to the writer's own slot
* a reader never reads a slot that is not fully written
* every queue matches a reference FIFO, so frames of one connection leave in
  enqueue order
* each port's occupancy equals the frames counted to it, as in the table
* a frame is dropped as ``no_slot`` only when every slot holds a frame,
  except by a writer that has had no grant since its reset. A slot in the
  pool that was freed while the dropping writer was late, or by that
  writer's own refusal after a last word, and not granted since, does not
  count against the drop: the note lets a frame miss a slot freed while its
  check is pending
* after traffic stops (no word 0, configuration or lane reset), the system
  drains to free slots, spares and leftovers with every count at zero, and a
  stuck drain is a deadlock for rumur
* from every state, some path lets the lanes that still bring frames put a
  frame into every slot (a rumur ``liveness`` property)

The ``no_slot`` check is made in the step of the drop. With every grant on
time it follows from the lender's rule, because a writer in reset holds
nothing once its pulse has freed its slots, and the drop needs an empty pool.
It carries weight where the rule or its timing changes. It fails without the
borrow, with each of the three new lending rules off in its timing run, with
any grant late, and in ``dry_after_reset``.

With late grants, a writer released onto a dry pool borrows as a granted
writer does, and its lender can meet word 0 before its new grant. In the
trace that ``late_grant`` and ``dry_after_reset`` now give, the only free slot
then waits in the pool, freed a step before by the other writer's frame,
refused after its last word. In the design that free comes a few cycles
before the lender's word 0 reaches the frame writer, and the note leaves the
outcome free. The model has no time and counts that slot against the drop,
so both runs fail on the ``no_slot`` check. They are listed as misses of the
model's check, and neither reaches its own subject: ``dry_pool_unseen``
fails too, so the model does not show the dry-pool rule. A hand check with
cover points, made on an earlier form of ``late_grant`` before the dry-pool
rule, found no writer with a grant meeting word 0 before a late grant; it
was not repeated.

The liveness property stands for the requirement that 256 frames fit
whichever lanes bring them. Rumur decides it as "a state with every slot in a
frame is reachable from every reached state", which needs the whole state
space and a final pass on one thread. It says that such a path exists, not
that every schedule takes it. The ``no_slot`` check covers every schedule,
since no frame is dropped for want of a slot while a slot holds no frame. In
the variant without the borrow the ``no_slot`` check fails first. That
variant was also run by hand with the check and the two borrow cover points removed,
on an earlier form of the model, and the liveness property then failed
(3,619,584 states, 174 s on three threads). Its trace ends with writer 1
silent while it holds a leftover.

Cover points show that a connection moved with frames queued, a port went
above its cap, frames were refused for an unmapped label and at the cap, a
lane reset withdrew an enqueue request, an admitted answer arrived during a
lane reset, a reader dequeued ahead, every slot was in use, and frames opened
on a borrowed spare and on a borrowed leftover.

The bounce run is the case of row W8 of the design review, in which lanes
take turns to bring frames into a full memory from which nothing leaves. It
sets ``FRAMES_LEAVE`` to false, so that readers dequeue only after traffic
stops, and runs three writers on one connection, so that a borrower has two
possible lenders and a lane can lend to either of the others. It keeps every
check of the main run and must pass. ``borrowers_together`` is the bounce
run with two borrowers in one cycle.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the bank arbiters and the staging buffer (a write is one
step), the calendars, configuration frames and their responses, the lane
FIFOs and the length of a reset. The queue manager acts in one step here, and
its timing is the second model's subject. For the slots it also leaves out:

* the time from a free to its grant. A slot freed into a dry pool is granted
  at once, so a frame that misses a slot freed a few cycles before its
  word 0, which the interface note allows, does not appear.
* the note's 40 ns window after a reset, which the model bounds by the
  writer's first grant (see Timing).
* the reset flush, which frees a writer's slots one a cycle in the design.
  Here the pulse frees them all at once.
* the lag of the header unit behind the frame. Words are written only after
  the admission answer, so a refusal either dooms an open frame or frees a
  complete one, and a frame admitted after its last word is not covered.
* bank writes in flight when a frame is doomed. The model discards every
  word of a doomed frame in the step of the doom, as the frame writer
  states, and so cannot show a write landing in a slot that has just been
  lent.
* three or more word 0s in one cycle, which give no outcome beyond those of
  two (see Timing).
* a third writer in the main run. Three writers appear only in the bounce
  run and in ``borrowers_together`` and ``one_lend_per_writer``, with one
  connection and no reads while traffic runs. With three writers and two
  connections, the run without reads had passed 11 million states
  unfinished when it was stopped at 280 s, on a form of the model without the
  doomed flag and without the scalarset.

A writer that lends its spare in the cycle of its own word 0 is taken as
late in ``late_grant``, although its next word 0 is a frame time away. That
only widens the run.


Queue manager pipeline model
----------------------------

The model has two connections, four slots, two writers and two readers. It
holds the descriptor macro, the next-pointer macro, the free-slot bitmap and
the occupancy counters, and runs one rule per clock cycle. An operation
issued in cycle *t* goes through these steps.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - *t*
     - descriptor read address presented, sampled at the edge
   * - *t* + 1
     - descriptor out, or the previous operation's write register when it
       writes the same connection (descriptor bypass). Dequeue answer and
       next-pointer read address. Enqueue result and occupancy move.
   * - *t* + 2
     - next pointer out, or the previous operation's next-pointer write data
       when it writes the same entry at the edge ending *t* + 1 (next-pointer
       bypass). Dequeue's new head and count. Write registers loaded.
   * - *t* + 3
     - descriptor and next pointer written at the edge

An operation can issue in every second cycle. Writers admit frames into free
slots at any time, readers free their slots at any time, and a lane reset may
withdraw a waiting enqueue request. Each dequeue and configuration read is
compared in cycle *t* + 1 with a sequential reference queue.

Checks:

* every dequeue answer (hit or empty, and the slot) equals the reference
  queue's answer
* every configuration read returns the reference count, head, tail and port
* every slot has exactly one owner, and each port's occupancy equals its
  counted frames, in every cycle
* with the pipeline empty, the descriptors and next-pointer chains equal the
  reference queues
* a dequeue never follows a next pointer that was not written
* after traffic stops, the queues drain and every slot is free

Cover points show each bypass in use: a dequeue hit, an enqueue and a
configuration read on a bypassed descriptor, the next-pointer bypass, and an
enqueue that moves a connection with frames queued.

The model leaves out words, drops and the cap, which the first model has, and
the label table (a frame's port is chosen freely at admission, which covers
every move). A reader takes one frame at a time, and because it may free its
slot between two cycles, one port still issues dequeues two cycles apart.

Apart from the slot model's one liveness property, the models show that
nothing deadlocks and that a stopped system drains, but not that a waiting
request is served in bounded time, which rests on the specification's queue
manager budget.




Results
-------

Runs of ``make model MODEL_THREADS=3`` with rumur 2025.02.02 and gcc 12.4,
on a machine shared with a layout run.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - slot ownership
     - \-
     - 1,358,298
     - 14,823,918
     - 126 s
     - no error, every cover point reached, liveness holds
   * - ``word0_together``
     - \-
     - 1,358,298
     - 14,836,014
     - 108 s
     - no error, every cover point reached, liveness holds
   * - bounce (three writers)
     - \-
     - 1,211,754
     - 9,573,558
     - 87 s
     - no error, every cover point reached, liveness holds
   * - ``borrowers_together`` (three writers)
     - \-
     - 1,211,754
     - 9,576,474
     - 80 s
     - no error, every cover point reached, liveness holds
   * - queue manager pipeline
     - 182 bits
     - 8,099,814
     - 32,884,678
     - 201 s
     - no error, every cover point reached

These figures are from ``make model MODEL_THREADS=2`` on the model with the
dry-pool rule and the ``recentFree`` flags, while a layout run held twelve of
the machine's cores; the state widths of the slot runs were not read from
that run. The flags doubled the slot runs' states against the figures
below. An earlier run of the whole target took 6.8 minutes on three threads,
compiles included. Of each slot run's time, rumur's final liveness pass on one thread
takes about a third. ``word0_together`` and ``borrowers_together`` reach the
same states as the main and the bounce run, because every word 0 in one
cycle now gives a state that single steps reach too. Their extra rules fired
are the drops in one cycle, each checked. Before the slots became a
scalarset the main run had 3,836,862 states (159 to 165 s), the bounce run
1,712,079 (69 s), and ``late_grant`` as it is now 7,505,784 (301 s, over
the limit). With three slots the pipeline model has 551,814
states and also reaches every cover point. Four are kept, so that one
connection can hold three frames while a fourth slot is in use elsewhere.

The pipeline model found no counterexample in the queue manager as
specified. The slot ownership model found two faults in the specification
text and three windows in which the first form of the lending (commit
3e202ab) still dropped a frame as ``no_slot`` while a slot held no frame.
All three windows are closed in the RTL, and each fix has a variant that
takes it out. The model then found one case outside the window after a reset, in
``dry_after_reset``, which the dry-pool rule closes in the RTL (commit
3f2b325); with that rule the two runs with late grants fail on the trace
given above. All are given in the next section. The other errors seen
while the models were written were reads of undefined fields and a range too
small in the models themselves, and were fixed there.


Counterexamples
---------------

**Admitted frame cut by a lane reset.** The specification's reset rules say
that the reset pulse releases the writer's count "if admitted", and that
admissions returning while the writer's reset is high are ignored. The count
rises at the cap check, before the answer reaches the writer. The shortest
trace is five steps long. Writer 0 opens a frame, the check admits it to
port 0 (count 1), the reset pulse frees the slot but knows of no admission,
and the answer arrives during the reset and is ignored. Port 0 then holds a
count of 1 with no frame, for good. Each such reset lowers the port's usable
cap by one.

Fix: an admitted answer that arrives while the writer's reset is high is
ignored for the frame but releases its count in the cycle it arrives. The
model has the fix, and the variant without it keeps this trace. Until the
answer arrives, the port's count includes a frame whose slot is already free,
so the count can briefly exceed the slots held for the port (the model allows
for one such answer a lane).

**Moved connection above the cap.** The specification states that a port's
count never exceeds its cap, because checks are serialized. An enqueue that
moves a connection adds the connection's queued frames to the new port's
count, and no check limits that. In the shortest trace (cap 2), frames A and
B of connection X are admitted to port 0, X is moved to port 1, frame C of X
is admitted to port 1 and enqueued first, and then A's enqueue moves X back
to port 0 with C, so port 0 counts 3.

Fix: the specification's statement is wrong, and the design stays as it is.
The cap holds at admission only. After a move a port can be above its cap,
and it admits nothing until its count is below the cap again. The model
keeps this as a cover point that must be reached.

**Word 0s of two lanes in one cycle.** Fixed: a writer at its own word 0
offers the slot that its frame does not take. ``word0_no_own_lend`` keeps
the trace, 11 steps:

#. Writers 0 and 1 are granted slots 1 and 0 as spares.
#. Writer 0 opens a frame on slot 1 and is granted slot 2. The frame is
   refused for an unmapped label while still open, so slot 1 becomes writer
   0's leftover.
#. Writer 1 opens a frame on slot 0, which is admitted and written and then
   waits for its enqueue. No slot is free.
#. Word 0s of both writers fall in one cycle. Writer 0 opens its frame on
   its leftover and, without the fix, lends nothing in that cycle, so
   writer 1 finds no lender and its frame is dropped as ``no_slot`` while
   slot 2, writer 0's spare, holds no frame.

**Two borrowers in one cycle.** Fixed: each writer offers its spare and its
frame slot as two sources, and the slot lender matches up to four borrowers
to them. ``one_lend_per_writer`` (three writers) keeps the trace, 11 steps.
Writer 0 holds leftover 1 and spare 2 as above, and writer 1's frame on
slot 0 waits for its enqueue. Writers 1 and 2 then have word 0s in one cycle
with no slot of their own. Writer 1 borrows slot 2, and with one source a
writer, writer 2's frame is dropped as ``no_slot`` while slot 1, writer 0's
leftover, holds no frame.

**Lender left without a slot until its grant.** Fixed: a writer with no
grant since its reset borrows only from a dry pool. ``borrow_before_grant``
keeps the trace, 3 steps. Writer 0 is granted slot 1. Writer 1, which has
had no grant since the reset, borrows slot 1 at its word 0. Writer 0's next
word 0 comes before its new grant, finds no slot of its own, and writer 1
has none to lend, so the frame is dropped while slots 0 and 2 are in the
pool. With the fix, writer 1's frame is dropped instead, inside its window.

**Any grant late.** ``slow_grant`` lets every grant come after the writer's
next word 0 and fails in 4 steps, with no lending at all. Writer 0 is
granted slot 1, opens a frame on it that is refused after its last word,
and its next word 0 comes before its next grant, with all three slots in
the pool. The writer asked at its word 0, a frame time earlier, and the free
list grants within a few cycles while it holds a slot, so the design never
meets this. It is the reason ``late_grant`` limits late grants to a reset
and a lend, and it stays as a run that must fail. The previous form of
``late_grant`` let every grant come late, so it would have failed on this
trace whatever the lending did.

**Window after a reset closed on a dry pool.** Before the dry-pool rule,
``dry_after_reset`` failed in 12 steps as follows. The RTL now sets
``slot_fetched`` while the pool is dry too, and the run, with
``dry_pool_unseen`` beside it, fails first on the late-grant trace above.

#. Writer 1 has had no grant since the reset. Writer 0 is granted slot 1,
   the label of connection 0 is mapped to port 0, and writer 0 opens a
   frame of connection 0 on slot 1, which is admitted, written and waits
   for its enqueue.
#. Writer 0 is granted slot 0, opens a frame of connection 1 (unmapped) on
   it, and is granted slot 2. The pool is dry, and writer 1's window
   closes.
#. Writer 0's frame on slot 0 is refused after its last word, which frees
   slot 0.
#. Writer 1 meets word 0 with no slot before its grant arrives. The free
   list is no longer dry and it has had no grant, so it does not borrow,
   and its frame is dropped as ``no_slot`` while slot 2, writer 0's spare,
   holds no frame.

In the design the case needs a lane whose reset is released while the
memory is full, a free more than 40 ns later, and a word 0 of that lane in
the few cycles before the free is granted, while another writer holds a
slot without a frame. The frame may miss the slot just freed, but the note
requires it to take the other writer's spare. ``slot_fetched`` then stayed
low on a dry pool, so the window of the borrow rule outlasted the note's
window. A hand run with the flag also set while the pool is dry passed
(1,301,382 states, 71 s on three threads) on the model of that time, which
had no ``recentFree`` and granted a free into a dry pool at once. On the
model as it is now, with late grants, the lender's exposure above fails it
first.


Broken variants
---------------

Each variant turns one switch of a model off and is checked on one thread, so
the trace in its log is a shortest one. ``make model`` requires each to fail
on the property below. Without the borrow, writer 0 holds spare 2 beside its
frame on slot 1, which waits for its admission answer, writer 1's frame on
slot 0 waits for its enqueue, and writer 1's next word 0 is dropped although
slot 2 holds no frame. When the slot of an open frame may be lent, writers 0
and 1 each have a frame waiting for its enqueue, writer 0's next frame waits
for its admission answer on the last slot, and writer 1's next word 0
borrows that slot, which then has two owners. The lending variants and the
two timing runs that must fail are checked the same way and are listed here
too.

.. list-table::
   :header-rows: 1

   * - Variant
     - Switch set to false
     - Failing property
     - Steps
     - States
   * - no descriptor bypass
     - ``DESCRIPTOR_BYPASS``
     - dequeue hit differs from the reference queue
     - 5
     - 9,238
   * - no next-pointer bypass
     - ``NEXT_BYPASS``
     - dequeue took a next pointer that was never written
     - 9
     - 272,266
   * - reset keeps the enqueue request's slot
     - ``RESET_FREES_REQUEST``
     - every slot has exactly one owner
     - 7
     - 6,605
   * - count stays on the old port
     - ``ENQUEUE_MOVES_COUNT``
     - occupancy equals the frames counted to each port
     - 14
     - 241,319
   * - ignored admission keeps its count
     - ``IGNORED_ADMISSION_RELEASES_COUNT``
     - occupancy equals the frames counted to each port
     - 5
     - 957
   * - no borrow
     - ``BORROW_AT_WORD0``
     - frame dropped for no slot while a slot holds no frame
     - 10
     - 31,866
   * - lend the slot of an open frame
     - ``LEND_ONLY_EMPTY_SLOTS``
     - every slot has exactly one owner
     - 14
     - 236,885
   * - no lending at the own word 0 (``word0_together``)
     - ``LEND_AT_OWN_WORD0``
     - frame dropped for no slot while a slot holds no frame
     - 11
     - 51,938
   * - one source a writer (``borrowers_together``)
     - ``LEND_BOTH_SLOTS``
     - frame dropped for no slot while a slot holds no frame
     - 11
     - 85,014
   * - borrow before the first grant (``late_grant``)
     - ``BORROW_AFTER_FIRST_GRANT``
     - frame dropped for no slot while a slot holds no frame
     - 3
     - 75
   * - any grant late (timing run)
     - ``GRANT_BEFORE_WORD0``, ``GRANT_WITHIN_FRAME``
     - frame dropped for no slot while a slot holds no frame
     - 4
     - 244
   * - window closed on a dry pool, dry-pool rule off (``dry_after_reset``)
     - ``GRANT_BEFORE_WORD0``, ``WINDOW_UNTIL_GRANT``, ``BORROW_AFTER_DRY_POOL``
     - frame dropped for no slot while a slot holds no frame
     - 12
     - 86,051
   * - listed miss: ``late_grant`` (timing run, design intact)
     - ``GRANT_BEFORE_WORD0``
     - frame dropped for no slot while a slot holds no frame
     - 18 (two threads)
     - 231,945
   * - listed miss: ``dry_after_reset`` (timing run, design intact)
     - ``GRANT_BEFORE_WORD0``, ``WINDOW_UNTIL_GRANT``
     - frame dropped for no slot while a slot holds no frame
     - 14 (two threads)
     - 264,156

The lend variant's trace grew from 3 to 14 steps because a writer with every
grant on time now meets word 0 with no slot only on an empty pool.

Each counterexample is a testbench case. Cycle *t* is the issue cycle of the
first queue manager operation, and operations issued back to back are two
cycles apart.

.. list-table:: Testbench cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - enqueue then dequeue
     - Connection X is empty. Enqueue slot A on X in cycle *t*, dequeue X by
       its port in *t* + 2.
     - The dequeue returns A and X is empty afterwards.
   * - extend a one-frame queue, then dequeue
     - Connection X is empty. Enqueue A on X in cycle *t*, enqueue B on X in
       *t* + 2, dequeue X by its port in *t* + 4, and again later.
     - The dequeues return A, then B, and X is empty.
   * - lane reset during a waiting enqueue
     - All four ports dequeue, which holds back writer 0's enqueue. Pulse
       ``rx_rst_n0`` so that the writer's reset pulse falls in each cycle
       from its last bank write to the issue of its enqueue.
     - The frame either leaves once (the enqueue issued first) or is not
       sent, with its slot freed and its port's count released. After
       traffic stops, all 256 slots are free and every count is zero.
   * - move a connection with a frame queued
     - Port 0 has a cap of one frame and no calendar slot naming connection X,
       and port 1's calendar names X. Frame A of X is queued for port 0. The
       label entry of X is rewritten with port 1, and frame B of X is
       enqueued. Then frame C of connection Y arrives for port 0.
     - C is admitted, since port 0 holds no frame, and leaves on port 0. A
       and B leave on port 1 in that order.
   * - lane reset during admission
     - Pulse ``rx_rst_n0`` so that writer 0's reset pulse falls in each cycle
       between the cap check of a frame's word 0 and the arrival of its
       answer at the writer, for frames to port 0 with its cap at 64. Repeat
       64 times.
     - None of the cut frames is sent. An occupancy read of their port
       gives 0 once traffic stops, and the port still admits 64 frames.
   * - connection moved above the cap
     - Port 1 has a cap of 1 and holds nothing. Frame A of connection X is
       queued for port 0, with no calendar slot of port 0 naming X. The label
       entry of X is rewritten with port 1, and frame B of X is admitted and
       enqueued. Then a frame of connection Y arrives for port 1.
     - An occupancy read of port 1 gives 2. The frame of Y is dropped as
       ``cap``. Once A and B have left on port 1, port 1 admits frames
       again.
   * - one lane fills the memory
     - Lanes 1 to 3 are idle after reset. Port 0 has a cap of 256 and no
       calendar slot naming connection X. Lane 0 sends 257 frames of X at its
       full rate, then lane 1 sends one frame of X.
     - The first 256 frames of lane 0 are admitted, and its last frame and
       lane 1's frame are dropped as ``no_slot``. An occupancy read of port 0
       gives 256. Once port 0's calendar names X, the 256 frames leave intact
       and in order, and every slot is free again.
   * - two lanes at the last slot
     - Port 0 has a cap of 256 and no calendar slot naming connection X.
       Lanes 0 and 1 send frames of X at full rate, their word 0s half a
       frame apart, and lanes 2 and 3 are idle.
     - An occupancy read of port 0 gives 256 once the lanes stop.
   * - two slow lanes at the last slot
     - As above, but lanes 0 and 1 send a frame every 300 cycles of
       ``core_clk``, their word 0s 150 cycles apart.
     - An occupancy read of port 0 gives 256 once the lanes stop, and no
       frame is dropped as ``no_slot`` before that.
   * - lending a leftover
     - Every slot but one holds a frame, lane 1 holds the last one as its
       spare and the other lanes hold none. Lane 1 sends a frame with a
       parity error in word 1, and lane 0 sends word 0 while that frame is
       still open.
     - Lane 0's frame is admitted on lane 1's leftover, and lane 1's frame
       is counted under ``parity``.
   * - word 0s in one cycle
     - Lane 0 holds a spare and a leftover (its last frame unmapped), every
       other slot holds a frame and lane 1 holds none. Word 0s of lanes 0
       and 1 reach the frame writers in the same ``core_clk`` cycle.
     - Lane 0's frame opens on its leftover and lane 1's on lane 0's spare.
       Neither is dropped as ``no_slot``.
   * - two borrowers in one cycle
     - As above, with lanes 1 and 2 holding no slot, and word 0s of lanes 1
       and 2 in the same cycle.
     - Lane 1's frame opens on lane 0's spare and lane 2's on its leftover.
   * - word 0 before the first grant
     - Lane 0 holds a spare and the free list holds slots. Release
       ``rx_rst_n1`` and send lane 1's first word 0 as early as the lane
       allows, while lanes 2 and 3 ask for slots too.
     - If that word 0 reaches the writer before lane 1's first grant, its
       frame is dropped as ``no_slot``, which the note allows there, and
       lane 0 keeps its spare. Lane 1's next frame is admitted.
   * - lane released onto a full memory
     - Every slot holds a frame except lane 0's spare, and lane 1 holds none.
       Pulse ``rx_rst_n1``. More than 40 ns after its release, free one slot
       (a frame refused after its last word) and let lane 1's word 0 reach
       its writer in the cycles before that slot is granted.
     - The interface note requires lane 1's frame to be admitted, on lane 0's
       spare or on the freed slot. The RTL of release 1.4 drops it as
       ``no_slot`` (see Counterexamples).

The bypass cover points of the pipeline model also name cases that the
testbench should reach, each with two operations two cycles apart on one
connection: two dequeues (the second returns the second frame), a dequeue
then an enqueue of a one-frame queue (the enqueue starts a new list), two
enqueues (the second links behind the first), an enqueue that changes the
port followed by dequeues from the old port (empty) and the new port (hit),
and an enqueue followed by a configuration read (the read shows the new
count).


Decisions
---------

The specification left these points open, or the models needed them made
exact. They belong in the specification with the queue manager and the frame
writer.

* A frame refused for an unmapped label or a port at its cap while it is
  still open keeps its slot as the leftover for the writer's next frame. A
  frame refused after its last word frees its slot. A frame dropped as
  ``no_slot`` changes no table.
* A writer offers its spare and its frame slot as two sources, the spare
  first, and can lend both in one cycle. A writer at its own word 0 offers
  the slot that its frame does not take, and both for a configuration
  frame. A writer in reset lends nothing, and holds nothing once its pulse
  has freed its slots.
* A writer that has had no grant since its reset borrows only while
  ``pool_empty`` is high, so a borrow never leaves a lender waiting on a
  free list that holds a slot. On a dry pool this rule outlasts the window
  that the interface note allows (see Counterexamples).
* The slot of a doomed frame that is still open counts as no leftover for
  the request, so its writer asks for a spare. For lending and for the
  ``no_slot`` rule it is a slot with no frame in it. The model needs the
  difference only for the request, and keeps both as the leftover with a
  flag.
* A silent lane still asks for a spare and still lends. Its slots can hold
  frames only through a borrow, which the liveness property relies on.
* The occupancy cap is checked only at admission. An enqueue that moves a
  connection can leave the new port above its cap (see Counterexamples). No
  frame is dropped for it, and that port admits nothing until it is below
  its cap again.
* An admitted answer that arrives while the writer's reset is high releases
  its count (see Counterexamples). A refused answer needs nothing, since the
  reset pulse has already freed the slot.
* A writer holds its enqueue request until the queue manager issues it. The
  reset pulse withholds the request in its own cycle, so a lane reset either
  withdraws the request, freeing the slot and releasing its count, or finds it
  already issued and frees nothing for it.
* A doomed frame's staged words are discarded in the cycle in which it is
  doomed, and a drop or a reset withdraws the writer's bank requests in the
  same cycle, so no word of a doomed frame is written into its slot after
  the slot has been lent or freed.
* The last word of a frame waits while the previous frame's enqueue request is
  still held. An enqueue waits at most for the operation in progress, four
  dequeues and three other enqueues (about 16 cycles), against a frame time of
  30.72 cycles, so a lane never stalls for it. The RTL should assert that a
  writer never holds two enqueue requests.
* After a move, queued frames stay counted to the old port and can be dequeued
  only by it until the next enqueue on the connection. Configuration must
  therefore keep the connection in the old port's calendar until a descriptor
  read shows a count of zero or the new port. The models let every calendar
  name every connection, so they assume this rule.
* When a descriptor's count is zero, its head, tail and port are undefined. An
  enqueue on an empty connection moves no count, and a configuration read of
  an empty connection is checked on its count only.
* A dequeue that misses and a configuration read write nothing, so they never
  feed the descriptor bypass.
* The model reads the old word when a next-pointer entry is read at the edge
  that writes it. The next-pointer bypass makes that value unused, so the
  macro model may return anything there.
* The issue order between dequeues, enqueues and configuration reads is left
  free in the pipeline model. Requests arrive at any cycle, so every order
  that the priority arbiter can produce is included.
* The free list may hand out any free slot. The models do not rely on the
  lowest index.
