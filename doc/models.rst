Protocol models
===============

Every frame slot passes from the free list to a frame writer, to the queue of
its connection, to an egress port's reader and back to the free list. The
queue manager keeps those queues as linked lists in two macros and updates them
in a four-stage pipeline with two bypasses. Both levels were checked with Murphi
models before the queue manager RTL was written. The models follow the
specification and read no RTL.

* ``model/murphi/slot_ownership.m`` models the slot protocol as messages,
  with the recall that takes back the slots held by idle lanes.
* ``model/murphi/queue_pipeline.m`` models the queue manager cycle by cycle,
  with its tables, its two-cycle issue and its two bypasses.

``make model`` builds both with rumur (Debian package ``rumur``), compiles them
with ``cc -O2 -mcx16`` and runs them on ``MODEL_THREADS`` threads (four by
default) with rumur's default checks, stuttering deadlock detection included.
It then runs eight broken variants and the bounce run, which must each fail
on a named property. The
target fails on any error, violated invariant or liveness property,
unreached cover point, deadlock, a variant that passes, or a run longer than
five minutes. Logs are written to ``build/model/``.


Slot ownership model
--------------------

The model has two writers (lanes), two readers (egress ports), two
connections, three slots, two words per frame and an occupancy cap of two
frames per port. Every agent acts on its own state, and every message is
received by a procedure that asserts what the receiver expects.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Path
     - Receiver checks
   * - allocate
     - free list to writer
     - the writer holds no prefetched slot, and no urgent request waits
       unless this one is urgent
   * - recall
     - every idle writer holding a prefetched slot to free list
     - the writer is idle, the slot is not already free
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
     - reader or writer to free list
     - the slot is not already free
   * - drop
     - writer
     - the frame's slot and its occupancy count are released
   * - lane reset
     - writer
     - every slot the writer holds is freed, every known count released

A writer holds at most three slots: one prefetched, one being written and one
whose enqueue request waits at the queue manager. At sof the writer takes its
prefetched slot and asks for admission. The label lookup and the cap check
happen in one step, the port's count rises at the check, and the answer
reaches the writer in a later step. A refused frame (unmapped label, port at
its cap) frees its slot when the answer arrives, and an admitted frame can
still be dropped for a parity error or a runt. A lane reset is a pulse
followed by a high period. The pulse frees what the writer holds, answers
that arrive during the high period are ignored, and the reset is released
only after every answer has arrived, as the minimum reset length ensures. A
reader holds the frame it reads and one frame dequeued ahead.
Configuration maps, moves and unmaps a connection at any time. Readers may
dequeue any connection at any time, which stands for every calendar content.

Slot requests follow the Plan of osu_xc (Queue manager) and the frame writer:

* A writer without a prefetched slot requests one, also while its frame is
  open. The request is urgent unless the writer has given a slot back since
  its last sof (``returned``).
* The free list grants urgent requests first, in any order, which covers the
  round robin, and other requests only when no urgent request waits.
* A writer may go ``idle`` at any step while its lane is between frames,
  not in reset and with no enqueue request waiting. The flag stands for 255
  cycles without a word 0 (``idle_cycles`` saturated) and is the model's
  only notion of time.
* When no slot is free and an urgent request waits, the recall takes the
  prefetched slot of every idle writer back to the free list in one step and
  sets ``returned`` on each. A writer that is not idle keeps its slot.
* Every sof clears ``returned`` and ``idle``, also one that finds no slot and
  is dropped as ``no_slot``, and so does a lane reset.
* A writer that starts a frame in the recall's cycle keeps its slot. Here
  the start and the recall are separate steps, taken in either order.

The model keeps ``idle`` only while the writer holds a prefetched slot, the
one thing the recall takes, and leaves it undefined otherwise. A writer that
is granted a slot while idle is not idle at the grant and goes idle again in
a later step, which reaches the same states and keeps the state space small.

A lane may fall silent between frames. It then keeps its prefetched slot,
brings no more frames and is not reset. It can go idle like any other lane,
and the recall can then take its slot. One lane at least goes on, and
traffic is not stopped while a lane is silent.

.. list-table:: Slot owners
   :header-rows: 1

   * - Owner
     - Counted to a port
   * - free list
     - no
   * - writer *w*, prefetched
     - no
   * - writer *w*, waiting for its admission answer
     - the port looked up at sof, if admitted
   * - writer *w*, being written or waiting for its enqueue
     - the port looked up at sof
   * - queue of connection *c*
     - the port in the descriptor
   * - reader *p*, reading or dequeued ahead
     - *p*

Checks:

* every slot has exactly one owner (the lists are walked through the next
  pointers)
* no slot is freed twice, and a bank write goes only to the writer's own slot
* a reader never reads a slot that is not fully written
* every queue matches a reference FIFO, so frames of one connection leave in
  enqueue order
* each port's occupancy equals the frames counted to it, as in the table
* after traffic stops (no sof, configuration or lane reset), the system drains
  to free and prefetched slots with every count at zero, and a stuck drain is
  a deadlock for rumur
* the recall never takes the slot of a writer that is not idle
* from every state, some path lets the lanes that still bring frames put a
  frame into every slot (a rumur ``liveness`` property)

The liveness property stands for the requirement that 256 frames fit
whichever lanes bring them. Rumur decides it as "a state with every slot in a
frame is reachable from every reached state", which needs the whole state
space and a final pass on one thread. Without the recall, a silent lane's
slot never holds a frame, and the property fails. It says that such a path
exists, not that every schedule takes it. The bounce in Counterexamples is a
schedule that never does, and it needs lanes that go idle. We did not state it as an invariant over the
recall's condition (no urgent request waits on an empty pool while a writer
holds a prefetched slot), because the recall is a step of its own and other
steps may come before it, so the intact model would fail too.

Cover points show that a connection moved with frames queued, a port went above
its cap, frames were refused for an unmapped label and at the cap, a lane reset
withdrew an enqueue request, an admitted answer arrived during a lane reset, a
reader dequeued ahead, and every slot was in use. The recall has no cover
point, because the variant without it would fail on that point before its
liveness check. The liveness property cannot hold unless the recall fires.

The model leaves out the bank arbiters and the staging buffer (a write is one
step), the calendars, configuration frames and their responses, the lane
FIFOs and the length of a reset. The queue manager acts in one step here, and
its timing is the second model's subject. For the recall it also leaves out:

* the free path, the bitmap search and the candidate slot, which are folded
  into the free bits. A freed slot is free at once, and the pool is empty
  when no slot is free.
* the leftover slot of a dropped frame. The model frees it at the drop, so a
  writer's only slot for the recall is its prefetched one, and a writer
  holding a spare and a leftover, given back one a cycle, is not covered.
* a recall in the cycle of a lane's reset pulse or of a word 0. The RTL
  gives nothing back in either cycle. Here they are separate steps.
* time. The ``idle`` flag stands for 255 cycles without a word 0, and
  nothing else in the model counts cycles. A lane cannot go idle inside a
  frame or while its enqueue request waits, whereas the RTL counts from
  word 0 and would also give back the spare of a frame stalled for 255
  cycles.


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

   * - Model
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - slot ownership
     - 168 bits
     - 3,895,308
     - 41,042,610
     - 135 to 145 s
     - no error, every cover point reached, liveness holds
   * - queue manager pipeline
     - 182 bits
     - 8,099,814
     - 32,884,678
     - 112 s
     - no error, every cover point reached

Of the slot model's time, about 33 s is rumur's final liveness pass on one
thread. Recalling only from idle writers took the model from 5,421,348 to
3,895,308 states. The whole target takes about eight minutes on three
threads. With three slots the pipeline model has 551,814 states and also
reaches every cover point. Four are kept, so that one connection can hold
three frames while a fourth slot is in use elsewhere.

The pipeline model found no counterexample in the queue manager as
specified. The slot ownership model found two faults in the specification
text, a fault in the first version of the recall, which the RTL has since
changed, and a weakness that the changed recall keeps. All are given in the
next section. The other errors seen while the models were written were reads of
undefined fields and a range too small in the models themselves, and were
fixed there.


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

**Recall from busy lanes.** The first version of the recall took every
prefetched slot, also from a lane that was bringing frames and would use its
slot at its next word 0. A request turns urgent as soon as the writer's slot
goes into a frame, so the recall also served lanes that needed no slot
before their own next word 0, and the last slot passed back and forth
between two lanes at full rate, each dropping every frame as ``no_slot``.
With nothing read, the memory held 255 frames. A bench run found the same.

Fix: the RTL now recalls only from a writer whose lane has started no frame
for 255 cycles, so a lane that keeps sending never loses its slot. The model
has the fix, and the variant ``recall_busy_lanes`` without it fails the
check that the recall takes no busy writer's slot in six steps: both writers
open a frame, writer 0 prefetches slot 2, and the recall takes it.

**Recalled slot bouncing between idle lanes.** The bounce run checks that
the recall never takes back a slot that it handed to an urgent request
before a frame was written into it. It still fails, but only through writers
that go idle while they hold the slot. Its shortest trace is 15 steps long:

#. Writer 0 takes slot 0 and goes idle.
#. Writer 1 opens a frame on slot 1, prefetches slot 2, writes the frame and
   opens a frame on slot 2. No slot is free and writer 1 is urgent.
#. The recall takes slot 0 from writer 0.
#. Writer 0's next word 0 finds no slot and is dropped as ``no_slot``, which
   makes writer 0 urgent as well, and the free list grants slot 0 to it.
#. Writer 0 goes idle again, and the recall takes slot 0 back with no frame
   written into it.

In the design, writer 0's word 0 must fall between its give-back and the
grant, a few cycles. The model lets any urgent request win, and the round
robin would give the next grant to writer 1. The steady form needs two lanes.
With frames A and B of writers 0 and 1 written into slots 0 and 1, nothing
read, writer 1 holding slot 2 and writer 0 having given its slot back:

#. Writer 0's word 0 is dropped as ``no_slot``, and writer 0 turns urgent.
#. Writer 1 has had no word 0 for 255 cycles. The recall takes slot 2 from
   it, and the free list grants it to writer 0.
#. Writer 1's next word 0 is dropped as ``no_slot``, and writer 1 turns
   urgent.
#. Writer 0 has had no word 0 for 255 cycles since step 1. The recall takes
   slot 2 from it, and it goes to writer 1.

After step 4 the state equals the one before step 1, and each grant goes to
the only urgent requester, so the round robin does not break the loop.

Known weakness: when two or more lanes bring frames with gaps of more than
255 cycles between their word 0s into a full memory with nothing read, the
last free slot can pass between them unused, so 255 frames fit. A read ends
the loop until the memory is full again. Lanes sending closer than 255
cycles are not affected. ``make model`` requires the bounce run to fail, so
that a change to the recall shows in it.


Broken variants
---------------

Each variant turns one switch of a model off and is checked on one thread, so
the trace in its log is a shortest one. ``make model`` requires each to fail on
the property below. The no-recall variant is the exception: rumur finds a
liveness failure only after the whole state space, so it runs on
``MODEL_THREADS`` threads (125 s on three), and its trace changes from run to
run. The traces we saw end with writer 1 silent and idle while it holds its
prefetched slot, from where no path puts a frame into that slot. In the
recall variant that leaves the writer its slot, writer 0 takes slot 0 and
goes idle, writer 1 fills slots 1 and 2 as in the bounce trace, and the
recall frees slot 0 while writer 0 keeps it (11 steps). The recall from busy
lanes and the bounce run are given in Counterexamples. The bounce run keeps
the design intact and adds its check.

.. list-table::
   :header-rows: 1

   * - Variant
     - Switch set to false
     - Failing property
     - States
   * - no descriptor bypass
     - ``DESCRIPTOR_BYPASS``
     - dequeue hit differs from the reference queue
     - 9,238
   * - no next-pointer bypass
     - ``NEXT_BYPASS``
     - dequeue took a next pointer that was never written
     - 272,266
   * - reset keeps the enqueue request's slot
     - ``RESET_FREES_REQUEST``
     - every slot has exactly one owner
     - 16,753
   * - count stays on the old port
     - ``ENQUEUE_MOVES_COUNT``
     - occupancy equals the frames counted to each port
     - 411,616
   * - ignored admission keeps its count
     - ``IGNORED_ADMISSION_RELEASES_COUNT``
     - occupancy equals the frames counted to each port
     - 2,541
   * - no recall
     - ``RECALL_ON_EMPTY_POOL``
     - the lanes still bringing frames can fill every slot (liveness)
     - 3,279,600
   * - recall leaves the writer its slot
     - ``RECALL_RELEASES_PREFETCH``
     - every slot has exactly one owner
     - 119,624
   * - recall from busy lanes
     - ``RECALL_IDLE_ONLY``
     - recall took the slot of a writer that is not idle
     - 5,033
   * - bounce run
     - ``RECALL_MAY_TAKE_BACK``
     - recall took back a slot before a frame was written into it
     - 611,803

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
     - An occupancy read of port 0 gives 256 once the lanes stop. The
       first version of the recall gave 255 (see Counterexamples).
   * - two slow lanes at the last slot
     - As above, but lanes 0 and 1 send a frame every 300 cycles of
       ``core_clk``, their word 0s 150 cycles apart.
     - The known weakness: an occupancy read of port 0 may give 255 once
       the lanes stop (see Counterexamples).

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

* A frame dropped at sof for an unmapped label or a port at its cap frees the
  prefetched slot it took, and the writer allocates another. A frame that
  finds no prefetched slot changes no table.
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
* A drop withdraws the writer's bank requests in the cycle of its free, as the
  reset pulse does, so no word of a dropped frame is written into a slot after
  it is freed.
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
