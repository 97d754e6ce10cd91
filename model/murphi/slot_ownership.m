const
  SLOTS: 3;
  CONNECTIONS: 2;
  WRITERS: 2;
  PORTS: 2;
  WORDS: 2;                             -- 128-bit words per frame
  CAP: 2;                               -- occupancy cap per port

  -- All are true in the design. The broken variants set one to false.
  RESET_FREES_REQUEST: true;
  ENQUEUE_MOVES_COUNT: true;
  IGNORED_ADMISSION_RELEASES_COUNT: true;
  RECALL_ON_EMPTY_POOL: true;
  RECALL_RELEASES_PREFETCH: true;
  RECALL_IDLE_ONLY: true;

  -- The bounce run sets this one to false and checks that the recall never
  -- takes back a slot that it handed to an urgent request before a frame
  -- was written into it.
  RECALL_MAY_TAKE_BACK: true;

type
  Slot: 0..SLOTS-1;
  Connection: 0..CONNECTIONS-1;
  Writer: 0..WRITERS-1;
  Port: 0..PORTS-1;
  WordCount: 0..WORDS;
  SlotCount: 0..SLOTS;
  PortCount: 0..SLOTS+WRITERS;          -- a count can outlive its slot by one answer a lane
  HolderCount: 0..4*SLOTS+8;

  LanePhase: enum { Idle, Admitting, Writing };

  Frame: record
    slot: Slot;
    connection: Connection;
    admitted: boolean;                  -- answer on its way while admitting
    port: Port;
    words: WordCount;                   -- words granted by the banks
  end;

  Lane: record
    prefetch: Slot;                     -- undefined when none is held
    phase: LanePhase;
    frame: Frame;
    requesting: boolean;                -- enqueue request waiting at the queue manager
    complete: Frame;
    reset: boolean;                     -- writer's reset high after its pulse
    returned: boolean;                  -- prefetched slot given back since the last sof
    idle: boolean;                      -- no sof for 255 cycles, undefined without a prefetched slot
    silent: boolean;                    -- no further frame arrives on the lane
  end;

  Route: record
    mapped: boolean;
    port: Port;
  end;

  Descriptor: record
    head: Slot;
    tail: Slot;
    count: SlotCount;
    port: Port;
  end;

  Reader: record
    reading: boolean;
    slot: Slot;
    words: WordCount;
    waiting: boolean;                   -- next frame already dequeued
    ahead: Slot;
  end;

  Queue: record
    slots: array [0..SLOTS-1] of Slot;
    count: SlotCount;
    port: Port;
  end;

var
  freeSlot: array [Slot] of boolean;
  lane: array [Writer] of Lane;
  route: array [Connection] of Route;
  descriptor: array [Connection] of Descriptor;
  nextSlot: array [Slot] of Slot;
  occupancy: array [Port] of PortCount;
  reader: array [Port] of Reader;
  written: array [Slot] of WordCount;   -- words in the slot since its admission
  reference: array [Connection] of Queue;
  draining: boolean;
  recalled: array [Slot] of boolean;    -- recalled and not yet in a frame, for the bounce run

-- FREE LIST

procedure ReleaseSlot(s: Slot);
begin
  assert !freeSlot[s] "slot freed twice";
  freeSlot[s] := true;
  undefine written[s];
end;

-- OCCUPANCY

procedure Count(p: Port);
begin
  assert occupancy[p] < SLOTS + WRITERS "occupancy overflow";
  occupancy[p] := occupancy[p] + 1;
end;

procedure Uncount(p: Port);
begin
  assert occupancy[p] > 0 "occupancy underflow";
  occupancy[p] := occupancy[p] - 1;
end;

-- QUEUE MANAGER

procedure Enqueue(f: Frame);
var
  d: Descriptor;
  q: Queue;
begin
  assert written[f.slot] = WORDS "enqueue before the last word was written";
  d := descriptor[f.connection];
  assert d.count < SLOTS "enqueue onto a full list";

  if d.count = 0 then
    d.head := f.slot;
  else
    nextSlot[d.tail] := f.slot;
    if d.port != f.port then
      cover "connection moved with frames queued" true;
    end;
    if d.port != f.port & ENQUEUE_MOVES_COUNT then
      assert occupancy[d.port] >= d.count "occupancy move underflow";
      occupancy[d.port] := occupancy[d.port] - d.count;
      occupancy[f.port] := occupancy[f.port] + d.count;
    end;
  end;
  d.tail := f.slot;
  d.count := d.count + 1;
  d.port := f.port;
  descriptor[f.connection] := d;

  q := reference[f.connection];
  q.slots[q.count] := f.slot;
  q.count := q.count + 1;
  q.port := f.port;
  reference[f.connection] := q;
end;

procedure Dequeue(p: Port; c: Connection);
var
  d: Descriptor;
  q: Queue;
  head: Slot;
begin
  d := descriptor[c];
  q := reference[c];

  if d.count > 0 & d.port = p then
    assert q.count > 0 & q.port = p & q.slots[0] = d.head "dequeue answer differs from the reference queue";
    head := d.head;
    d.count := d.count - 1;
    if d.count = 0 then
      undefine d;
      d.count := 0;
    else
      d.head := nextSlot[head];
    end;
    undefine nextSlot[head];
    descriptor[c] := d;

    for i: 0..SLOTS-1 do
      if i + 1 < q.count then
        q.slots[i] := q.slots[i+1];
      else
        undefine q.slots[i];
      end;
    end;
    q.count := q.count - 1;
    if q.count = 0 then
      undefine q.port;
    end;
    reference[c] := q;

    if reader[p].reading then
      cover "reader dequeued a frame ahead" true;
      reader[p].waiting := true;
      reader[p].ahead := head;
    else
      reader[p].reading := true;
      reader[p].slot := head;
      reader[p].words := 0;
    end;
  else
    assert q.count = 0 | q.port != p "dequeue returned empty for a waiting frame";
    if q.count > 0 then
      cover "dequeue by another port returned empty" true;
    end;
  end;
end;

-- SLOT REQUESTS

function Urgent(w: Writer): boolean;
begin
  return !lane[w].reset & isundefined(lane[w].prefetch) & !lane[w].returned;
end;

function UrgentWaits(): boolean;
begin
  return exists w: Writer do Urgent(w) end;
end;

-- The free path, the bitmap search and the candidate slot are folded into
-- the free bits, so a freed slot is in the pool at once.
function PoolEmpty(): boolean;
begin
  return forall s: Slot do !freeSlot[s] end;
end;

function GivesBack(w: Writer): boolean;
begin
  return !isundefined(lane[w].prefetch) & (lane[w].idle | !RECALL_IDLE_ONLY);
end;

-- CHECK FUNCTIONS

function Holders(s: Slot): HolderCount;
var
  n: HolderCount;
  cursor: Slot;
begin
  n := 0;
  if freeSlot[s] then
    n := n + 1;
  end;
  for w: Writer do
    if !isundefined(lane[w].prefetch) then
      if lane[w].prefetch = s then n := n + 1; end;
    end;
    if lane[w].phase != Idle & !isundefined(lane[w].frame.slot) then
      if lane[w].frame.slot = s then n := n + 1; end;
    end;
    if lane[w].requesting then
      if lane[w].complete.slot = s then n := n + 1; end;
    end;
  end;
  for c: Connection do
    if descriptor[c].count > 0 then
      cursor := descriptor[c].head;
      for i: 1..SLOTS do
        if i <= descriptor[c].count then
          if cursor = s then n := n + 1; end;
          if i < descriptor[c].count then
            cursor := nextSlot[cursor];
          end;
        end;
      end;
    end;
  end;
  for p: Port do
    if reader[p].reading then
      if reader[p].slot = s then n := n + 1; end;
    end;
    if reader[p].waiting then
      if reader[p].ahead = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function Counted(p: Port): HolderCount;
var
  n: HolderCount;
begin
  n := 0;
  for w: Writer do
    if lane[w].phase = Writing then
      if lane[w].frame.port = p then n := n + 1; end;
    end;
    if lane[w].phase = Admitting then
      if lane[w].frame.admitted then
        if lane[w].frame.port = p then n := n + 1; end;
      end;
    end;
    if lane[w].requesting then
      if lane[w].complete.port = p then n := n + 1; end;
    end;
  end;
  for c: Connection do
    if descriptor[c].count > 0 then
      if descriptor[c].port = p then n := n + descriptor[c].count; end;
    end;
  end;
  if reader[p].reading then
    n := n + 1;
  end;
  if reader[p].waiting then
    n := n + 1;
  end;
  return n;
end;

function ListMatches(c: Connection): boolean;
var
  cursor: Slot;
begin
  if descriptor[c].count != reference[c].count then
    return false;
  end;
  if descriptor[c].count = 0 then
    return true;
  end;
  if descriptor[c].port != reference[c].port then
    return false;
  end;
  cursor := descriptor[c].head;
  for i: 0..SLOTS-1 do
    if i < descriptor[c].count then
      if cursor != reference[c].slots[i] then
        return false;
      end;
      if i < descriptor[c].count - 1 then
        cursor := nextSlot[cursor];
      end;
    end;
  end;
  return cursor = descriptor[c].tail;
end;

function Quiescent(): boolean;
begin
  for w: Writer do
    if lane[w].phase != Idle | lane[w].requesting then return false; end;
  end;
  for c: Connection do
    if descriptor[c].count > 0 then return false; end;
  end;
  for p: Port do
    if reader[p].reading then return false; end;
  end;
  return true;
end;

-- START

startstate
begin
  undefine lane;
  undefine route;
  undefine descriptor;
  undefine nextSlot;
  undefine reader;
  undefine written;
  undefine reference;
  for s: Slot do
    freeSlot[s] := true;
    recalled[s] := false;
  end;
  for w: Writer do
    lane[w].phase := Idle;
    lane[w].requesting := false;
    lane[w].reset := false;
    lane[w].returned := false;
    lane[w].silent := false;
  end;
  for c: Connection do
    route[c].mapped := false;
    descriptor[c].count := 0;
    reference[c].count := 0;
  end;
  for p: Port do
    occupancy[p] := 0;
    reader[p].reading := false;
    reader[p].waiting := false;
  end;
  draining := false;
end;

-- WRITERS

ruleset w: Writer do

  -- Any urgent request may win, which covers the round robin. A writer
  -- that holds a slot requests nothing, and each way of giving the slot up
  -- writes returned, so the flag is cleared here to merge states.
  ruleset s: Slot do
    rule "allocate"
      !lane[w].reset & isundefined(lane[w].prefetch) & freeSlot[s] &
      (!lane[w].returned | !UrgentWaits())
    ==>
    begin
      if lane[w].returned then
        recalled[s] := false;
      end;
      freeSlot[s] := false;
      lane[w].prefetch := s;
      lane[w].idle := false;
      lane[w].returned := false;
    end;
  end;

  -- The label lookup and the cap check happen here, and the count rises
  -- at the check. The answer reaches the writer in a later step. A frame
  -- that finds no prefetched slot at its sof is dropped without touching
  -- any table, and its rule below only clears returned.
  ruleset c: Connection do
    rule "start of frame"
      !draining & !lane[w].silent & !lane[w].reset & lane[w].phase = Idle & !isundefined(lane[w].prefetch)
    ==>
    begin
      lane[w].returned := false;
      recalled[lane[w].prefetch] := false;
      lane[w].phase := Admitting;
      lane[w].frame.slot := lane[w].prefetch;
      lane[w].frame.connection := c;
      undefine lane[w].prefetch;
      undefine lane[w].idle;
      if !route[c].mapped then
        cover "frame refused for an unmapped label" true;
        lane[w].frame.admitted := false;
      elsif occupancy[route[c].port] >= CAP then
        cover "frame refused at the occupancy cap" true;
        lane[w].frame.admitted := false;
      else
        Count(route[c].port);
        lane[w].frame.admitted := true;
        lane[w].frame.port := route[c].port;
      end;
    end;
  end;

  rule "frame dropped for no slot"
    !draining & !lane[w].silent & !lane[w].reset & lane[w].phase = Idle & isundefined(lane[w].prefetch)
  ==>
  begin
    lane[w].returned := false;
  end;

  rule "admission answer"
    lane[w].phase = Admitting & !lane[w].reset
  ==>
  var
    s: Slot;
  begin
    s := lane[w].frame.slot;
    if lane[w].frame.admitted then
      written[s] := 0;
      lane[w].phase := Writing;
      lane[w].frame.words := 0;
    else
      ReleaseSlot(s);
      lane[w].phase := Idle;
      undefine lane[w].frame;
    end;
  end;

  -- The last word waits while the previous frame's enqueue is still
  -- held. The queue manager serves an enqueue well within a frame time.
  rule "write word"
    lane[w].phase = Writing & (lane[w].frame.words < WORDS - 1 | !lane[w].requesting)
  ==>
  var
    s: Slot;
  begin
    s := lane[w].frame.slot;
    assert !freeSlot[s] & written[s] = lane[w].frame.words "bank write to a slot the writer does not own";
    written[s] := written[s] + 1;
    lane[w].frame.words := lane[w].frame.words + 1;
    if lane[w].frame.words = WORDS then
      lane[w].requesting := true;
      lane[w].complete := lane[w].frame;
      lane[w].phase := Idle;
      undefine lane[w].frame;
    end;
  end;

  rule "drop frame"
    lane[w].phase = Writing
  ==>
  begin
    ReleaseSlot(lane[w].frame.slot);
    Uncount(lane[w].frame.port);
    lane[w].phase := Idle;
    undefine lane[w].frame;
  end;

  rule "enqueue"
    lane[w].requesting
  ==>
  begin
    Enqueue(lane[w].complete);
    lane[w].requesting := false;
    undefine lane[w].complete;
  end;

  -- The registered reset pulse. An admission answer still on its way is
  -- left to arrive while the reset is high.
  rule "lane reset"
    !draining & !lane[w].silent & !lane[w].reset
  ==>
  begin
    lane[w].reset := true;
    lane[w].returned := false;
    if !isundefined(lane[w].prefetch) then
      recalled[lane[w].prefetch] := false;
      ReleaseSlot(lane[w].prefetch);
      undefine lane[w].prefetch;
      undefine lane[w].idle;
    end;
    if lane[w].phase = Admitting then
      ReleaseSlot(lane[w].frame.slot);
      undefine lane[w].frame.slot;
    end;
    if lane[w].phase = Writing then
      ReleaseSlot(lane[w].frame.slot);
      Uncount(lane[w].frame.port);
      lane[w].phase := Idle;
      undefine lane[w].frame;
    end;
    if lane[w].requesting then
      cover "lane reset withdrew an enqueue request" true;
      if RESET_FREES_REQUEST then
        ReleaseSlot(lane[w].complete.slot);
        Uncount(lane[w].complete.port);
      end;
      lane[w].requesting := false;
      undefine lane[w].complete;
    end;
  end;

  rule "admission answer during reset"
    lane[w].phase = Admitting & lane[w].reset
  ==>
  begin
    if lane[w].frame.admitted then
      cover "admitted answer arrived during a lane reset" true;
      if IGNORED_ADMISSION_RELEASES_COUNT then
        Uncount(lane[w].frame.port);
      end;
    end;
    lane[w].phase := Idle;
    undefine lane[w].frame;
  end;

  -- A lane that brings no more frames and keeps its prefetched slot, with
  -- no reset to free it. One lane at least goes on. A silent lane has no
  -- drain check, which keeps the state space small.
  rule "lane falls silent"
    !draining & !lane[w].silent & !lane[w].reset & lane[w].phase = Idle & !lane[w].requesting &
    !isundefined(lane[w].prefetch) &
    forall v: Writer do v = w | !lane[v].silent end
  ==>
  begin
    lane[w].silent := true;
  end;

  -- Stands for 255 cycles without a word 0, which only a lane between
  -- frames can reach. The flag is kept only while the writer holds a
  -- prefetched slot, the one thing the recall takes, so a writer granted a
  -- slot while idle goes idle again in a later step.
  rule "lane goes idle"
    !lane[w].reset & lane[w].phase = Idle & !lane[w].requesting &
    !isundefined(lane[w].prefetch) & !lane[w].idle
  ==>
  begin
    lane[w].idle := true;
  end;

  -- The minimum reset length lets every admission answer arrive first.
  rule "lane reset release"
    lane[w].reset & lane[w].phase != Admitting
  ==>
  begin
    lane[w].reset := false;
  end;

end;

-- RECALL

-- A writer that starts a frame in the recall's cycle keeps its slot. Here
-- the start and the recall are separate steps in either order.
rule "recall idle slots"
  RECALL_ON_EMPTY_POOL & PoolEmpty() & UrgentWaits() &
  exists w: Writer do GivesBack(w) end
==>
begin
  for w: Writer do
    if GivesBack(w) then
      assert lane[w].idle "recall took the slot of a writer that is not idle";
      if !RECALL_MAY_TAKE_BACK then
        assert !recalled[lane[w].prefetch] "recall took back a slot before a frame was written into it";
        recalled[lane[w].prefetch] := true;
      end;
      ReleaseSlot(lane[w].prefetch);
      if RECALL_RELEASES_PREFETCH then
        undefine lane[w].prefetch;
        undefine lane[w].idle;
      end;
      lane[w].returned := true;
    end;
  end;
end;

-- READERS

ruleset p: Port do

  ruleset c: Connection do
    rule "dequeue"
      !reader[p].waiting
    ==>
    begin
      Dequeue(p, c);
    end;
  end;

  rule "read word"
    reader[p].reading
  ==>
  var
    s: Slot;
  begin
    s := reader[p].slot;
    assert !freeSlot[s] & written[s] = WORDS "read of a slot that is not fully written";
    reader[p].words := reader[p].words + 1;
    if reader[p].words = WORDS then
      ReleaseSlot(s);
      Uncount(p);
      if reader[p].waiting then
        reader[p].slot := reader[p].ahead;
        reader[p].words := 0;
        reader[p].waiting := false;
        undefine reader[p].ahead;
      else
        undefine reader[p];
        reader[p].reading := false;
        reader[p].waiting := false;
      end;
    end;
  end;

end;

-- CONFIGURATION

ruleset c: Connection do

  ruleset p: Port do
    rule "map label"
      !draining & !(route[c].mapped & route[c].port = p)
    ==>
    begin
      route[c].mapped := true;
      route[c].port := p;
    end;
  end;

  rule "unmap label"
    !draining & route[c].mapped
  ==>
  begin
    route[c].mapped := false;
    undefine route[c].port;
  end;

end;

-- TRAFFIC STOP

rule "stop traffic"
  !draining & forall w: Writer do !lane[w].silent end
==>
begin
  draining := true;
end;

rule "restart traffic"
  draining & Quiescent()
==>
begin
  draining := false;
end;

-- PROPERTIES

cover "every slot in use"
  forall s: Slot do !freeSlot[s] end;

cover "a port above its cap"
  exists p: Port do occupancy[p] > CAP end;

liveness "the lanes still bringing frames can fill every slot"
  forall s: Slot do
    !freeSlot[s] & forall w: Writer do isundefined(lane[w].prefetch) | lane[w].prefetch != s end
  end;

invariant "every slot has exactly one owner"
  forall s: Slot do Holders(s) = 1 end;

invariant "occupancy equals the frames counted to each port"
  forall p: Port do occupancy[p] = Counted(p) end;

invariant "queue lists match the reference queues"
  forall c: Connection do ListMatches(c) end;

invariant "a drained system holds only free and prefetched slots"
  (draining & Quiescent()) ->
  ((forall p: Port do occupancy[p] = 0 end) &
   (forall s: Slot do
      freeSlot[s] | exists w: Writer do !isundefined(lane[w].prefetch) & lane[w].prefetch = s end
    end));
