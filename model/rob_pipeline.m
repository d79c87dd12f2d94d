-- ============================================================================
-- rob_pipeline.m
-- Cycle model of the reorder buffer and its retirement loop
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ROB_SIZE   : 4;
  FAULT      : 0;

  -- Broken rule, selected by FAULT: every port computes a write's pieces
  -- outstanding from the registered count, so two completions in one cycle
  -- remove only one.
  FAULT_LOST_DECREMENT : 1;

  LOCAL      : 2;

type
  RobIndex   : 0..ROB_SIZE - 1;
  RobCount   : 0..ROB_SIZE;
  Sequence   : 0..2 * ROB_SIZE - 1;
  Bank       : 0..1;
  Place      : 0..2;
  PieceCount : 0..2;

  -- Request kinds that the decode can present in one cycle
  Kind       : 0..10;

  Entry : record
    valid      : boolean;
    filled     : boolean;
    write      : boolean;
    owner      : Place;
    pieces     : PieceCount;
    last       : boolean;
    last_in    : boolean;
    decerr     : boolean;
    data       : Sequence;
    -- reference only
    sequence   : Sequence;
    has_local  : boolean;
  end;

  Owed : record
    entry      : RobIndex;
    sequence   : Sequence;
    write      : boolean;
  end;

  OwedQueue : record
    item       : array [RobIndex] of Owed;
    count      : RobCount;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  rob            : array [RobIndex] of Entry;
  head           : RobIndex;
  allocation     : RobIndex;

  out_valid      : boolean;
  out_data       : Sequence;
  out_decerr     : boolean;
  out_last       : boolean;
  out_has_local  : boolean;

  -- banks and local port answer in the order they were given work
  bank_owed      : array [Bank] of OwedQueue;
  local_owed     : OwedQueue;

  -- write burst whose last request beat is still to come
  burst_open     : boolean;
  burst_entry    : RobIndex;
  burst_second   : Place;
  burst_pending  : boolean;

  next_sequence  : Sequence;
  expected       : Sequence;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function free_entries() : RobCount;
var count : RobCount;
begin
  count := 0;
  for e : RobIndex do
    if !rob[e].valid then count := count + 1; end;
  end;
  return count;
end;

function entries_needed(kind : Kind) : RobCount;
begin
  switch kind
  case 0:          return 0;
  case 4, 5, 6:    return 2;
  else             return 1;
  end;
end;

function is_write(kind : Kind) : boolean;
begin
  return kind >= 7;
end;

procedure push(var queue : OwedQueue; e : RobIndex; s : Sequence;
               write : boolean);
begin
  assert queue.count < ROB_SIZE "owed queue overflow";
  queue.item[queue.count].entry := e;
  queue.item[queue.count].sequence := s;
  queue.item[queue.count].write := write;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : OwedQueue);
begin
  for i : RobIndex do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- One write port. It reads the registered table and updates the next one.
procedure port_write(var table : array [RobIndex] of Entry; port : Place;
                     item : Owed);
var e : RobIndex;
begin
  e := item.entry;
  if !rob[e].valid then
    error "write port hits a free entry";
  end;
  if rob[e].filled then
    error "write port hits an entry that is already filled";
  end;
  if rob[e].write != item.write then
    error "write port hits an entry of the other kind";
  end;

  if !item.write then
    if rob[e].owner != port then
      error "read beat written by a port that does not own it";
    end;
    table[e].filled := true;
    table[e].data := item.sequence;
    table[e].decerr := port = LOCAL;
  else
    if FAULT = FAULT_LOST_DECREMENT then
      table[e].pieces := rob[e].pieces - 1;
    else
      table[e].pieces := table[e].pieces - 1;
    end;
    if port = LOCAL then
      table[e].decerr := true;
    end;
    if table[e].pieces = 0 then
      table[e].filled := true;
      table[e].data := item.sequence;
    end;
  end;
end;

procedure allocate(var table : array [RobIndex] of Entry; e : RobIndex;
                   write : boolean; owner : Place; pieces : PieceCount;
                   last : boolean; last_in : boolean; has_local : boolean);
begin
  if rob[e].valid then
    error "allocation over a valid entry";
  end;
  table[e].valid := true;
  table[e].filled := false;
  table[e].write := write;
  if write then
    undefine table[e].owner;
    table[e].pieces := pieces;
  else
    table[e].owner := owner;
    undefine table[e].pieces;
  end;
  table[e].last := last;
  table[e].last_in := last_in;
  table[e].decerr := false;
  undefine table[e].data;
  table[e].sequence := next_sequence;
  table[e].has_local := has_local;
  next_sequence := (next_sequence + 1) % (2 * ROB_SIZE);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after core reset"
begin
  for e : RobIndex do
    undefine rob[e];
    rob[e].valid := false;
  end;
  head := 0;
  allocation := 0;

  out_valid := false;
  undefine out_data;
  undefine out_decerr;
  undefine out_last;
  undefine out_has_local;

  for b : Bank do
    undefine bank_owed[b];
    bank_owed[b].count := 0;
  end;
  undefine local_owed;
  local_owed.count := 0;

  burst_open := false;
  undefine burst_entry;
  undefine burst_second;
  burst_pending := false;

  next_sequence := 0;
  expected := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- kind: 0 none; reads 1 bank 0, 2 bank 1, 3 local, 4 two beats from bank 0,
-- 5 bank 0 then bank 1, 6 bank 1 then local; writes 7 one beat to bank 0,
-- 8 bank 0 then bank 1, 9 bank 1 then local, 10 two beats to local.
ruleset kind : Kind; rsp_ready : boolean; return0 : boolean;
        return1 : boolean; last_beat : boolean do
  rule "clock edge"
    (kind = 0 | (!burst_open & free_entries() >= entries_needed(kind)))
    & (!return0 | bank_owed[0].count > 0)
    & (!return1 | bank_owed[1].count > 0)
    & (!last_beat | burst_open)
  ==>
  var table : array [RobIndex] of Entry;
  var taken : boolean;
  var load : boolean;
  var e : RobIndex;
  var second : RobIndex;
  var item : Owed;
  begin
    table := rob;

    -- response handshake
    taken := out_valid & rsp_ready;
    if taken then
      if out_data != expected then
        error "response beat out of order or with the wrong data";
      end;
      if out_decerr != out_has_local then
        error "response status does not match its pieces";
      end;
      expected := (expected + 1) % (2 * ROB_SIZE);
    end;

    -- head retirement
    load := rob[head].valid & rob[head].filled & (!out_valid | rsp_ready);
    if load then
      out_valid := true;
      out_data := rob[head].data;
      out_decerr := rob[head].decerr;
      out_last := rob[head].last;
      out_has_local := rob[head].has_local;
      undefine table[head];
      table[head].valid := false;
      head := (head + 1) % ROB_SIZE;
    elsif taken then
      out_valid := false;
      undefine out_data;
      undefine out_decerr;
      undefine out_last;
      undefine out_has_local;
    end;

    -- bank write ports
    if return0 then
      item := bank_owed[0].item[0];
      pop(bank_owed[0]);
      port_write(table, 0, item);
    end;
    if return1 then
      item := bank_owed[1].item[0];
      pop(bank_owed[1]);
      port_write(table, 1, item);
    end;

    -- local port; a write's error waits for its last request beat
    if local_owed.count > 0 then
      item := local_owed.item[0];
      if !item.write | rob[item.entry].last_in then
        pop(local_owed);
        port_write(table, LOCAL, item);
      end;
    end;

    -- last beat of an open write burst, with its second piece
    if last_beat then
      table[burst_entry].last_in := true;
      if burst_pending then
        if burst_second = LOCAL then
          push(local_owed, burst_entry, table[burst_entry].sequence, true);
        else
          push(bank_owed[burst_second], burst_entry,
               table[burst_entry].sequence, true);
        end;
      end;
      burst_open := false;
      undefine burst_entry;
      undefine burst_second;
      burst_pending := false;
    end;

    -- allocation in request order
    e := allocation;
    second := (allocation + 1) % ROB_SIZE;
    switch kind
    case 0:
    case 1, 2, 3:
      allocate(table, e, false, kind - 1, 0, true, true, kind = 3);
      if kind = 3 then
        push(local_owed, e, table[e].sequence, false);
      else
        push(bank_owed[kind - 1], e, table[e].sequence, false);
      end;
    case 4, 5, 6:
      allocate(table, e, false, (kind = 6) ? 1 : 0, 0, false, true, false);
      allocate(table, second, false, (kind = 4) ? 0 : ((kind = 5) ? 1 : LOCAL),
               0, true, true, kind = 6);
      push(bank_owed[(kind = 6) ? 1 : 0], e, table[e].sequence, false);
      if kind = 6 then
        push(local_owed, second, table[second].sequence, false);
      else
        push(bank_owed[(kind = 4) ? 0 : 1], second, table[second].sequence,
             false);
      end;
    case 7:
      allocate(table, e, true, 0, 1, true, true, false);
      push(bank_owed[0], e, table[e].sequence, true);
    case 8, 9:
      allocate(table, e, true, 0, 2, true, false, kind = 9);
      push(bank_owed[kind - 8], e, table[e].sequence, true);
      burst_open := true;
      burst_entry := e;
      burst_second := (kind = 8) ? 1 : LOCAL;
      burst_pending := true;
    case 10:
      allocate(table, e, true, 0, 1, true, false, true);
      push(local_owed, e, table[e].sequence, true);
      burst_open := true;
      burst_entry := e;
      undefine burst_second;
      burst_pending := false;
    end;
    allocation := (allocation + entries_needed(kind)) % ROB_SIZE;

    rob := table;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Queued answers for entry e, plus a write's second piece not yet decoded
function owners(e : RobIndex) : 0..12;
var count : 0..12;
begin
  count := 0;
  for b : Bank do
    for i : RobIndex do
      if i < bank_owed[b].count then
        if bank_owed[b].item[i].entry = e then count := count + 1; end;
      end;
    end;
  end;
  for i : RobIndex do
    if i < local_owed.count then
      if local_owed.item[i].entry = e then count := count + 1; end;
    end;
  end;
  if burst_open & burst_pending then
    if burst_entry = e then count := count + 1; end;
  end;
  return count;
end;

invariant "entries between head and allocation are valid, others free"
  forall e : RobIndex do
    rob[e].valid =
      (((e + ROB_SIZE - head) % ROB_SIZE)
       < ROB_SIZE - free_entries())
  end;

invariant "every outstanding piece has exactly one owner"
  forall e : RobIndex do
    rob[e].valid & !rob[e].filled ->
      owners(e) = (rob[e].write ? rob[e].pieces : 1)
  end;

liveness "the buffer always drains"
  free_entries() = ROB_SIZE & !out_valid & !burst_open;
