-- Request and response messages between the mesh ports, trackers, router and one partition
--
-- Each rule moves one message one step, in any order. The picker is abstract
-- here (any eligible entry may issue) and pick_pipeline.m holds it cycle by
-- cycle. Each port has one tracker slot, two in all. Left out to keep the
-- run short: a second slot per port, QoS and the router's round robin (any
-- ready port may win), the skid buffer, the tracker macro's one access a
-- cycle, the source's own tags (a slot stands for its tag), byte enables
-- (every write carries a full line), the write buffer as a pool apart from the
-- write entries, refresh and reset. The router's hand-off and the partition's
-- enqueue are one step, because nothing else reaches the queues in between.

const
  PORT_COUNT: 2;
  SLOT_COUNT: 1;
  LINE_COUNT: 2;
  READ_DEPTH: 2;
  WRITE_DEPTH: 3;
  READ_RANK_CAP: (3 * READ_DEPTH) / 4;
  WRITE_RANK_CAP: (3 * WRITE_DEPTH) / 4;
  HIGH_WATERMARK: 2;
  LOW_WATERMARK: 0;
  WRITES_PER_PORT: 2;

  -- Set to true to leave out the recheck of an enqueue's line match against
  -- the entries already picked.
  STALE_MATCH: false;

  -- Set to true to hold every read during a drain, even a read that a
  -- queued write waits for.
  DRAIN_HOLDS_READS: false;

type
  Port: scalarset(PORT_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Line: scalarset(LINE_COUNT);
  ReadEntry: scalarset(READ_DEPTH);
  WriteEntry: scalarset(WRITE_DEPTH);
  Data: 0..1;

  Request: record
    write: boolean;
    line: Line;
    data: Data;
    slot: Slot;
  end;

  SlotState: enum { SLOT_FREE, SLOT_ALLOCATED, SLOT_ISSUED };


  PortState: record
    ingress_valid: boolean;
    ingress: Request;
    tracker: array[Slot] of SlotState;
    writes: 0..WRITES_PER_PORT;
    ack: boolean;
  end;

  EntryState: enum { ENTRY_EMPTY, ENTRY_QUEUED, ENTRY_PICKED };

  ReadSlot: record
    state: EntryState;
    line: Line;
    port: Port;
    slot: Slot;
    expect: Data;
    waits: array[WriteEntry] of boolean;
  end;

  WriteSlot: record
    state: EntryState;
    line: Line;
    data: Data;
    waits: array[ReadEntry] of boolean;
  end;

var
  ports: array[Port] of PortState;

  read_credits: 0..READ_DEPTH;
  write_credits: 0..WRITE_DEPTH;
  read_rank: array[Line] of 0..READ_RANK_CAP;
  write_rank: array[Line] of 0..WRITE_RANK_CAP;

  reads: array[ReadEntry] of ReadSlot;
  writes: array[WriteEntry] of WriteSlot;
  drain: boolean;

  -- ghost state for the data check
  latest: array[Line] of Data;
  dram: array[Line] of Data;

-- Entry state

function visible(state: EntryState): boolean;
begin
  return state = ENTRY_QUEUED | (STALE_MATCH & state = ENTRY_PICKED);
end;

function read_waits_on(r: ReadEntry; w: WriteEntry): boolean;
begin
  return reads[r].state = ENTRY_QUEUED & reads[r].waits[w];
end;

function write_waits_on(w: WriteEntry; r: ReadEntry): boolean;
begin
  return writes[w].state = ENTRY_QUEUED & writes[w].waits[r];
end;

function read_eligible(r: ReadEntry): boolean;
begin
  if reads[r].state != ENTRY_QUEUED then
    return false;
  end;
  if exists w: WriteEntry do reads[r].waits[w] end then
    return false;
  end;
  if !drain then
    return true;
  end;
  return !DRAIN_HOLDS_READS & exists w: WriteEntry do write_waits_on(w, r) end;
end;

function write_eligible(w: WriteEntry): boolean;
begin
  if writes[w].state != ENTRY_QUEUED then
    return false;
  end;
  if exists r: ReadEntry do writes[w].waits[r] end then
    return false;
  end;
  if drain then
    return true;
  end;
  if exists r: ReadEntry do read_waits_on(r, w) end then
    return true;
  end;
  return !(exists r: ReadEntry do read_eligible(r) end);
end;

function queued_writes(): 0..WRITE_DEPTH;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for w: WriteEntry do
    if writes[w].state != ENTRY_EMPTY then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Router credits

procedure return_read_credit(l: Line);
begin
  if read_credits = READ_DEPTH | read_rank[l] = 0 then
    error "read credit returned that the router did not give";
  end;
  read_credits := read_credits + 1;
  read_rank[l] := read_rank[l] - 1;
end;

procedure return_write_credit(l: Line);
begin
  if write_credits = WRITE_DEPTH | write_rank[l] = 0 then
    error "write credit returned that the router did not give";
  end;
  write_credits := write_credits + 1;
  write_rank[l] := write_rank[l] - 1;
end;

-- Start state

startstate
begin
  undefine ports;
  undefine reads;
  undefine writes;
  for p: Port do
    ports[p].ingress_valid := false;
    for s: Slot do
      ports[p].tracker[s] := SLOT_FREE;
    end;
    ports[p].writes := 0;
    ports[p].ack := false;
  end;
  read_credits := READ_DEPTH;
  write_credits := WRITE_DEPTH;
  for l: Line do
    read_rank[l] := 0;
    write_rank[l] := 0;
    latest[l] := 0;
    dram[l] := 0;
  end;
  for r: ReadEntry do
    reads[r].state := ENTRY_EMPTY;
  end;
  for w: WriteEntry do
    writes[w].state := ENTRY_EMPTY;
  end;
  drain := false;
end;

-- Mesh ports. The ingress takes a read only with a free tracker slot, which
-- it allocates as it accepts the read.

ruleset p: Port; l: Line; d: Data do
  rule "port sends write"
    !ports[p].ingress_valid & ports[p].writes < WRITES_PER_PORT
  ==>
  begin
    ports[p].ingress_valid := true;
    ports[p].ingress.write := true;
    ports[p].ingress.line := l;
    ports[p].ingress.data := d;
    ports[p].writes := ports[p].writes + 1;
  end;
end;

ruleset p: Port; l: Line; s: Slot do
  rule "port sends read"
    !ports[p].ingress_valid & ports[p].tracker[s] = SLOT_FREE
  ==>
  begin
    ports[p].tracker[s] := SLOT_ALLOCATED;
    ports[p].ingress_valid := true;
    ports[p].ingress.write := false;
    ports[p].ingress.line := l;
    ports[p].ingress.slot := s;
  end;
end;

-- Router hands a request to the partition, which compares its line against
-- both queues as it enqueues it. A write is acknowledged here, so this is the
-- order in which a line's requests take effect.

ruleset p: Port do
  rule "router hands on read"
    ports[p].ingress_valid & !ports[p].ingress.write
    & read_credits > 0 & read_rank[ports[p].ingress.line] < READ_RANK_CAP
  ==>
  var l: Line;
  var s: Slot;
  var placed: boolean;
  begin
    l := ports[p].ingress.line;
    s := ports[p].ingress.slot;
    read_credits := read_credits - 1;
    read_rank[l] := read_rank[l] + 1;

    placed := false;
    for r: ReadEntry do
      if !placed & reads[r].state = ENTRY_EMPTY then
        placed := true;
        reads[r].state := ENTRY_QUEUED;
        reads[r].line := l;
        reads[r].port := p;
        reads[r].slot := s;
        reads[r].expect := latest[l];
        for w: WriteEntry do
          reads[r].waits[w] := visible(writes[w].state) & writes[w].line = l;
        end;
      end;
    end;
    if !placed then
      error "read arrived at a full read queue";
    end;

    ports[p].ingress_valid := false;
    undefine ports[p].ingress;
  end;

  rule "router hands on write"
    ports[p].ingress_valid & ports[p].ingress.write
    & write_credits > 0 & write_rank[ports[p].ingress.line] < WRITE_RANK_CAP
    & !ports[p].ack
  ==>
  var l: Line;
  var d: Data;
  var merged: boolean;
  var placed: boolean;
  begin
    l := ports[p].ingress.line;
    d := ports[p].ingress.data;
    write_credits := write_credits - 1;
    write_rank[l] := write_rank[l] + 1;
    latest[l] := d;
    ports[p].ack := true;

    -- merge into the line's youngest write unless a read waits for it
    merged := false;
    for w: WriteEntry do
      if visible(writes[w].state) & writes[w].line = l
         & !(exists r: ReadEntry do read_waits_on(r, w) end) then
        if merged then
          error "two writes to one line are open for a merge";
        end;
        merged := true;
        writes[w].data := d;
      end;
    end;

    if merged then
      return_write_credit(l);
    else
      placed := false;
      for w: WriteEntry do
        if !placed & writes[w].state = ENTRY_EMPTY then
          placed := true;
          writes[w].state := ENTRY_QUEUED;
          writes[w].line := l;
          writes[w].data := d;
          for r: ReadEntry do
            writes[w].waits[r] := visible(reads[r].state) & reads[r].line = l;
          end;
        end;
      end;
      if !placed then
        error "write arrived at a full write queue";
      end;
    end;

    ports[p].ingress_valid := false;
    undefine ports[p].ingress;
  end;
end;

-- Write batching

rule "drain starts"
  !drain & queued_writes() >= HIGH_WATERMARK
==>
begin
  drain := true;
end;

rule "drain ends"
  drain & queued_writes() <= LOW_WATERMARK
==>
begin
  drain := false;
end;

-- Column commands. A picked entry stays visible to the line compare until
-- it retires, as it does while the pick is in flight.

ruleset r: ReadEntry do
  rule "picker issues read"
    read_eligible(r)
  ==>
  var p: Port;
  var s: Slot;
  begin
    p := reads[r].port;
    s := reads[r].slot;
    if ports[p].tracker[s] != SLOT_ALLOCATED then
      error "read issued for a tracker slot that holds no read";
    end;
    assert dram[reads[r].line] = reads[r].expect
      "read returned other data than the last write before it";
    ports[p].tracker[s] := SLOT_ISSUED;
    for w: WriteEntry do
      if writes[w].state = ENTRY_QUEUED then
        writes[w].waits[r] := false;
      end;
    end;
    reads[r].state := ENTRY_PICKED;
    undefine reads[r].port;
    undefine reads[r].slot;
    undefine reads[r].expect;
    undefine reads[r].waits;
  end;

  rule "read entry retires"
    reads[r].state = ENTRY_PICKED
  ==>
  begin
    return_read_credit(reads[r].line);
    reads[r].state := ENTRY_EMPTY;
    undefine reads[r].line;
  end;
end;

ruleset w: WriteEntry do
  rule "picker issues write"
    write_eligible(w)
  ==>
  begin
    dram[writes[w].line] := writes[w].data;
    for r: ReadEntry do
      if reads[r].state = ENTRY_QUEUED then
        reads[r].waits[w] := false;
      end;
    end;
    writes[w].state := ENTRY_PICKED;
    undefine writes[w].waits;
  end;

  rule "write entry retires"
    writes[w].state = ENTRY_PICKED
  ==>
  begin
    return_write_credit(writes[w].line);
    writes[w].state := ENTRY_EMPTY;
    undefine writes[w].line;
    undefine writes[w].data;
  end;
end;

-- Responses. The port may hold rsp_ready low for any time but not for ever,
-- and the response merge may send the pending responses in any order.

ruleset p: Port; s: Slot do
  rule "port takes read response"
    ports[p].tracker[s] = SLOT_ISSUED
  ==>
  begin
    ports[p].tracker[s] := SLOT_FREE;
  end;
end;

ruleset p: Port do
  rule "port takes write acknowledgement"
    ports[p].ack
  ==>
  begin
    if ports[p].writes = 0 then
      error "write acknowledgement with no write outstanding";
    end;
    ports[p].writes := ports[p].writes - 1;
    ports[p].ack := false;
  end;
end;

-- Tracker slot ownership

function slot_holders(p: Port; s: Slot): 0..4;
var count: 0..4;
begin
  count := 0;
  if ports[p].ingress_valid & !ports[p].ingress.write & ports[p].ingress.slot = s then
    count := count + 1;
  end;
  for r: ReadEntry do
    if reads[r].state = ENTRY_QUEUED & reads[r].port = p & reads[r].slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "tracker slot held exactly by its read"
  forall p: Port do forall s: Slot do
    (ports[p].tracker[s] = SLOT_ALLOCATED -> slot_holders(p, s) = 1)
    & (ports[p].tracker[s] != SLOT_ALLOCATED -> slot_holders(p, s) = 0)
  end end;

-- Credit conservation

function read_entries_of(l: Line): 0..READ_DEPTH;
var count: 0..READ_DEPTH;
begin
  count := 0;
  for r: ReadEntry do
    if reads[r].state != ENTRY_EMPTY & reads[r].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function write_entries_of(l: Line): 0..WRITE_DEPTH;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for w: WriteEntry do
    if writes[w].state != ENTRY_EMPTY & writes[w].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function read_entries(): 0..READ_DEPTH;
var count: 0..READ_DEPTH;
begin
  count := 0;
  for r: ReadEntry do
    if reads[r].state != ENTRY_EMPTY then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "read credits add up"
  read_credits + read_entries() = READ_DEPTH
  & forall l: Line do read_rank[l] = read_entries_of(l) end;

invariant "write credits add up"
  write_credits + queued_writes() = WRITE_DEPTH
  & forall l: Line do write_rank[l] = write_entries_of(l) end;

-- Every accepted request is answered once the ports stop sending.
liveness "every request is answered"
  forall p: Port do
    !ports[p].ingress_valid & ports[p].writes = 0 & !ports[p].ack
    & forall s: Slot do ports[p].tracker[s] = SLOT_FREE end
  end
  & forall r: ReadEntry do reads[r].state = ENTRY_EMPTY end
  & forall w: WriteEntry do writes[w].state = ENTRY_EMPTY end;
