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
  BORROW_AT_WORD0: true;
  LEND_ONLY_EMPTY_SLOTS: true;
  LEND_AT_OWN_WORD0: true;
  LEND_BOTH_SLOTS: true;
  BORROW_AFTER_FIRST_GRANT: true;
  BORROW_AFTER_DRY_POOL: true;          -- a writer that has seen the pool empty borrows as if granted

  -- Timing and traffic of the main run. A grant reaches a waiting writer
  -- before its next word 0, a lane opening a frame on its own slot has its
  -- word 0 alone in its cycle, two borrowers never share a cycle, readers
  -- take frames while traffic runs, and the window after a lane reset
  -- lasts until the writer's first grant. Other runs set one to false.
  GRANT_BEFORE_WORD0: true;
  GRANT_WITHIN_FRAME: true;             -- with late grants, only after a reset or a lend
  WORD0_APART: true;
  BORROWERS_APART: true;
  FRAMES_LEAVE: true;
  WINDOW_UNTIL_GRANT: true;

type
  Slot: scalarset(SLOTS);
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
    spare: Slot;                        -- undefined when none is held
    leftover: Slot;                     -- frame slot with no frame in it, or undefined
    doomed: boolean;                    -- the leftover's doomed frame has not ended
    phase: LanePhase;
    frame: Frame;
    requesting: boolean;                -- enqueue request waiting at the queue manager
    complete: Frame;
    reset: boolean;                     -- writer's reset high after its pulse
    fetched: boolean;                   -- a slot granted since the last reset
    seenDry: boolean;                   -- the pool seen empty since the last reset
    late: boolean;                      -- grant may follow the next word 0, late grants only
    window: boolean;                    -- in the window after the reset, late grants only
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
  recentFree: array [Writer] of array [Slot] of boolean;  -- freed while the writer's check may be pending, not granted since
  lane: array [Writer] of Lane;
  route: array [Connection] of Route;
  descriptor: array [Connection] of Descriptor;
  nextSlot: array [Slot] of Slot;
  occupancy: array [Port] of PortCount;
  reader: array [Port] of Reader;
  written: array [Slot] of WordCount;   -- words in the slot since its admission
  reference: array [Connection] of Queue;
  draining: boolean;

-- FREE LIST

procedure ReleaseSlot(s: Slot);
begin
  assert !freeSlot[s] "slot freed twice";
  freeSlot[s] := true;
  undefine written[s];
  for v: Writer do
    if lane[v].late then
      recentFree[v][s] := true;
    end;
  end;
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

-- SLOTS HELD BY WRITERS

-- The free path, the bitmap search and the candidate slot are folded into
-- the free bits, so a freed slot is in the pool at once.
function PoolEmpty(): boolean;
begin
  return forall s: Slot do !freeSlot[s] end;
end;

-- A spare, a leftover and the slot of a doomed frame hold no frame. The
-- last two are both kept as the leftover, told apart by doomed.
function HoldsNoFrame(s: Slot): boolean;
begin
  if freeSlot[s] then
    return true;
  end;
  for w: Writer do
    if !isundefined(lane[w].spare) then
      if lane[w].spare = s then return true; end;
    end;
    if !isundefined(lane[w].leftover) then
      if lane[w].leftover = s then return true; end;
    end;
  end;
  return false;
end;

function EverySlotHoldsFrame(): boolean;
begin
  return forall s: Slot do !HoldsNoFrame(s) end;
end;

function HoldsOwnSlot(w: Writer): boolean;
begin
  return !isundefined(lane[w].spare) | !isundefined(lane[w].leftover);
end;

-- Slots that writer v offers in this cycle. A writer opening a frame on
-- its own slot in the same cycle takes its leftover, else its spare, and
-- offers only a spare held beside a leftover. Only a broken variant
-- offers the slot of an open frame.
function Offers(v: Writer; opening: boolean): SlotCount;
var
  n: SlotCount;
begin
  n := 0;
  if lane[v].reset then
    return 0;
  end;
  if opening then
    if LEND_AT_OWN_WORD0 & !isundefined(lane[v].spare) & !isundefined(lane[v].leftover) then
      n := 1;
    end;
    return n;
  end;
  if !isundefined(lane[v].spare) then
    n := n + 1;
  end;
  if !isundefined(lane[v].leftover) then
    n := n + 1;
  end;
  if n = 0 & !LEND_ONLY_EMPTY_SLOTS & lane[v].phase != Idle & !isundefined(lane[v].frame.slot) then
    n := 1;
  end;
  return n;
end;

-- The first writer by index that can lend to w, or w itself when none
-- can. A writer opening on its own slot in the same cycle is passed as
-- opening, and a lender whose first slot goes to another borrower in the
-- same cycle as taken. Pass w for none.
function Lender(w: Writer; opening: Writer; taken: Writer): Writer;
var
  n: SlotCount;
begin
  for v: Writer do
    if v != w then
      n := Offers(v, v = opening);
      if v = taken then
        if LEND_BOTH_SLOTS & n > 1 then
          return v;
        end;
      elsif n > 0 then
        return v;
      end;
    end;
  end;
  return w;
end;

-- The frame writer registers the queue manager's pool_empty every cycle,
-- so every writer out of reset sees the pool empty as soon as it is.
procedure NoteDryPool();
begin
  if BORROW_AFTER_DRY_POOL & PoolEmpty() then
    for v: Writer do
      if !lane[v].reset then
        lane[v].seenDry := true;
      end;
    end;
  end;
end;

-- A writer with no grant since its reset, that has not seen the pool
-- empty either, borrows only from a dry pool, since its own grant is close.
function MayBorrow(w: Writer): boolean;
begin
  return BORROW_AT_WORD0 & (lane[w].fetched | lane[w].seenDry | PoolEmpty() | !BORROW_AFTER_FIRST_GRANT);
end;

-- A writer meets word 0 with no slot of its own only while the pool is
-- empty or before a grant that comes late. A request made at the writer's
-- own word 0 has a frame time for its grant, and the free list grants
-- within a few cycles while it holds a slot.
function Waits(w: Writer): boolean;
begin
  return PoolEmpty() | !lane[w].fetched | lane[w].late | (!GRANT_BEFORE_WORD0 & !GRANT_WITHIN_FRAME);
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
    if !isundefined(lane[w].spare) then
      if lane[w].spare = s then n := n + 1; end;
    end;
    if !isundefined(lane[w].leftover) then
      if lane[w].leftover = s then n := n + 1; end;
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
    for v: Writer do
      recentFree[v][s] := false;
    end;
  end;
  for w: Writer do
    lane[w].phase := Idle;
    lane[w].requesting := false;
    lane[w].reset := false;
    lane[w].fetched := GRANT_BEFORE_WORD0;
    lane[w].seenDry := false;
    lane[w].late := false;
    lane[w].window := !GRANT_BEFORE_WORD0;
    lane[w].doomed := false;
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

-- WORD 0

-- The lender gives its spare first, else its leftover. Only a broken
-- variant gets here with neither, and its open frame keeps writing into
-- the slot that it lent.
procedure Lend(v: Writer; var s: Slot);
begin
  if !isundefined(lane[v].spare) then
    cover "a frame opened on a borrowed spare" true;
    s := lane[v].spare;
    undefine lane[v].spare;
  elsif !isundefined(lane[v].leftover) then
    cover "a frame opened on a borrowed leftover" true;
    s := lane[v].leftover;
    undefine lane[v].leftover;
    lane[v].doomed := false;
  else
    s := lane[v].frame.slot;
  end;

  -- A lender left with no slot asks again at once, and with late grants
  -- its next word 0 may still come first.
  lane[v].late := !GRANT_BEFORE_WORD0 & !PoolEmpty() & !HoldsOwnSlot(v);
end;

-- The label lookup and the cap check happen here, and the count rises at
-- the check. The answer reaches the writer in a later step.
procedure OpenFrame(w: Writer; c: Connection);
var
  s: Slot;
  v: Writer;
begin
  if !isundefined(lane[w].leftover) then
    s := lane[w].leftover;
    undefine lane[w].leftover;
    lane[w].doomed := false;
  elsif !isundefined(lane[w].spare) then
    s := lane[w].spare;
    undefine lane[w].spare;
  else
    v := Lender(w, w, w);
    assert MayBorrow(w) & v != w "word 0 with no slot and no lender";
    Lend(v, s);
  end;
  lane[w].late := false;

  lane[w].phase := Admitting;
  lane[w].frame.slot := s;
  lane[w].frame.connection := c;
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

-- The interface note lets a lane drop frames in the window after its
-- reset, which the model ends at the writer's first grant. Where every
-- grant comes before the next word 0 no word 0 falls in that window, so
-- the flags are held and split no state. A writer still waiting for its
-- first grant after the window meets word 0 only a few cycles after a
-- free into a dry pool, and the note lets a frame miss a slot freed while
-- its check is pending, but not one that a writer holds. A refusal after
-- a frame's last word frees its slot while the writer's next word 0 may
-- already be on its way, and a late writer's word 0 may be on its way
-- while any slot is freed. Such a slot in the pool, not granted since,
-- does not count against the writer's drop.
procedure DropForNoSlot(w: Writer);
begin
  if lane[w].fetched then
    assert forall s: Slot do !HoldsNoFrame(s) | (freeSlot[s] & recentFree[w][s]) end
      "frame dropped for no slot while a slot holds no frame";
  elsif !lane[w].window then
    assert forall v: Writer do !HoldsOwnSlot(v) end "frame dropped for no slot while a slot holds no frame";
  end;
  lane[w].late := false;
end;

function AtWord0(w: Writer): boolean;
begin
  return !draining & !lane[w].silent & !lane[w].reset & lane[w].phase = Idle;
end;

function FindsSlot(w: Writer): boolean;
begin
  return HoldsOwnSlot(w) | (Waits(w) & MayBorrow(w) & Lender(w, w, w) != w);
end;

function FindsNoSlot(w: Writer; opening: Writer; taken: Writer): boolean;
begin
  return !HoldsOwnSlot(w) & Waits(w) & (!MayBorrow(w) | Lender(w, opening, taken) = w);
end;

-- WRITERS

ruleset w: Writer do

  -- A writer asks whenever it holds neither a spare nor a leftover, and any
  -- request may win, which covers the round robin. The slot of a doomed
  -- frame that is still open is no leftover yet, so that writer asks too.
  ruleset s: Slot do
    rule "allocate"
      !lane[w].reset & isundefined(lane[w].spare) & (isundefined(lane[w].leftover) | lane[w].doomed) &
      freeSlot[s]
    ==>
    begin
      freeSlot[s] := false;
      for v: Writer do
        recentFree[v][s] := false;
      end;
      lane[w].spare := s;
      lane[w].fetched := true;
      NoteDryPool();
      lane[w].late := false;
      lane[w].window := false;

      -- A grant that waits on a dry pool is not late. The free path is
      -- folded into the free bits, so the next free is granted at once.
      if PoolEmpty() then
        for v: Writer do
          lane[v].late := false;
        end;
      end;
    end;
  end;

  ruleset c: Connection do
    rule "start of frame"
      AtWord0(w) & FindsSlot(w)
    ==>
    begin
      OpenFrame(w, c);
    end;
  end;

  rule "frame dropped for no slot"
    AtWord0(w) & FindsNoSlot(w, w, w)
  ==>
  begin
    DropForNoSlot(w);
  end;

  -- Word 0s of two lanes in one cycle, where lane w finds no slot. Lane v
  -- opens its frame on its own slot, or borrows the first slot of a lender
  -- that then offers w only its second. Outcomes in which both lanes find
  -- a slot are the same as two single steps.
  ruleset v: Writer do
    ruleset c: Connection do
      rule "word 0 on two lanes"
        !WORD0_APART & v != w & AtWord0(w) & AtWord0(v) & HoldsOwnSlot(v) & FindsNoSlot(w, v, w)
      ==>
      begin
        OpenFrame(v, c);
        DropForNoSlot(w);
      end;

      rule "two borrowers at word 0"
        !BORROWERS_APART & v != w & AtWord0(w) & AtWord0(v) & !HoldsOwnSlot(v) & MayBorrow(v) &
        Lender(v, v, v) != v & FindsNoSlot(w, w, Lender(v, v, v))
      ==>
      begin
        OpenFrame(v, c);
        DropForNoSlot(w);
      end;
    end;
  end;

  -- A refused frame that is still open is doomed and keeps its slot as the
  -- leftover. One that has already ended holds a complete frame, which is
  -- freed.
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
      lane[w].leftover := s;
      lane[w].doomed := true;
      lane[w].phase := Idle;
      undefine lane[w].frame;
    end;
  end;

  rule "refusal after the last word"
    lane[w].phase = Admitting & !lane[w].reset & !lane[w].frame.admitted
  ==>
  begin
    ReleaseSlot(lane[w].frame.slot);
    recentFree[w][lane[w].frame.slot] := true;
    lane[w].phase := Idle;
    undefine lane[w].frame;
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

  -- A parity error or a runt. The staged words are discarded, so the slot
  -- is kept with nothing written.
  rule "drop frame"
    lane[w].phase = Writing
  ==>
  var
    s: Slot;
  begin
    s := lane[w].frame.slot;
    undefine written[s];
    Uncount(lane[w].frame.port);
    lane[w].leftover := s;
    lane[w].doomed := true;
    lane[w].phase := Idle;
    undefine lane[w].frame;
  end;

  rule "doomed frame ends"
    lane[w].doomed
  ==>
  begin
    lane[w].doomed := false;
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
    lane[w].fetched := GRANT_BEFORE_WORD0;
    lane[w].seenDry := false;
    lane[w].late := false;
    lane[w].window := !GRANT_BEFORE_WORD0;
    if !isundefined(lane[w].spare) then
      ReleaseSlot(lane[w].spare);
      undefine lane[w].spare;
    end;
    if !isundefined(lane[w].leftover) then
      ReleaseSlot(lane[w].leftover);
      undefine lane[w].leftover;
      lane[w].doomed := false;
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

  -- A lane that brings no more frames and keeps what it holds, with no
  -- reset to free it. It still asks for a spare. One lane at least goes
  -- on. A silent lane has no drain check, which keeps the state space
  -- small.
  rule "lane falls silent"
    !draining & !lane[w].silent & !lane[w].reset & lane[w].phase = Idle & !lane[w].requesting &
    !lane[w].doomed & HoldsOwnSlot(w) &
    forall v: Writer do v = w | !lane[v].silent end
  ==>
  begin
    lane[w].silent := true;
  end;

  -- The minimum reset length lets every admission answer arrive first.
  rule "lane reset release"
    lane[w].reset & lane[w].phase != Admitting
  ==>
  begin
    lane[w].reset := false;
    NoteDryPool();
  end;

  -- The note's window is 40 ns. A pool with a slot in it grants well
  -- within that, so the window can close before the first grant only
  -- while the pool is empty.
  rule "reset window closes"
    !WINDOW_UNTIL_GRANT & lane[w].window & !lane[w].reset & PoolEmpty()
  ==>
  begin
    lane[w].window := false;
  end;

end;

-- READERS

ruleset p: Port do

  ruleset c: Connection do
    rule "dequeue"
      !reader[p].waiting & (FRAMES_LEAVE | draining)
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
  EverySlotHoldsFrame();

invariant "every slot has exactly one owner"
  forall s: Slot do Holders(s) = 1 end;

invariant "occupancy equals the frames counted to each port"
  forall p: Port do occupancy[p] = Counted(p) end;

invariant "queue lists match the reference queues"
  forall c: Connection do ListMatches(c) end;

invariant "a drained system holds only free slots, spares and leftovers"
  (draining & Quiescent()) ->
  ((forall p: Port do occupancy[p] = 0 end) &
   (forall s: Slot do HoldsNoFrame(s) end));
