-- ============================================================================
-- messages.m
-- Message model of the request path and power control
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ROB_SIZE   : 3;
  HDR_DEPTH  : 2;
  MAX_OPEN   : 2;
  SCOPE      : 0;
  FAULT      : 0;

  -- Scopes: traffic with VDD_SW held on, or power events with fewer requests
  SCOPE_TRAFFIC        : 0;
  SCOPE_POWER          : 1;

  -- Broken rules, selected by FAULT
  FAULT_OVERTAKE       : 1;
  FAULT_NO_COMPLETION  : 2;
  FAULT_EARLY_ERROR    : 3;
  FAULT_CREDIT_REFILL  : 4;
  FAULT_KEEP_BEATS     : 5;
  FAULT_DRAIN_CREDITS  : 6;

  -- Places a piece can be owed by, besides banks 0 to 2
  LOCAL      : 3;
  DROPPED    : 4;

-- Beat addresses: flash lines 0 to 2 at 0..5, unmapped 6, RAM line at 7..8,
-- unmapped 9. Lines hold two beats. Lines 1 and 2 both hash to bank 1, as
-- with a flash hash mask of bit 6, so two pieces of one request can meet in
-- one bank.
type
  Address    : 0..9;
  Line       : 0..5;
  Bank       : 0..2;
  Place      : 0..4;
  RobIndex   : 0..ROB_SIZE - 1;
  RobCount   : 0..ROB_SIZE;
  Credit     : 0..HDR_DEPTH;
  Slot       : 0..HDR_DEPTH - 1;
  Beats      : 1..2;
  BeatCount  : 0..2;
  Value      : 0..2;
  Sequence   : 0..1;

  Control    : enum { OFF, ON_SEQUENCE, ON, DRAIN };

  DispatchItem : record
    header     : boolean;
    bank       : Bank;
    write      : boolean;
    address    : Address;
    beats      : Beats;
    rob        : RobIndex;
    value      : Value;
  end;

  Piece : record
    write      : boolean;
    address    : Address;
    beats      : Beats;
    rob        : RobIndex;
    received   : BeatCount;
    returned   : BeatCount;
    value      : Value;
  end;

  Entry : record
    busy       : boolean;
    write      : boolean;
    pieces     : BeatCount;
    owed       : array [Bank] of BeatCount;
    local      : BeatCount;
    last_in    : boolean;
    decerr     : boolean;
    data       : Value;
  end;

  Expected : record
    sequence   : Sequence;
    beat       : 0..1;
    last       : boolean;
    write      : boolean;
    data       : Value;
    decerr     : boolean;
    flash      : boolean;
    lost       : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- requester and decode
  burst_open     : boolean;
  burst_address  : Address;
  burst_length   : Beats;
  burst_next     : 0..1;
  burst_rob      : RobIndex;
  burst_expected : RobIndex;
  burst_value    : Value;
  burst_place    : Place;
  next_sequence  : Sequence;
  open_requests  : 0..MAX_OPEN;
  decode         : array [0..1] of DispatchItem;
  decode_count   : 0..2;

  -- dispatch and banks
  credit         : array [Bank] of Credit;
  credit_wire    : array [Bank] of Credit;
  queue          : array [Bank] of array [Slot] of Piece;
  queue_count    : array [Bank] of Credit;
  tracked        : Address;
  memory         : Value;

  -- reorder buffer
  rob            : array [RobIndex] of Entry;
  rob_head       : RobIndex;
  rob_tail       : RobIndex;
  rob_free       : RobCount;

  -- power control and its environment
  control        : Control;
  supply_good    : boolean;
  off_request    : boolean;
  loss_flag      : boolean;
  bist_passed    : boolean;

  -- reference: tracked word in request order, responses in request order
  reference      : Value;
  expected       : array [RobIndex] of Expected;
  expected_head  : RobIndex;
  expected_count : RobCount;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

function line_of(a : Address) : Line;
begin
  switch a
  case 0, 1: return 0;
  case 2, 3: return 1;
  case 4, 5: return 2;
  case 6:    return 3;
  case 7, 8: return 4;
  else       return 5;
  end;
end;

function mapped(a : Address) : boolean;
begin
  return a != 6 & a != 9;
end;

function in_flash(a : Address) : boolean;
begin
  return a <= 5;
end;

function bank_of(a : Address) : Bank;
begin
  if a <= 1 then return 0; end;
  if a <= 5 then return 1; end;
  return 2;
end;

function switched(b : Bank) : boolean;
begin
  return b <= 1;
end;

function piece_beats(a : Address; remaining : Beats) : Beats;
begin
  if remaining = 2 & a < 9 then
    if line_of(a + 1) = line_of(a) then return 2; end;
  end;
  return 1;
end;

-- Starts at 2 and 4 repeat the case of 0 in another bank, and a two-beat
-- request from 8 repeats the overrun from 5. With power events only a
-- two-beat F0 piece, a crossing from F0 to F1 and a single RAM beat are kept.
function useful_start(a : Address; length : Beats) : boolean;
begin
  if SCOPE = SCOPE_POWER then
    return (a = 0 & length = 2) | a = 1 | (a = 7 & length = 1);
  end;
  return a != 2 & a != 4 & !(a = 8 & length = 2);
end;

-- ----------------------------------------------------------------------------
-- Power state
-- ----------------------------------------------------------------------------

function isolated() : boolean;
begin
  return control != ON & control != DRAIN;
end;

function bank_reset() : boolean;
begin
  return control = OFF | control = ON_SEQUENCE;
end;

function flash_open() : boolean;
begin
  return control = ON & !loss_flag;
end;

function target(a : Address) : Place;
begin
  if !mapped(a) then return LOCAL; end;
  if in_flash(a) & !flash_open() then return LOCAL; end;
  return bank_of(a);
end;

function bank_running(b : Bank) : boolean;
begin
  return !switched(b) | (supply_good & !bank_reset());
end;

function switched_owed() : boolean;
begin
  return exists e : RobIndex do
    rob[e].busy & (rob[e].owed[0] > 0 | rob[e].owed[1] > 0)
  end;
end;

function switched_credits_home() : boolean;
begin
  return credit[0] = HDR_DEPTH & credit[1] = HDR_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ready(e : RobIndex) : boolean;
begin
  return rob[e].busy & rob[e].pieces = 0;
end;

function owed_total(e : RobIndex) : 0..6;
var total : 0..6;
begin
  total := rob[e].local;
  for b : Bank do
    total := total + rob[e].owed[b];
  end;
  return total;
end;

-- Number of messages in flight that will answer entry e on behalf of bank b
function carriers(e : RobIndex; b : Bank) : 0..8;
var count : 0..8;
begin
  count := 0;
  for i : 0..1 do
    if i < decode_count then
      if decode[i].header & decode[i].bank = b then
        for k : 0..1 do
          if k < decode[i].beats & (decode[i].write ? k = 0 : true)
             & (decode[i].rob + k) % ROB_SIZE = e then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  for s : Slot do
    if s < queue_count[b] then
      for k : 0..1 do
        if k >= queue[b][s].returned & k < queue[b][s].beats
           & (queue[b][s].write ? k = 0 : true)
           & (queue[b][s].rob + k) % ROB_SIZE = e then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure copy_value(var target_value : Value; source_value : Value);
begin
  if isundefined(source_value) then
    undefine target_value;
  else
    target_value := source_value;
  end;
end;

procedure forget_flash();
begin
  if in_flash(tracked) then
    undefine memory;
    undefine reference;
  end;
end;

procedure push_decode(header : boolean; b : Bank; write : boolean;
                      a : Address; beats : Beats; e : RobIndex; v : Value);
begin
  assert decode_count < 2 "decode overflow";
  decode[decode_count].header  := header;
  decode[decode_count].bank    := b;
  decode[decode_count].write   := write;
  decode[decode_count].address := a;
  decode[decode_count].beats   := beats;
  decode[decode_count].rob     := e;
  decode[decode_count].value   := v;
  decode_count := decode_count + 1;
end;

procedure pop_decode();
begin
  if decode_count = 2 then
    decode[0] := decode[1];
  end;
  undefine decode[decode_count - 1];
  decode_count := decode_count - 1;
end;

procedure remove_piece(b : Bank; s : Slot);
begin
  for i : Slot do
    if i >= s & i + 1 < queue_count[b] then
      queue[b][i] := queue[b][i + 1];
    end;
  end;
  undefine queue[b][queue_count[b] - 1];
  queue_count[b] := queue_count[b] - 1;
end;

procedure close_burst();
begin
  burst_open := false;
  undefine burst_address;
  undefine burst_length;
  undefine burst_next;
  undefine burst_rob;
  undefine burst_expected;
  undefine burst_value;
  undefine burst_place;
end;

-- Decode of one write beat: a new piece takes its target now, a later beat
-- of a piece follows the piece's first beat.
procedure write_beat(k : 0..1);
var a : Address;
var place : Place;
var first : boolean;
begin
  a := burst_address + k;
  first := k = 0;
  if !first then
    first := line_of(a) != line_of(a - 1);
  end;
  if first then
    place := target(a);
    if place = LOCAL then
      rob[burst_rob].local := rob[burst_rob].local + 1;
      expected[burst_expected].decerr := true;
    else
      rob[burst_rob].owed[place] := rob[burst_rob].owed[place] + 1;
      push_decode(true, place, true, a, piece_beats(a, burst_length - k),
                  burst_rob, burst_value);
      if a = tracked then reference := burst_value; end;
    end;
    burst_place := place;
  elsif burst_place <= 2 then
    push_decode(false, burst_place, true, a, 1, burst_rob, burst_value);
    if a = tracked then reference := burst_value; end;
  end;

  if k = burst_length - 1 then
    rob[burst_rob].last_in := true;
    close_burst();
  else
    burst_next := k + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Data is followed at one word, chosen here: the second beat of the F0 line
-- (first piece of a crossing), the second F1 line (second piece of a
-- crossing within one bank) and the RAM line. With power events only the F0
-- word is followed.
ruleset word : 0..2 do
startstate "after core reset, VDD_SW good"
begin
  close_burst();
  next_sequence := 0;
  open_requests := 0;
  for i : 0..1 do undefine decode[i]; end;
  decode_count := 0;

  for b : Bank do
    credit[b] := HDR_DEPTH;
    credit_wire[b] := 0;
    for s : Slot do undefine queue[b][s]; end;
    queue_count[b] := 0;
  end;

  tracked := (word = 0 | SCOPE = SCOPE_POWER) ? 1 : ((word = 1) ? 4 : 7);
  undefine memory;
  undefine reference;
  if !in_flash(tracked) then
    memory := 0;
    reference := 0;
  end;

  for e : RobIndex do
    undefine rob[e];
    rob[e].busy := false;
    undefine expected[e];
  end;
  rob_head := 0;
  rob_tail := 0;
  rob_free := ROB_SIZE;
  expected_head := 0;
  expected_count := 0;

  control := OFF;
  supply_good := true;
  off_request := false;
  loss_flag := false;
  bist_passed := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Request port
-- ----------------------------------------------------------------------------

ruleset address : 0..8; write : boolean; length : Beats do
  rule "request accepted"
    useful_start(address, length) & !burst_open & decode_count = 0 & open_requests < MAX_OPEN
    & rob_free >= (write ? 1 : length)
  ==>
  var sequence : Sequence;
  var first : Beats;
  var place : Place;
  var e : RobIndex;
  var g : RobIndex;
  begin
    sequence := next_sequence;
    next_sequence := 1 - next_sequence;
    open_requests := open_requests + 1;

    if write then
      e := rob_tail;
      g := (expected_head + expected_count) % ROB_SIZE;
      clear rob[e];
      rob[e].busy := true;
      rob[e].write := true;
      rob[e].pieces := (piece_beats(address, length) = length) ? 1 : 2;
      undefine rob[e].data;
      clear expected[g];
      expected[g].sequence := sequence;
      expected[g].last := true;
      expected[g].write := true;
      expected[g].flash := in_flash(address);
      undefine expected[g].data;
      rob_tail := (rob_tail + 1) % ROB_SIZE;
      rob_free := rob_free - 1;
      expected_count := expected_count + 1;

      burst_open := true;
      burst_address := address;
      burst_length := length;
      burst_rob := e;
      burst_expected := g;
      burst_value := sequence + 1;
      write_beat(0);
    else
      first := piece_beats(address, length);
      for beat : 0..1 do
        if beat < length then
          e := (rob_tail + beat) % ROB_SIZE;
          g := (expected_head + expected_count + beat) % ROB_SIZE;
          place := target(address + beat);
          clear rob[e];
          rob[e].busy := true;
          rob[e].pieces := 1;
          undefine rob[e].data;
          if place = LOCAL then
            rob[e].local := 1;
          else
            rob[e].owed[place] := 1;
          end;
          clear expected[g];
          expected[g].sequence := sequence;
          expected[g].beat := beat;
          expected[g].last := beat = length - 1;
          expected[g].decerr := place = LOCAL;
          expected[g].flash := in_flash(address + beat);
          undefine expected[g].data;
          if place != LOCAL then
            if address + beat = tracked then
              copy_value(expected[g].data, reference);
            end;
          end;
        end;
      end;

      place := target(address);
      if place != LOCAL then
        push_decode(true, place, false, address, first, rob_tail, 0);
      end;
      if first < length then
        place := target(address + 1);
        if place != LOCAL then
          push_decode(true, place, false, address + 1, 1,
                      (rob_tail + 1) % ROB_SIZE, 0);
        end;
      end;
      rob_tail := (rob_tail + length) % ROB_SIZE;
      rob_free := rob_free - length;
      expected_count := expected_count + length;
    end;
  end;
end;

-- Later beats of a write may come after any gap, but they do come.
rule "next write beat accepted"
  burst_open & decode_count = 0
==>
begin
  write_beat(burst_next);
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

rule "dispatch"
  decode_count > 0 & (!decode[0].header | credit[decode[0].bank] > 0)
==>
var b : Bank;
var found : boolean;
begin
  b := decode[0].bank;
  if switched(b) & isolated() then
    error "piece or beat sent to an isolated bank";
  end;

  if decode[0].header then
    assert queue_count[b] < HDR_DEPTH "header queue overflow";
    credit[b] := credit[b] - 1;
    alias p : queue[b][queue_count[b]] do
      p.write    := decode[0].write;
      p.address  := decode[0].address;
      p.beats    := decode[0].beats;
      p.rob      := decode[0].rob;
      p.received := decode[0].write ? 1 : 0;
      p.returned := 0;
      p.value    := decode[0].value;
    end;
    queue_count[b] := queue_count[b] + 1;
  else
    found := false;
    for s : Slot do
      if !found & s < queue_count[b] then
        if queue[b][s].write & queue[b][s].received < queue[b][s].beats then
          queue[b][s].received := queue[b][s].received + 1;
          found := true;
        end;
      end;
    end;
    if !found then
      error "write beat for a piece that the bank does not hold";
    end;
  end;
  pop_decode();
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

-- A bank's return register writes its ROB entry at the next edge with no
-- queue in between, so serving a beat and writing the ROB are one step here.
procedure bank_writes_rob(b : Bank; e : RobIndex; write : boolean);
begin
  if !rob[e].busy then
    error "return for a free ROB entry";
  end;
  if rob[e].owed[b] = 0 then
    error "return for an entry that does not wait on this bank";
  end;
  if rob[e].write != write then
    error "return of the wrong kind for its entry";
  end;
  rob[e].owed[b] := rob[e].owed[b] - 1;
  rob[e].pieces := rob[e].pieces - 1;
end;

ruleset b : Bank; s : Slot do
  rule "bank serves a piece"
    s < queue_count[b] & (s = 0 | FAULT = FAULT_OVERTAKE) & bank_running(b)
    & (!queue[b][s].write | queue[b][s].received = queue[b][s].beats)
  ==>
  var k : BeatCount;
  var e : RobIndex;
  begin
    if switched(b) & isolated() then
      error "isolated bank serves a piece";
    end;
    alias p : queue[b][s] do
      if p.write then
        for i : 0..1 do
          if i < p.beats & p.address + i = tracked then
            memory := p.value;
          end;
        end;
        bank_writes_rob(b, p.rob, true);
        p.returned := p.beats;
      else
        k := p.returned;
        e := (p.rob + k) % ROB_SIZE;
        bank_writes_rob(b, e, false);
        undefine rob[e].data;
        if p.address + k = tracked then
          copy_value(rob[e].data, memory);
        end;
        p.returned := k + 1;
      end;
      if p.returned = p.beats then
        remove_piece(b, s);
        credit_wire[b] := credit_wire[b] + 1;
      end;
    end;
  end;
end;

ruleset b : Bank do
  rule "credit returned"
    credit_wire[b] > 0
  ==>
  begin
    if credit[b] = HDR_DEPTH then
      error "credit return beyond the counter's depth";
    end;
    credit[b] := credit[b] + 1;
    credit_wire[b] := credit_wire[b] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Local port and retirement
-- ----------------------------------------------------------------------------

ruleset e : RobIndex do
  rule "local port completes a piece"
    rob[e].busy & rob[e].local > 0
    & (!rob[e].write | rob[e].last_in | FAULT = FAULT_EARLY_ERROR)
  ==>
  begin
    rob[e].local := rob[e].local - 1;
    rob[e].pieces := rob[e].pieces - 1;
    rob[e].decerr := true;
    if !rob[e].write then
      rob[e].data := 0;
    end;
  end;
end;

rule "response beat taken"
  rob_free < ROB_SIZE & ready(rob_head)
==>
var e : RobIndex;
begin
  e := rob_head;
  assert expected_count > 0 "response with no request";
  alias x : expected[expected_head] do
    if rob[e].write != x.write then
      error "response of the wrong kind";
    end;
    if rob[e].write & !rob[e].last_in then
      error "write response before its last request beat";
    end;
    if rob[e].decerr & !x.decerr & !x.lost then
      error "DECERR on a request that was accepted into an open window";
    end;
    if !rob[e].decerr & x.decerr then
      error "OKAY on a piece decoded into a closed or unmapped window";
    end;
    if !rob[e].decerr & !rob[e].write & !isundefined(x.data) then
      if isundefined(rob[e].data) then
        error "read returned no data";
      elsif rob[e].data != x.data then
        error "read did not return the last write in request order";
      end;
    end;
    if x.last then
      open_requests := open_requests - 1;
    end;
  end;

  undefine rob[e];
  rob[e].busy := false;
  rob_head := (rob_head + 1) % ROB_SIZE;
  rob_free := rob_free + 1;
  undefine expected[expected_head];
  expected_head := (expected_head + 1) % ROB_SIZE;
  expected_count := expected_count - 1;

  -- States with an empty ROB differ only by rotation, so the pointers are
  -- brought back to 0 to keep one of them.
  if rob_free = ROB_SIZE then
    rob_head := 0;
    rob_tail := 0;
    expected_head := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Power controller
-- ----------------------------------------------------------------------------

rule "supply loss"
  !supply_good & !isolated()
==>
var moved : BeatCount;
var kept : 0..2;
begin
  control := OFF;
  loss_flag := true;
  bist_passed := false;

  for e : RobIndex do
    if rob[e].busy & FAULT != FAULT_NO_COMPLETION then
      moved := rob[e].owed[0] + rob[e].owed[1];
      rob[e].owed[0] := 0;
      rob[e].owed[1] := 0;
      rob[e].local := rob[e].local + moved;
    end;
  end;
  for i : RobIndex do
    if i < expected_count then
      if expected[(expected_head + i) % ROB_SIZE].flash then
        expected[(expected_head + i) % ROB_SIZE].lost := true;
      end;
    end;
  end;

  for b : Bank do
    if switched(b) then
      for s : Slot do undefine queue[b][s]; end;
      queue_count[b] := 0;
      credit[b] := HDR_DEPTH;
      if FAULT != FAULT_CREDIT_REFILL then
        credit_wire[b] := 0;
      end;
    end;
  end;

  -- drop what the decode still holds for the switched banks
  kept := 0;
  for i : 0..1 do
    if i < decode_count then
      if !switched(decode[i].bank) then
        decode[kept] := decode[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..1 do
    if i >= kept then
      undefine decode[i];
    end;
  end;
  decode_count := kept;
  if burst_open & FAULT != FAULT_KEEP_BEATS then
    if burst_place <= 1 then
      burst_place := DROPPED;
    end;
  end;
end;

rule "off request seen"
  control = ON & off_request & supply_good
==>
begin
  control := DRAIN;
end;

-- Isolation, bank reset and the acknowledge follow one cycle apart. The
-- switched banks hold nothing by then, so they are taken as one step.
rule "drain ends, off acknowledged"
  control = DRAIN & supply_good & switched_credits_home()
  & (!switched_owed() | FAULT = FAULT_DRAIN_CREDITS)
==>
begin
  for b : Bank do
    if switched(b) then
      assert queue_count[b] = 0 "switched bank reset with work in it";
    end;
  end;
  control := OFF;
end;

rule "on sequence starts"
  control = OFF & supply_good & !off_request
==>
begin
  control := ON_SEQUENCE;
end;

rule "on sequence ends, isolation released"
  control = ON_SEQUENCE & supply_good
==>
begin
  control := ON;
  bist_passed := false;
end;

-- The banks are still isolated, so a fall here is no loss.
rule "on sequence abandoned"
  control = ON_SEQUENCE & !supply_good
==>
begin
  control := OFF;
end;

-- ----------------------------------------------------------------------------
-- Software and regulator
-- ----------------------------------------------------------------------------

rule "supply falls"
  SCOPE = SCOPE_POWER & supply_good
==>
begin
  supply_good := false;
  forget_flash();
end;

-- pwr_sw_good is sampled every cycle, so a fall lasts until the controller
-- has seen it.
rule "supply returns"
  !supply_good & isolated()
==>
begin
  supply_good := true;
end;

rule "off request raised"
  SCOPE = SCOPE_POWER & !off_request
==>
begin
  off_request := true;
end;

-- Software holds the off request until the acknowledge.
rule "off request lowered"
  off_request & control = OFF
==>
begin
  off_request := false;
end;

-- The loss flag keeps the window closed while BIST runs, so the run is one
-- step.
rule "BIST passes on both flash-cache banks"
  loss_flag & control = ON & !bist_passed & !switched_owed()
==>
begin
  bist_passed := true;
  forget_flash();
end;

rule "loss flag cleared"
  loss_flag & control = ON & bist_passed
==>
begin
  loss_flag := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every owed answer has exactly one carrier"
  forall e : RobIndex do
    forall b : Bank do
      (rob[e].busy ? rob[e].owed[b] : 0) = carriers(e, b)
    end
  end;

invariant "pieces of an entry are owed, local or not yet decoded"
  forall e : RobIndex do
    rob[e].busy ->
      (owed_total(e) <= rob[e].pieces
       & (owed_total(e) = rob[e].pieces
          | (burst_open & burst_rob = e)))
  end;

invariant "credits are conserved"
  forall b : Bank do
    credit[b] + credit_wire[b] + queue_count[b] = HDR_DEPTH
  end;

invariant "ROB and reference agree on the number of open beats"
  ROB_SIZE - rob_free = expected_count;

invariant "an isolated switched bank holds no work"
  isolated() -> (queue_count[0] = 0 & queue_count[1] = 0);

invariant "the flash-cache window is closed while the loss flag is set"
  loss_flag -> !flash_open();

-- Moves of the design and of the requester's owed beats and response
-- handshake, without any input change.
function design_can_move() : boolean;
begin
  if burst_open & decode_count = 0 then return true; end;
  if decode_count > 0 then
    if !decode[0].header | credit[decode[0].bank] > 0 then return true; end;
  end;
  for b : Bank do
    if credit_wire[b] > 0 then return true; end;
    if queue_count[b] > 0 & bank_running(b) then
      if !queue[b][0].write | queue[b][0].received = queue[b][0].beats then
        return true;
      end;
    end;
  end;
  for e : RobIndex do
    if rob[e].busy & rob[e].local > 0 & (!rob[e].write | rob[e].last_in) then
      return true;
    end;
  end;
  if rob_free < ROB_SIZE then
    if ready(rob_head) then return true; end;
  end;
  if !supply_good & !isolated() then return true; end;
  if control = DRAIN & switched_credits_home() & !switched_owed() then
    return true;
  end;
  return false;
end;

invariant "owed work can always move without help"
  open_requests > 0 -> design_can_move();

liveness "every accepted request is answered"
  open_requests = 0;
