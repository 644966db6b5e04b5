-- Partition pick pipeline, one rule firing per controller clock cycle
--
-- Entry 0 is the read queue and entries 1 and 2 the write queue, all in one
-- age matrix, against one rank of two banks. Lines 0 and 1 share a row of
-- bank 0, line 2 is the other row of bank 0 and line 3 a row of bank 1. The
-- DRAM side is a separate timing checker that keeps its open rows and
-- windows through a controller reset. Timing is in controller cycles,
-- reduced to small counts, and the tRCD, tWR and tRFC windows outlast
-- the two-pick mask. Left out to keep the run short: the second read entry,
-- bank groups and the second rank (tCCD, tWTR and tRTW are rank-wide and the
-- four-activate window is not modelled), all-bank refresh and refresh
-- management, QoS urgency at enqueue (aging makes entries urgent in age
-- order), a refresh falling due while an urgent entry waits, the write-buffer
-- pool (a write entry owns its line until the data is read, one cycle after
-- the pick), the DFI phases (a command reaches the DRAM in the cycle it is
-- picked) and data for every line but line 0.

const
  READ_DEPTH: 1;
  ENTRY_COUNT: 3;
  BANK_COUNT: 2;
  ROW_COUNT: 2;
  LINE_COUNT: 4;

  T_RCD: 4;
  T_RP: 3;
  T_RAS: 2;
  T_RTP: 3;
  T_WR: 4;
  T_RFC: 4;
  T_CCD: 2;
  T_WTR: 3;
  T_RTW: 2;

  HIGH_WATERMARK: 2;
  LOW_WATERMARK: 0;

  -- cycles after a controller reset before the precharge of every bank
  RESET_RECOVERY: T_RFC;

  -- Cycles an entry may stay the oldest urgent entry. This is the measured
  -- worst case at these counts, and 16 fails.
  URGENT_WAIT_LIMIT: 17;

  -- Set to true to leave out the recheck of an enqueue's line match against
  -- the current and the registered pick.
  STALE_MATCH: false;

  -- Set to true to let an urgent entry block only younger non-urgent entries.
  URGENT_BLOCKS_NON_URGENT_ONLY: false;

  -- counter ranges
  DESIGN_ACT_MAX: 5;
  DESIGN_PRE_MAX: 2;
  DESIGN_CAS_MAX: 2;
  DRAM_WAIT_MAX: 6;

type
  Entry: 0..ENTRY_COUNT - 1;
  Bank: 0..BANK_COUNT - 1;
  Row: 0..ROW_COUNT - 1;
  Line: 0..LINE_COUNT - 1;
  Data: 0..1;

  Kind: enum { CMD_NONE, CMD_ACT, CMD_PRE, CMD_RD, CMD_WR, CMD_REF, CMD_PREA };
  ArrivalKind: enum { ARRIVE_NONE, ARRIVE_READ, ARRIVE_WRITE };
  Phase: enum { PHASE_RUN, PHASE_RECOVER, PHASE_PRECHARGE, PHASE_SETTLE };

  Command: record
    kind: Kind;
    bank: Bank;
    row: Row;
    entry: Entry;
    auto_precharge: boolean;
  end;

  QueueEntry: record
    valid: boolean;
    line: Line;
    urgent: boolean;
    waits: array[Entry] of boolean;
    ready_cas: boolean;
    ready_act: boolean;
    ready_pre: boolean;
    data: Data;
    expect: Data;
  end;

  -- A count K means the command is allowed K cycles from now.
  BankState: record
    open: boolean;
    row: Row;
    cas_wait: 0..DESIGN_CAS_MAX;
    act_wait: 0..DESIGN_ACT_MAX;
    pre_wait: 0..DESIGN_PRE_MAX;
  end;

  DramBank: record
    open: boolean;
    row: Row;
    cas_wait: 0..DRAM_WAIT_MAX;
    act_wait: 0..DRAM_WAIT_MAX;
    pre_wait: 0..DRAM_WAIT_MAX;
    refresh: 0..DRAM_WAIT_MAX;
  end;

var
  -- partition
  phase: Phase;
  phase_count: 0..RESET_RECOVERY + T_RP;
  entries: array[Entry] of QueueEntry;
  older: array[Entry] of array[Entry] of boolean;
  banks: array[Bank] of BankState;
  refresh_pending: array[Bank] of boolean;
  drain: boolean;
  last: Command;
  before_last: Command;

  -- DRAM and its checker
  dram: array[Bank] of DramBank;
  column_wait: 0..DRAM_WAIT_MAX;
  read_wait: 0..DRAM_WAIT_MAX;
  write_wait: 0..DRAM_WAIT_MAX;
  dram_data: Data;

  -- ghost state
  latest: Data;
  watched: Entry;
  watched_wait: 0..URGENT_WAIT_LIMIT;

-- Helpers

function is_read(e: Entry): boolean;
begin
  return e < READ_DEPTH;
end;

-- Lines 0 and 1 share bank 0 row 0, line 2 is bank 0 row 1 and line 3 is
-- bank 1 row 0. Only line 0 carries data.

function bank_of(l: Line): Bank;
begin
  if l = 3 then
    return 1;
  end;
  return 0;
end;

function row_of(l: Line): Row;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function bank(e: Entry): Bank;
begin
  return bank_of(entries[e].line);
end;

function row(e: Entry): Row;
begin
  return row_of(entries[e].line);
end;

function is_column(kind: Kind): boolean;
begin
  return kind = CMD_RD | kind = CMD_WR;
end;

function decrement(value: 0..DRAM_WAIT_MAX): 0..DRAM_WAIT_MAX;
begin
  if value = 0 then
    return 0;
  end;
  return value - 1;
end;

function larger(a: 0..DRAM_WAIT_MAX; b: 0..DRAM_WAIT_MAX): 0..DRAM_WAIT_MAX;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function touches_bank(command: Command; b: Bank): boolean;
begin
  if command.kind = CMD_NONE then
    return false;
  end;
  if command.kind = CMD_PREA then
    return true;
  end;
  return command.bank = b;
end;

-- The command an entry's registered ready bits ask for.
function wanted(e: Entry): Kind;
begin
  if entries[e].ready_cas then
    if is_read(e) then
      return CMD_RD;
    end;
    return CMD_WR;
  end;
  if entries[e].ready_act then
    return CMD_ACT;
  end;
  if entries[e].ready_pre then
    return CMD_PRE;
  end;
  return CMD_NONE;
end;

-- Mask against the last two picks, which the counters have not taken yet.
-- With tCCD of 2, tWTR of 3 and tRTW of 2 the mask alone covers the rank.
function masked(kind: Kind; b: Bank): boolean;
begin
  if touches_bank(last, b) | touches_bank(before_last, b) then
    return true;
  end;
  if is_column(kind) & is_column(last.kind) then
    return true;
  end;
  if kind = CMD_RD & (last.kind = CMD_WR | before_last.kind = CMD_WR) then
    return true;
  end;
  if kind = CMD_WR & last.kind = CMD_RD then
    return true;
  end;
  return false;
end;

function waits_any(e: Entry): boolean;
begin
  return exists j: Entry do entries[e].waits[j] end;
end;

function awaited(e: Entry): boolean;
begin
  return exists j: Entry do entries[j].valid & entries[j].waits[e] end;
end;

-- Batching: writes issue in a drain, reads outside it. A write that a read
-- waits for, a read that a write waits for and every urgent entry may issue
-- in either mode.
function mode_allows(e: Entry; in_drain: boolean): boolean;
begin
  if entries[e].urgent | awaited(e) then
    return true;
  end;
  if is_read(e) then
    return !in_drain;
  end;
  return in_drain;
end;

-- Start state: after reset recovery, DRAM idle and every bank closed

procedure clear_command(var command: Command);
begin
  undefine command;
  command.kind := CMD_NONE;
end;

-- The pick two cycles back is needed only for the mask.
procedure shift_picks(command: Command);
begin
  undefine before_last;
  before_last.kind := last.kind;
  if last.kind != CMD_NONE & last.kind != CMD_PREA then
    before_last.bank := last.bank;
  end;
  last := command;
end;

procedure clear_partition();
begin
  undefine entries;
  for e: Entry do
    entries[e].valid := false;
    for j: Entry do
      older[e][j] := false;
    end;
  end;
  undefine banks;
  for b: Bank do
    banks[b].open := false;
    banks[b].cas_wait := 0;
    banks[b].act_wait := 0;
    banks[b].pre_wait := 0;
    refresh_pending[b] := false;
  end;
  drain := false;
  clear_command(last);
  clear_command(before_last);
  undefine watched;
  watched_wait := 0;
end;

startstate
begin
  clear_partition();
  phase := PHASE_RUN;
  phase_count := 0;
  undefine dram;
  for b: Bank do
    dram[b].open := false;
    dram[b].cas_wait := 0;
    dram[b].act_wait := 0;
    dram[b].pre_wait := 0;
    dram[b].refresh := 0;
  end;
  column_wait := 0;
  read_wait := 0;
  write_wait := 0;
  dram_data := 0;
  latest := 0;
end;

-- DRAM timing checker. It sees each command in the cycle it is picked.

procedure dram_tick();
begin
  for b: Bank do
    dram[b].cas_wait := decrement(dram[b].cas_wait);
    dram[b].act_wait := decrement(dram[b].act_wait);
    dram[b].pre_wait := decrement(dram[b].pre_wait);
    dram[b].refresh := decrement(dram[b].refresh);
  end;
  column_wait := decrement(column_wait);
  read_wait := decrement(read_wait);
  write_wait := decrement(write_wait);
end;

-- Checks the command against the DRAM state of this cycle, then ticks the
-- DRAM one cycle with the command applied.
procedure dram_issue(command: Command);
var b: Bank;
var precharge_at: 0..DRAM_WAIT_MAX;
begin
  if command.kind = CMD_PREA then
    for k: Bank do
      assert dram[k].refresh = 0 "illegal command: precharge to a bank in refresh";
      assert dram[k].pre_wait = 0 "illegal command: precharge inside the ACT, RD or WR to PRE window";
    end;
  elsif command.kind != CMD_NONE then
    b := command.bank;
    assert dram[b].refresh = 0 "illegal command: command to a bank in refresh";
    switch command.kind
    case CMD_ACT:
      assert !dram[b].open "illegal command: ACT to an open bank";
      assert dram[b].act_wait = 0 "illegal command: ACT inside the PRE to ACT or refresh window";
    case CMD_PRE:
      assert dram[b].open "illegal command: PRE to a closed bank";
      assert dram[b].pre_wait = 0 "illegal command: PRE inside the ACT, RD or WR to PRE window";
    case CMD_RD, CMD_WR:
      assert dram[b].open & dram[b].row = command.row "illegal command: CAS to a closed bank or another row";
      assert dram[b].cas_wait = 0 "illegal command: CAS inside the ACT to CAS window";
      assert column_wait = 0 "illegal command: CAS inside tCCD";
      if command.kind = CMD_RD then
        assert read_wait = 0 "illegal command: RD inside the write to read turnaround";
      else
        assert write_wait = 0 "illegal command: WR inside the read to write turnaround";
      end;
    case CMD_REF:
      assert !dram[b].open "illegal command: refresh to an open bank";
      assert dram[b].act_wait = 0 "illegal command: refresh inside the PRE to ACT window";
    end;
  end;

  dram_tick();

  switch command.kind
  case CMD_ACT:
    dram[b].open := true;
    dram[b].row := command.row;
    dram[b].cas_wait := larger(dram[b].cas_wait, T_RCD - 1);
    dram[b].pre_wait := larger(dram[b].pre_wait, T_RAS - 1);
  case CMD_PRE:
    dram[b].open := false;
    undefine dram[b].row;
    dram[b].act_wait := larger(dram[b].act_wait, T_RP - 1);
  case CMD_RD, CMD_WR:
    column_wait := T_CCD - 1;
    if command.kind = CMD_RD then
      write_wait := T_RTW - 1;
      dram[b].pre_wait := larger(dram[b].pre_wait, T_RTP - 1);
    else
      read_wait := T_WTR - 1;
      dram[b].pre_wait := larger(dram[b].pre_wait, T_WR - 1);
    end;
    if command.auto_precharge then
      precharge_at := dram[b].pre_wait;
      dram[b].open := false;
      undefine dram[b].row;
      dram[b].act_wait := larger(dram[b].act_wait, precharge_at + T_RP);
    end;
  case CMD_REF:
    dram[b].refresh := T_RFC - 1;
    dram[b].act_wait := larger(dram[b].act_wait, T_RFC - 1);
  case CMD_PREA:
    for k: Bank do
      dram[k].open := false;
      undefine dram[k].row;
      dram[k].act_wait := larger(dram[k].act_wait, T_RP - 1);
    end;
  end;
end;

-- Bank counters take the registered pick. A count loaded here is seen one
-- cycle later, two cycles after the pick, so it is the window less two.

procedure bank_update(command: Command);
var b: Bank;
var precharge_at: 0..DRAM_WAIT_MAX;
begin
  for k: Bank do
    banks[k].cas_wait := decrement(banks[k].cas_wait);
    banks[k].act_wait := decrement(banks[k].act_wait);
    banks[k].pre_wait := decrement(banks[k].pre_wait);
  end;
  if command.kind = CMD_NONE | command.kind = CMD_PREA then
    return;
  end;
  b := command.bank;
  switch command.kind
  case CMD_ACT:
    banks[b].open := true;
    banks[b].row := command.row;
    banks[b].cas_wait := larger(banks[b].cas_wait, T_RCD - 2);
    banks[b].pre_wait := larger(banks[b].pre_wait, T_RAS - 2);
  case CMD_PRE:
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].act_wait := larger(banks[b].act_wait, T_RP - 2);
  case CMD_RD, CMD_WR:
    if command.kind = CMD_RD then
      banks[b].pre_wait := larger(banks[b].pre_wait, T_RTP - 2);
    else
      banks[b].pre_wait := larger(banks[b].pre_wait, T_WR - 2);
    end;
    if command.auto_precharge then
      precharge_at := banks[b].pre_wait;
      banks[b].open := false;
      undefine banks[b].row;
      banks[b].act_wait := larger(banks[b].act_wait, precharge_at + T_RP);
    end;
  case CMD_REF:
    banks[b].act_wait := larger(banks[b].act_wait, T_RFC - 2);
  end;
end;

-- Ready bits for the next cycle, from this cycle's registered bank state and
-- the entries as they will be next cycle.

procedure form_ready_bits();
var b: Bank;
var waiting: boolean;
var urgent_ahead: boolean;
var hit_ahead: boolean;
begin
  for e: Entry do
    if entries[e].valid then
      b := bank(e);
      waiting := waits_any(e) | refresh_pending[b];

      -- an older urgent entry to the bank holds back this entry's CAS
      urgent_ahead := false;
      for j: Entry do
        if entries[j].valid & entries[j].urgent & older[j][e] & bank(j) = b
           & (!URGENT_BLOCKS_NON_URGENT_ONLY | !entries[e].urgent) then
          urgent_ahead := true;
        end;
      end;

      -- an older hit that the batching mode can issue holds back a PRE
      hit_ahead := false;
      if banks[b].open then
        for j: Entry do
          if entries[j].valid & older[j][e] & bank(j) = b
             & row(j) = banks[b].row & !waits_any(j) & mode_allows(j, drain) then
            hit_ahead := true;
          end;
        end;
      end;

      entries[e].ready_cas := !waiting & !urgent_ahead & banks[b].open
        & banks[b].row = row(e) & banks[b].cas_wait <= 1;
      entries[e].ready_act := !waiting & !banks[b].open & banks[b].act_wait <= 1;
      entries[e].ready_pre := !waiting & !hit_ahead & banks[b].open
        & banks[b].row != row(e) & banks[b].pre_wait <= 1;
    end;
  end;
end;

-- Refresh control. A due refresh closes its bank and refreshes it ahead of
-- the queues, and holds every new command to that bank meanwhile.

function refresh_command(): Command;
var command: Command;
begin
  clear_command(command);
  for b: Bank do
    if command.kind = CMD_NONE & refresh_pending[b]
       & !touches_bank(last, b) & !touches_bank(before_last, b) then
      if banks[b].open & banks[b].pre_wait = 0 then
        command.kind := CMD_PRE;
        command.bank := b;
      elsif !banks[b].open & banks[b].act_wait = 0 then
        command.kind := CMD_REF;
        command.bank := b;
      end;
    end;
  end;
  return command;
end;

-- First-ready, oldest-first pick, urgent entries first.

function pick_command(): Command;
var command: Command;
var candidate: array[Entry] of boolean;
var any_urgent: boolean;
var chosen: Entry;
var found: boolean;
var kind: Kind;
begin
  any_urgent := false;
  for e: Entry do
    candidate[e] := false;
    if entries[e].valid then
      kind := wanted(e);
      if kind != CMD_NONE & mode_allows(e, drain) & !masked(kind, bank(e)) then
        candidate[e] := true;
        if entries[e].urgent then
          any_urgent := true;
        end;
      end;
    end;
  end;
  if !any_urgent & !drain then
    -- writes may go when no read is ready
    if !(exists e: Entry do is_read(e) & candidate[e] end) then
      for e: Entry do
        if entries[e].valid & !is_read(e) then
          kind := wanted(e);
          if kind != CMD_NONE & !masked(kind, bank(e)) then
            candidate[e] := true;
          end;
        end;
      end;
    end;
  end;
  if any_urgent then
    for e: Entry do
      candidate[e] := candidate[e] & entries[e].urgent;
    end;
  end;

  clear_command(command);
  found := false;
  for e: Entry do
    if candidate[e] & !(exists j: Entry do candidate[j] & older[j][e] end) then
      found := true;
      chosen := e;
    end;
  end;
  if found then
    command.kind := wanted(chosen);
    command.bank := bank(chosen);
    if command.kind != CMD_PRE then
      command.row := row(chosen);
    end;
    if is_column(command.kind) then
      command.entry := chosen;
      command.auto_precharge := !(exists j: Entry do
        j != chosen & entries[j].valid & bank(j) = command.bank
        & row(j) = command.row end);
    end;
  end;
  return command;
end;

-- An enqueue's line compare skips the entries in the current and the
-- registered pick, because both still show as valid this cycle.

function line_match(j: Entry; l: Line; current: Command): boolean;
begin
  if !entries[j].valid | entries[j].line != l then
    return false;
  end;
  if STALE_MATCH then
    return true;
  end;
  if is_column(current.kind) & current.entry = j then
    return false;
  end;
  if is_column(last.kind) & last.entry = j then
    return false;
  end;
  return true;
end;

-- The data check only compares values, so every data bit is flipped when
-- the latest write carried a one. This halves the states.

procedure normalize_data();
begin
  if isundefined(latest) then
    return;
  end;
  if latest = 0 then
    return;
  end;
  latest := 0;
  if !isundefined(dram_data) then
    dram_data := 1 - dram_data;
  end;
  for e: Entry do
    if entries[e].valid & entries[e].line = 0 then
      if is_read(e) then
        if !isundefined(entries[e].expect) then
          entries[e].expect := 1 - entries[e].expect;
        end;
      else
        entries[e].data := 1 - entries[e].data;
      end;
    end;
  end;
end;

-- One controller clock cycle in normal operation.

procedure cycle(arrival: ArrivalKind; l: Line; refresh_bank: 0..BANK_COUNT;
                aging: boolean);
var command: Command;
var match: array[Entry] of boolean;
var merge_into: Entry;
var merging: boolean;
var slot: Entry;
var placed: boolean;
var writes: 0..ENTRY_COUNT;
var oldest_plain: Entry;
var found: boolean;
var oldest_urgent: Entry;
var d: Data;
begin
  -- pick
  command := refresh_command();
  if command.kind = CMD_NONE then
    command := pick_command();
  else
    refresh_pending[command.bank] := command.kind != CMD_REF;
  end;

  -- DRAM order check for the tracked line
  if command.kind = CMD_RD & entries[command.entry].line = 0
     & !isundefined(entries[command.entry].expect) then
    assert dram_data = entries[command.entry].expect
      "read returned other data than the last write before it";
  end;
  dram_issue(command);

  -- write data leaves the buffer while the pick is registered
  if last.kind = CMD_WR & entries[last.entry].line = 0 then
    dram_data := entries[last.entry].data;
  end;

  -- line compare and enqueue, against this cycle's entries
  placed := false;
  if arrival != ARRIVE_NONE then
    for j: Entry do
      match[j] := line_match(j, l, command);
    end;
    merging := false;
    if arrival = ARRIVE_WRITE then
      for j: Entry do
        if !is_read(j) & match[j]
           & !(exists k: Entry do is_read(k) & entries[k].valid & entries[k].waits[j] end) then
          merging := true;
          merge_into := j;
        end;
      end;
    end;
    -- each write to the tracked line flips its data, so a lost one shows
    if l = 0 & arrival = ARRIVE_WRITE then
      if isundefined(latest) then
        d := 0;
      else
        d := 1 - latest;
      end;
      latest := d;
    end;

    if merging then
      if l = 0 then
        entries[merge_into].data := d;
      end;
    else
      for j: Entry do
        if !placed & !entries[j].valid & (is_read(j) = (arrival = ARRIVE_READ)) then
          placed := true;
          slot := j;
        end;
      end;
      assert placed "request arrived at a full queue";
      entries[slot].valid := true;
      entries[slot].line := l;
      entries[slot].urgent := false;
      for j: Entry do
        entries[slot].waits[j] := match[j] & is_read(j) != is_read(slot);
        older[j][slot] := entries[j].valid & j != slot;
        older[slot][j] := false;
      end;
      if l = 0 then
        if arrival = ARRIVE_WRITE then
          entries[slot].data := d;
        elsif !isundefined(latest) then
          entries[slot].expect := latest;
        end;
      end;
    end;
  end;

  -- The registered pick completes its entry and releases what waits on it.
  -- An entry written this cycle takes its wait bits from the compare alone.
  if is_column(last.kind) then
    for j: Entry do
      if entries[j].valid & !(placed & j = slot) then
        entries[j].waits[last.entry] := false;
      end;
      older[j][last.entry] := false;
      older[last.entry][j] := false;
    end;
    undefine entries[last.entry];
    entries[last.entry].valid := false;
  end;

  -- aging makes the oldest non-urgent entry urgent
  if aging then
    found := false;
    for e: Entry do
      if entries[e].valid & !entries[e].urgent
         & !(exists j: Entry do entries[j].valid & !entries[j].urgent & older[j][e] end) then
        found := true;
        oldest_plain := e;
      end;
    end;
    if found then
      entries[oldest_plain].urgent := true;
    end;
  end;

  -- batching mode for the next cycle
  writes := 0;
  for e: Entry do
    if entries[e].valid & !is_read(e) then
      writes := writes + 1;
    end;
  end;
  if writes >= HIGH_WATERMARK then
    drain := true;
  elsif writes <= LOW_WATERMARK then
    drain := false;
  end;

  if refresh_bank < BANK_COUNT then
    refresh_pending[refresh_bank] := true;
  end;

  normalize_data();
  form_ready_bits();
  bank_update(last);
  shift_picks(command);

  -- bounded wait of the oldest urgent entry
  found := false;
  for e: Entry do
    if entries[e].valid & entries[e].urgent
       & !(exists j: Entry do entries[j].valid & entries[j].urgent & older[j][e] end) then
      found := true;
      oldest_urgent := e;
    end;
  end;
  if !found then
    undefine watched;
    watched_wait := 0;
  elsif !isundefined(watched) & watched = oldest_urgent then
    assert watched_wait < URGENT_WAIT_LIMIT "urgent entry starved";
    watched_wait := watched_wait + 1;
  else
    watched := oldest_urgent;
    watched_wait := 0;
  end;
end;

function entry_free(read: boolean): boolean;
begin
  return exists e: Entry do !entries[e].valid & is_read(e) = read end;
end;

-- Inputs of a cycle: a request from the router (bank 1 keeps to row 0),
-- a refresh falling due for one bank, and aging of the oldest plain entry.
-- A refresh falls due at most once while one urgent entry waits, since
-- tREFI is far longer than any such wait.

ruleset arrival: ArrivalKind; l: Line; refresh_bank: 0..BANK_COUNT;
        aging: boolean do
  rule "cycle"
    phase = PHASE_RUN
    & (arrival = ARRIVE_NONE -> l = 0)
    & (arrival = ARRIVE_READ -> entry_free(true))
    & (arrival = ARRIVE_WRITE -> entry_free(false))
    & (refresh_bank < BANK_COUNT
       -> (!(exists k: Bank do refresh_pending[k] end) & isundefined(watched)))
    & (aging -> exists e: Entry do entries[e].valid & !entries[e].urgent end)
  ==>
  begin
    cycle(arrival, l, refresh_bank, aging);
  end;
end;

-- Controller reset. The DRAM keeps its open rows and running windows, and a
-- write whose data had not left the buffer leaves its line unknown.

rule "controller reset"
  true
==>
begin
  if last.kind = CMD_WR & entries[last.entry].line = 0 then
    undefine dram_data;
  end;
  clear_partition();
  if isundefined(dram_data) then
    undefine latest;
  else
    latest := dram_data;
  end;
  dram_tick();
  phase := PHASE_RECOVER;
  phase_count := RESET_RECOVERY;
end;

rule "reset recovery"
  phase != PHASE_RUN
==>
var command: Command;
begin
  clear_command(command);
  switch phase
  case PHASE_RECOVER:
    if phase_count <= 1 then
      phase := PHASE_PRECHARGE;
    else
      phase_count := phase_count - 1;
    end;
  case PHASE_PRECHARGE:
    command.kind := CMD_PREA;
    phase := PHASE_SETTLE;
    phase_count := T_RP - 1;
  case PHASE_SETTLE:
    if phase_count <= 1 then
      phase := PHASE_RUN;
      phase_count := 0;
    else
      phase_count := phase_count - 1;
    end;
  end;
  dram_issue(command);
  shift_picks(command);
end;

invariant "design bank state matches the DRAM"
  phase = PHASE_RUN ->
  forall b: Bank do
    (last.kind = CMD_NONE & before_last.kind = CMD_NONE)
    -> (banks[b].open = dram[b].open
        & (banks[b].open -> banks[b].row = dram[b].row))
  end;

invariant "an entry waits only for a queued entry of its line in the other queue"
  forall e: Entry do forall j: Entry do
    (entries[e].valid & entries[e].waits[j])
    -> (entries[j].valid & entries[j].line = entries[e].line & is_read(j) != is_read(e))
  end end;
