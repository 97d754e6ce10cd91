const
  SLOTS: 4;
  CONNECTIONS: 2;
  WRITERS: 2;
  PORTS: 2;

  -- Both are true in the design. The broken variants set one to false.
  DESCRIPTOR_BYPASS: true;
  NEXT_BYPASS: true;

type
  Slot: 0..SLOTS-1;
  Connection: 0..CONNECTIONS-1;
  Writer: 0..WRITERS-1;
  Port: 0..PORTS-1;
  SlotCount: 0..SLOTS;
  HolderCount: 0..4*SLOTS+8;

  Kind: enum { Dequeue, Enqueue, ConfigRead };

  Descriptor: record
    head: Slot;
    tail: Slot;
    count: SlotCount;
    port: Port;
  end;

  Operation: record
    valid: boolean;
    kind: Kind;
    connection: Connection;
    port: Port;                         -- requesting port, or the frame's port
    slot: Slot;                         -- enqueued slot
    data: Descriptor;                   -- descriptor read, later the write register
    writeDescriptor: boolean;
    hit: boolean;
    nextAddress: Slot;
    nextData: Slot;
    writeNext: boolean;
  end;

  Request: record
    valid: boolean;
    slot: Slot;
    connection: Connection;
    port: Port;
  end;

  ReaderState: enum { Idle, Waiting, Holding };

  Reader: record
    state: ReaderState;
    slot: Slot;
  end;

  Queue: record
    slots: array [0..SLOTS-1] of Slot;
    count: SlotCount;
    port: Port;
  end;

var
  descriptorMemory: array [Connection] of Descriptor;
  nextMemory: array [Slot] of Slot;
  freeSlot: array [Slot] of boolean;
  occupancy: array [Port] of SlotCount;
  issueCycle: boolean;                  -- the coming cycle may issue
  early: Operation;                     -- issued at the last edge, stage 1 next
  late: Operation;                      -- stage 2 or 3 next
  writer: array [Writer] of Request;
  reader: array [Port] of Reader;
  reference: array [Connection] of Queue;
  draining: boolean;

-- REFERENCE QUEUE

procedure ReferencePush(c: Connection; s: Slot; p: Port);
var
  q: Queue;
begin
  q := reference[c];
  q.slots[q.count] := s;
  q.count := q.count + 1;
  q.port := p;
  reference[c] := q;
end;

procedure ReferencePop(c: Connection);
var
  q: Queue;
begin
  q := reference[c];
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
end;

function ReferenceHit(c: Connection; p: Port): boolean;
begin
  if reference[c].count = 0 then
    return false;
  end;
  return reference[c].port = p;
end;

-- PIPELINE

-- The issue cycle holds stage 0 of a new operation and stage 2 of the
-- operation issued two cycles before.
procedure IssueCycle(operation: Operation);
var
  d: Descriptor;
begin
  if late.valid & late.kind = Dequeue & late.hit then
    d := late.data;
    d.count := d.count - 1;
    if d.count = 0 then
      undefine d;
      d.count := 0;
    else
      assert !isundefined(late.nextData) "dequeue took a next pointer that was never written";
      d.head := late.nextData;
    end;
    late.data := d;
    undefine late.hit;
    undefine late.nextAddress;
    undefine late.nextData;
  end;

  early := operation;
  if early.valid then
    early.data := descriptorMemory[early.connection];
  end;
  issueCycle := false;
end;

-- The cycle after an issue holds stage 1 of the new operation and stage 3
-- of the one before. Reads sample the memories ahead of the writes that
-- share their edge, as the macros do.
rule "cycle after issue"
  !issueCycle
==>
var
  d: Descriptor;
  p: Port;
  c: Connection;
  q: Queue;
  bypassed: boolean;
begin
  if early.valid then
    c := early.connection;
    d := early.data;
    early.writeNext := false;
    bypassed := false;
    if DESCRIPTOR_BYPASS & late.valid & late.writeDescriptor & late.connection = c then
      d := late.data;
      bypassed := true;
    end;

    switch early.kind
    case Dequeue:
      p := early.port;
      early.hit := d.count > 0;
      if early.hit then
        early.hit := d.port = p;
      end;
      assert early.hit = ReferenceHit(c, p) "dequeue hit differs from the reference queue";
      if early.hit then
        assert d.head = reference[c].slots[0] "dequeue answer differs from the reference queue";
        if bypassed then
          cover "dequeue hit on a bypassed descriptor" true;
        end;
        early.nextAddress := d.head;
        if NEXT_BYPASS & late.valid & late.writeNext & late.nextAddress = d.head then
          cover "next-pointer bypass" true;
          early.nextData := late.nextData;
        elsif isundefined(nextMemory[d.head]) then
          undefine early.nextData;
        else
          early.nextData := nextMemory[d.head];
        end;
        early.writeDescriptor := true;
        ReferencePop(c);
        reader[p].state := Holding;
        reader[p].slot := d.head;
      else
        if reference[c].count > 0 then
          cover "dequeue by another port returned empty" true;
        end;
        early.writeDescriptor := false;
        reader[p].state := Idle;
      end;

    case Enqueue:
      p := early.port;
      if bypassed then
        cover "enqueue on a bypassed descriptor" true;
      end;
      if d.count = 0 then
        d.head := early.slot;
      else
        early.writeNext := true;
        early.nextAddress := d.tail;
        early.nextData := early.slot;
        if d.port != p then
          cover "enqueue moved a connection with frames queued" true;
          assert occupancy[d.port] >= d.count "occupancy move underflow";
          occupancy[d.port] := occupancy[d.port] - d.count;
          occupancy[p] := occupancy[p] + d.count;
        end;
      end;
      d.tail := early.slot;
      d.count := d.count + 1;
      d.port := p;
      early.writeDescriptor := true;
      ReferencePush(c, early.slot, p);

    case ConfigRead:
      if bypassed then
        cover "configuration read on a bypassed descriptor" true;
      end;
      q := reference[c];
      assert d.count = q.count "configuration read count differs from the reference queue";
      if q.count > 0 then
        assert d.head = q.slots[0] & d.tail = q.slots[q.count-1] & d.port = q.port
          "configuration read differs from the reference queue";
      end;
      early.writeDescriptor := false;
    end;
    if early.writeDescriptor then
      early.data := d;
    else
      undefine early.data;
    end;
    undefine early.port;
    undefine early.slot;
  end;

  if late.valid then
    if late.writeDescriptor then
      descriptorMemory[late.connection] := late.data;
    end;
    if late.writeNext then
      nextMemory[late.nextAddress] := late.nextData;
    end;
  end;

  late := early;
  undefine early;
  early.valid := false;
  issueCycle := true;
end;

-- CHECK FUNCTIONS

function Holders(s: Slot): HolderCount;
var
  n: HolderCount;
begin
  n := 0;
  if freeSlot[s] then
    n := n + 1;
  end;
  for w: Writer do
    if writer[w].valid then
      if writer[w].slot = s then n := n + 1; end;
    end;
  end;
  if early.valid then
    if early.kind = Enqueue then
      if early.slot = s then n := n + 1; end;
    end;
  end;
  for c: Connection do
    for i: 0..SLOTS-1 do
      if i < reference[c].count then
        if reference[c].slots[i] = s then n := n + 1; end;
      end;
    end;
  end;
  for p: Port do
    if reader[p].state = Holding then
      if reader[p].slot = s then n := n + 1; end;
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
    if writer[w].valid then
      if writer[w].port = p then n := n + 1; end;
    end;
  end;
  if early.valid then
    if early.kind = Enqueue then
      if early.port = p then n := n + 1; end;
    end;
  end;
  for c: Connection do
    if reference[c].count > 0 then
      if reference[c].port = p then n := n + reference[c].count; end;
    end;
  end;
  if reader[p].state = Holding then
    n := n + 1;
  end;
  return n;
end;

function TablesMatch(c: Connection): boolean;
var
  d: Descriptor;
  cursor: Slot;
begin
  d := descriptorMemory[c];
  if d.count != reference[c].count then
    return false;
  end;
  if d.count = 0 then
    return true;
  end;
  if d.port != reference[c].port then
    return false;
  end;
  cursor := d.head;
  for i: 0..SLOTS-1 do
    if i < d.count then
      if cursor != reference[c].slots[i] then
        return false;
      end;
      if i < d.count - 1 then
        if isundefined(nextMemory[cursor]) then
          return false;
        end;
        cursor := nextMemory[cursor];
      end;
    end;
  end;
  return cursor = d.tail;
end;

function PipelineEmpty(): boolean;
begin
  return !early.valid & !late.valid;
end;

function Quiescent(): boolean;
begin
  if !PipelineEmpty() then
    return false;
  end;
  for w: Writer do
    if writer[w].valid then return false; end;
  end;
  for c: Connection do
    if reference[c].count > 0 then return false; end;
  end;
  for p: Port do
    if reader[p].state != Idle then return false; end;
  end;
  return true;
end;

-- START

startstate
begin
  undefine descriptorMemory;
  undefine nextMemory;
  undefine early;
  undefine late;
  undefine writer;
  undefine reader;
  undefine reference;
  for c: Connection do
    descriptorMemory[c].count := 0;
    reference[c].count := 0;
  end;
  for s: Slot do
    freeSlot[s] := true;
  end;
  for p: Port do
    occupancy[p] := 0;
    reader[p].state := Idle;
  end;
  for w: Writer do
    writer[w].valid := false;
  end;
  early.valid := false;
  late.valid := false;
  issueCycle := true;
  draining := false;
end;

-- WRITERS

ruleset w: Writer do

  ruleset s: Slot; c: Connection; p: Port do
    rule "admit frame"
      !draining & !writer[w].valid & freeSlot[s]
    ==>
    begin
      freeSlot[s] := false;
      assert occupancy[p] < SLOTS "occupancy overflow";
      occupancy[p] := occupancy[p] + 1;
      writer[w].valid := true;
      writer[w].slot := s;
      writer[w].connection := c;
      writer[w].port := p;
    end;
  end;

  -- The reset pulse withholds the request in its own cycle, so it either
  -- wins here or the enqueue was issued at an earlier edge.
  rule "lane reset"
    !draining & writer[w].valid
  ==>
  begin
    assert !freeSlot[writer[w].slot] "slot freed twice";
    freeSlot[writer[w].slot] := true;
    assert occupancy[writer[w].port] > 0 "occupancy underflow";
    occupancy[writer[w].port] := occupancy[writer[w].port] - 1;
    undefine writer[w];
    writer[w].valid := false;
  end;

  rule "issue enqueue"
    issueCycle & writer[w].valid
  ==>
  var
    operation: Operation;
  begin
    undefine operation;
    operation.valid := true;
    operation.kind := Enqueue;
    operation.connection := writer[w].connection;
    operation.port := writer[w].port;
    operation.slot := writer[w].slot;
    undefine writer[w];
    writer[w].valid := false;
    IssueCycle(operation);
  end;

end;

-- READERS

ruleset p: Port do

  -- While draining, the calendars name only connections that hold frames
  -- for their port, so every frame has a way out.
  ruleset c: Connection do
    rule "issue dequeue"
      issueCycle & reader[p].state = Idle & (!draining | ReferenceHit(c, p))
    ==>
    var
      operation: Operation;
    begin
      undefine operation;
      operation.valid := true;
      operation.kind := Dequeue;
      operation.connection := c;
      operation.port := p;
      reader[p].state := Waiting;
      IssueCycle(operation);
    end;
  end;

  rule "free after last read"
    reader[p].state = Holding
  ==>
  var
    s: Slot;
  begin
    s := reader[p].slot;
    assert !freeSlot[s] "slot freed twice";
    freeSlot[s] := true;
    undefine nextMemory[s];
    assert occupancy[p] > 0 "occupancy underflow";
    occupancy[p] := occupancy[p] - 1;
    undefine reader[p];
    reader[p].state := Idle;
  end;

end;

-- CONFIGURATION

ruleset c: Connection do
  rule "issue configuration read"
    issueCycle & !draining
  ==>
  var
    operation: Operation;
  begin
    undefine operation;
    operation.valid := true;
    operation.kind := ConfigRead;
    operation.connection := c;
    IssueCycle(operation);
  end;
end;

rule "issue nothing"
  issueCycle & late.valid
==>
var
  operation: Operation;
begin
  undefine operation;
  operation.valid := false;
  IssueCycle(operation);
end;

-- TRAFFIC STOP

rule "stop traffic"
  !draining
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

invariant "every slot has exactly one owner"
  forall s: Slot do Holders(s) = 1 end;

invariant "occupancy equals the frames counted to each port"
  forall p: Port do occupancy[p] = Counted(p) end;

invariant "tables match the reference queues when the pipeline is empty"
  PipelineEmpty() -> forall c: Connection do TablesMatch(c) end;

invariant "a drained system holds only free slots"
  (draining & Quiescent()) ->
  ((forall p: Port do occupancy[p] = 0 end) & (forall s: Slot do freeSlot[s] end));
