-- ======================================================================
-- pipeline.m
-- Slice match pipeline, cycle by cycle
-- ======================================================================

-- ======================================================================
-- Sizes
-- ======================================================================

const
  KEY_COUNT     : 3;
  WAY_COUNT     : 2;
  SLOT_COUNT    : 2;
  OFFSET_COUNT  : 2;
  REQUEST_COUNT : 10;
  RADIX         : 7;
  VALUE_MAX     : 4095;

  -- Known-bad variants are set by making one of these false. The
  -- checked model has all three true.
  BYPASS        : true;
  FORWARDING    : true;
  READOUT_WAITS : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Key          : 0..KEY_COUNT-1;
  Way          : 0..WAY_COUNT-1;
  WaySearch    : 0..WAY_COUNT;
  Slot         : 0..SLOT_COUNT-1;
  SlotSearch   : 0..SLOT_COUNT;
  Offset       : 0..OFFSET_COUNT-1;
  LineTotal    : 1..OFFSET_COUNT;
  OperandTotal : 1..3;
  Count        : 0..3;
  Code         : 1..RADIX-1;
  Value        : 0..VALUE_MAX;
  RequestId    : 0..REQUEST_COUNT-1;

  EntryState  : enum { PARKED, POSTED, CANCELLED };
  RequestKind : enum { FRAGMENT, POST, CANCEL, RELEASE };
  Action      : enum { COMBINE, PARK, SPILL, POST_HIT, POST_NEW, CANCEL_HIT, RELEASE_HIT, MISS };
  Reason      : enum { REASON_NONE, REASON_NO_WAY, REASON_NO_SLOT, REASON_CANCELLED };

  -- Buffer access of one beat. The line is read on the issue edge and
  -- written back three edges later, or written once on the issue edge.
  Access : enum {
    NO_ACCESS,
    WRITE_FIRST,
    ADD_BACK,
    ADD_OUT,
    PASS_OUT,
    SPILL_OUT,
    READ_RESULT,
    READ_SPILL
  };

  Word : record
    key   : Key;
    slot  : Slot;
    state : EntryState;
  end;

  Entry : record
    valid : boolean;
    word  : Word;
  end;

  Step : record
    busy     : boolean;
    key      : Key;
    way      : Way;
    posted   : boolean;
    lines    : LineTotal;
    operands : OperandTotal;
    count    : array [Offset] of Count;
    sent     : array [Offset] of boolean;
  end;

  View : record
    ways  : array [Way] of Entry;
    steps : array [Slot] of Step;
  end;

  Request : record
    kind   : RequestKind;
    key    : Key;
    offset : Offset;
    code   : Code;
  end;

  Decision : record
    action     : Action;
    way        : Way;
    slot       : Slot;
    evict      : boolean;
    evict_way  : Way;
    evict_slot : Slot;
    access     : Access;
    reason     : Reason;
    last       : boolean;
    readout    : array [Offset] of Access;
  end;

  InputStage : record
    full    : boolean;
    request : Request;
  end;

  ReadStage : record
    full    : boolean;
    request : Request;
    rdata   : array [Way] of Word;
  end;

  DecisionStage : record
    full      : boolean;
    request   : Request;
    decision  : Decision;
    committed : boolean;
    pending   : array [Offset] of Access;
    expect    : array [Offset] of Value;
  end;

  Beat : record
    full   : boolean;
    access : Access;
    slot   : Slot;
    offset : Offset;
    code   : Code;
    value  : Value;
    expect : Value;
    last   : boolean;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- committed tables: valid and slot flops, match table words
  table     : View;
  buffer    : array [Slot] of array [Offset] of Value;

  -- sequential reference of the line sums
  reference : array [Slot] of array [Offset] of Value;

  -- requests
  issued    : array [RequestId] of boolean;
  input     : InputStage;

  -- match pipeline
  e3        : InputStage;
  e4        : ReadStage;
  e5        : DecisionStage;

  -- buffer access, adder stage, adder output
  b1        : Beat;
  a1        : Beat;
  a2        : Beat;

-- ======================================================================
-- Requests
-- ======================================================================

function LinesOf(k : Key) : LineTotal;
begin
  return 1;
end;

function OperandsOf(k : Key) : OperandTotal;
begin
  if k = 0 then return 3; else return 1; end;
end;

-- Key 0 is posted and has three operands on one line, key 1 is never
-- posted and parks two lines, key 2 is posted with a single operand.
-- Key 0 may also be cancelled and then released.
function RequestOf(id : RequestId) : Request;
var r : Request;
begin
  if id >= 8 then
    r.kind := (id = 8 ? CANCEL : RELEASE);
    r.key := 0;
    r.offset := 0;
    undefine r.code;
  elsif id = 0 | id = 6 then
    r.kind := POST;
    r.key := (id = 0 ? 0 : 2);
    r.offset := 0;
    undefine r.code;
  else
    r.kind := FRAGMENT;
    r.code := (id < 6 ? id : 6);
    if id <= 3 then
      r.key := 0;
      r.offset := 0;
    elsif id <= 5 then
      r.key := 1;
      r.offset := id - 4;
    else
      r.key := 2;
      r.offset := 0;
    end;
  end;
  return r;
end;

-- Operands of one line arrive in code order.
function Ready(id : RequestId) : boolean;
begin
  if id = 2 | id = 3 | id = 5 | id = 9 then return issued[id - 1]; end;
  return true;
end;

-- ======================================================================
-- Sums
-- ======================================================================

-- A sum is coded as the sequence of its operands, so a lost, repeated or
-- reordered operand gives another value.
function Sum(partial : Value; code : Code) : Value;
begin
  assert partial * RADIX + code <= VALUE_MAX "sum out of range";
  return partial * RADIX + code;
end;

-- ======================================================================
-- Table search
-- ======================================================================

function HitWay(v : View; k : Key) : WaySearch;
begin
  for w : Way do
    if v.ways[w].valid then
      if v.ways[w].word.key = k then return w; end;
    end;
  end;
  return WAY_COUNT;
end;

function FreeWay(v : View) : WaySearch;
begin
  for w : Way do
    if !v.ways[w].valid then return w; end;
  end;
  return WAY_COUNT;
end;

function ParkedWay(v : View) : WaySearch;
begin
  for w : Way do
    if v.ways[w].valid then
      if v.ways[w].word.state = PARKED then return w; end;
    end;
  end;
  return WAY_COUNT;
end;

function FreeSlot(v : View) : SlotSearch;
begin
  for n : Slot do
    if !v.steps[n].busy then return n; end;
  end;
  return SLOT_COUNT;
end;

function ParkedSlot(v : View) : SlotSearch;
begin
  for n : Slot do
    if v.steps[n].busy then
      if !v.steps[n].posted then return n; end;
    end;
  end;
  return SLOT_COUNT;
end;

function OtherLinesSent(s : Step; o : Offset) : boolean;
begin
  return forall p : Offset do p = o | p >= s.lines | s.sent[p] end;
end;

-- ======================================================================
-- Decision, shared by the pipeline and the reference
-- ======================================================================

function Decide(v : View; r : Request) : Decision;
var d : Decision;
    w : WaySearch;
    n : SlotSearch;
    count : Count;
    done : boolean;
begin
  clear d;
  d.reason := REASON_NONE;
  w := HitWay(v, r.key);

  if r.kind = FRAGMENT then
    if w != WAY_COUNT then
      if v.ways[w].word.state = CANCELLED then
        d.action := SPILL;
        d.way := w;
        d.access := SPILL_OUT;
        d.reason := REASON_CANCELLED;
        return d;
      end;
      n := v.ways[w].word.slot;
      d.action := COMBINE;
      d.way := w;
      d.slot := n;
      count := v.steps[n].count[r.offset];
      if v.steps[n].posted then
        assert r.offset < v.steps[n].lines "fragment above frag_count";
        assert !v.steps[n].sent[r.offset] "surplus operand";
        if count + 1 = v.steps[n].operands then
          d.access := (count = 0 ? PASS_OUT : ADD_OUT);
          d.last := OtherLinesSent(v.steps[n], r.offset);
        else
          d.access := (count = 0 ? WRITE_FIRST : ADD_BACK);
        end;
      else
        d.access := (count = 0 ? WRITE_FIRST : ADD_BACK);
      end;
    else
      w := FreeWay(v);
      n := FreeSlot(v);
      if w = WAY_COUNT then
        d.action := SPILL;
        d.access := SPILL_OUT;
        d.reason := REASON_NO_WAY;
      elsif n = SLOT_COUNT then
        d.action := SPILL;
        d.access := SPILL_OUT;
        d.reason := REASON_NO_SLOT;
      else
        d.action := PARK;
        d.way := w;
        d.slot := n;
        d.access := WRITE_FIRST;
      end;
    end;
    return d;
  end;

  -- commands: a cancel spills every line holding operands
  if r.kind = CANCEL then
    if w = WAY_COUNT then
      d.action := MISS;
    elsif v.ways[w].word.state != POSTED then
      d.action := MISS;
    else
      n := v.ways[w].word.slot;
      d.action := CANCEL_HIT;
      d.way := w;
      d.slot := n;
      for o : Offset do
        if v.steps[n].count[o] > 0 then d.readout[o] := READ_SPILL; end;
      end;
    end;
    return d;
  end;
  if r.kind = RELEASE then
    if w = WAY_COUNT then
      d.action := MISS;
    elsif v.ways[w].word.state != CANCELLED then
      d.action := MISS;
    else
      d.action := RELEASE_HIT;
      d.way := w;
    end;
    return d;
  end;

  -- post on a parked step: lines already complete leave as results
  if w != WAY_COUNT then
    assert v.ways[w].word.state = PARKED "second post of a key";
    n := v.ways[w].word.slot;
    d.action := POST_HIT;
    d.way := w;
    d.slot := n;
    done := true;
    for o : Offset do
      if o < LinesOf(r.key) then
        assert v.steps[n].count[o] <= OperandsOf(r.key) "surplus operand while parked";
        if v.steps[n].count[o] = OperandsOf(r.key) then
          d.readout[o] := READ_RESULT;
        else
          done := false;
        end;
      else
        assert v.steps[n].count[o] = 0 "parked line above frag_count";
      end;
    end;
    d.last := done;
    return d;
  end;

  -- post that misses, evicting a parked step when out of ways or slots
  d.action := POST_NEW;
  w := FreeWay(v);
  n := FreeSlot(v);
  if w = WAY_COUNT then
    w := ParkedWay(v);
    assert w != WAY_COUNT "post waits";
    d.evict := true;
    d.evict_way := w;
    d.evict_slot := v.ways[w].word.slot;
    if n = SLOT_COUNT | d.evict_slot < n then n := d.evict_slot; end;
  elsif n = SLOT_COUNT then
    n := ParkedSlot(v);
    assert n != SLOT_COUNT "post waits";
    d.evict := true;
    d.evict_slot := n;
    d.evict_way := v.steps[n].way;
  end;
  d.way := w;
  d.slot := n;
  if d.evict then
    for o : Offset do
      if v.steps[d.evict_slot].count[o] > 0 then d.readout[o] := READ_SPILL; end;
    end;
  end;
  return d;
end;

procedure FreeStep(var v : View; w : Way; n : Slot);
begin
  v.ways[w].valid := false;
  undefine v.ways[w].word;
  v.steps[n].busy := false;
  undefine v.steps[n].key;
  undefine v.steps[n].way;
  undefine v.steps[n].posted;
  undefine v.steps[n].lines;
  undefine v.steps[n].operands;
  undefine v.steps[n].count;
  undefine v.steps[n].sent;
end;

procedure AllocateStep(var v : View; w : Way; n : Slot; k : Key; posted : boolean);
begin
  assert !v.ways[w].valid "way taken twice";
  assert !v.steps[n].busy "slot taken twice";
  v.ways[w].valid := true;
  v.ways[w].word.key := k;
  v.ways[w].word.slot := n;
  v.ways[w].word.state := (posted ? POSTED : PARKED);
  v.steps[n].busy := true;
  v.steps[n].key := k;
  v.steps[n].way := w;
  v.steps[n].posted := posted;
  if posted then
    v.steps[n].lines := LinesOf(k);
    v.steps[n].operands := OperandsOf(k);
  else
    undefine v.steps[n].lines;
    undefine v.steps[n].operands;
  end;
  for o : Offset do
    v.steps[n].count[o] := 0;
    v.steps[n].sent[o] := false;
  end;
end;

procedure Apply(var v : View; d : Decision; r : Request);
var n : Slot;
begin
  if d.action = COMBINE then
    n := d.slot;
    if d.access = ADD_OUT | d.access = PASS_OUT then
      v.steps[n].count[r.offset] := 0;
      v.steps[n].sent[r.offset] := true;
      if d.last then FreeStep(v, d.way, n); end;
    else
      v.steps[n].count[r.offset] := v.steps[n].count[r.offset] + 1;
    end;
  elsif d.action = PARK then
    AllocateStep(v, d.way, d.slot, r.key, false);
    v.steps[d.slot].count[r.offset] := 1;
  elsif d.action = POST_HIT then
    n := d.slot;
    v.ways[d.way].word.state := POSTED;
    v.steps[n].posted := true;
    v.steps[n].lines := LinesOf(r.key);
    v.steps[n].operands := OperandsOf(r.key);
    for o : Offset do
      if d.readout[o] = READ_RESULT then
        v.steps[n].count[o] := 0;
        v.steps[n].sent[o] := true;
      end;
    end;
    if d.last then FreeStep(v, d.way, n); end;
  elsif d.action = POST_NEW then
    if d.evict then FreeStep(v, d.evict_way, d.evict_slot); end;
    AllocateStep(v, d.way, d.slot, r.key, true);
  elsif d.action = CANCEL_HIT then
    FreeStep(v, d.way, d.slot);
    v.ways[d.way].valid := true;
    v.ways[d.way].word.key := r.key;
    v.ways[d.way].word.state := CANCELLED;
  elsif d.action = RELEASE_HIT then
    v.ways[d.way].valid := false;
    undefine v.ways[d.way].word;
  end;
end;

-- Only the valid flops change when a step retires, so the match table
-- macros are written just when an entry is made or changes state.
function WritesTable(d : Decision) : boolean;
begin
  return d.action = PARK | d.action = POST_HIT | d.action = POST_NEW | d.action = CANCEL_HIT;
end;

-- ======================================================================
-- Buffer accesses
-- ======================================================================

function UsesPort(x : Access) : boolean;
begin
  return x = WRITE_FIRST | x = ADD_BACK | x = ADD_OUT | x = READ_RESULT | x = READ_SPILL;
end;

function UsesLanes(x : Access) : boolean;
begin
  return x = ADD_BACK | x = ADD_OUT;
end;

function IsReadout(x : Access) : boolean;
begin
  return x = READ_RESULT | x = READ_SPILL;
end;

function Leaves(x : Access) : boolean;
begin
  return x = ADD_OUT | x = PASS_OUT | x = SPILL_OUT | x = READ_RESULT | x = READ_SPILL;
end;

function WritesBack(b : Beat) : boolean;
begin
  return b.full & b.access = ADD_BACK;
end;

function FirstPending(e : DecisionStage) : Offset;
begin
  for o : Offset do
    if e.pending[o] != NO_ACCESS then return o; end;
  end;
  error "no readout pending";
end;

function PendingCount(e : DecisionStage) : 0..OFFSET_COUNT;
var count : 0..OFFSET_COUNT;
begin
  count := 0;
  for o : Offset do
    if e.pending[o] != NO_ACCESS then count := count + 1; end;
  end;
  return count;
end;

-- The access that the decision stage issues on the next edge.
function NextAccess() : Access;
begin
  if !e5.committed & (e5.decision.action = COMBINE | e5.decision.action = PARK
                      | e5.decision.action = SPILL) then
    return e5.decision.access;
  end;
  if PendingCount(e5) = 0 then return NO_ACCESS; end;
  return e5.pending[FirstPending(e5)];
end;

-- Stalls of the decision stage: the buffer port is taken by a write-back,
-- the adder lanes hold the previous combining beat for a second cycle, or
-- a readout would pass a write-back still in flight.
function CanIssue(x : Access) : boolean;
begin
  if UsesPort(x) & WritesBack(a2) then return false; end;
  if UsesLanes(x) & b1.full then
    if UsesLanes(b1.access) then return false; end;
  end;
  if READOUT_WAITS & IsReadout(x) & (WritesBack(b1) | WritesBack(a1) | WritesBack(a2)) then
    return false;
  end;
  return true;
end;

function LineAlive(n : Slot; o : Offset) : boolean;
begin
  if !table.steps[n].busy then return false; end;
  return table.steps[n].count[o] > 0;
end;

-- ======================================================================
-- Observed table at the decision stage
-- ======================================================================

-- Valid and slot flops are read live. Words come from the read data of
-- the E4 edge, refreshed while the request is held.
function Observed() : View;
var v : View;
begin
  v := table;
  for w : Way do
    if v.ways[w].valid then
      v.ways[w].word := e4.rdata[w];
    else
      undefine v.ways[w].word;
    end;
  end;
  return v;
end;

procedure ReadTable();
begin
  for w : Way do
    if table.ways[w].valid then
      e4.rdata[w] := table.ways[w].word;
    else
      undefine e4.rdata[w];
    end;
  end;
end;

-- ======================================================================
-- Commit and the reference
-- ======================================================================

procedure Commit();
var d : Decision;
    r : Request;
    n : Slot;
    o : Offset;
begin
  d := e5.decision;
  r := e5.request;
  assert Decide(table, r) = d "decision differs from the sequential reference";

  -- expected sums, taken from the reference in request order
  if d.action = COMBINE | d.action = PARK then
    n := d.slot;
    o := r.offset;
    if d.access = WRITE_FIRST then
      reference[n][o] := r.code;
      e5.expect[o] := r.code;
    elsif d.access = ADD_BACK then
      reference[n][o] := Sum(reference[n][o], r.code);
      e5.expect[o] := reference[n][o];
    elsif d.access = ADD_OUT then
      e5.expect[o] := Sum(reference[n][o], r.code);
      undefine reference[n][o];
    else
      e5.expect[o] := r.code;
    end;
  elsif d.action = SPILL then
    e5.expect[r.offset] := r.code;
  elsif d.action = POST_HIT | d.action = POST_NEW | d.action = CANCEL_HIT then
    n := (d.evict ? d.evict_slot : d.slot);
    for p : Offset do
      if d.readout[p] != NO_ACCESS then
        e5.expect[p] := reference[n][p];
        undefine reference[n][p];
      end;
    end;
  end;

  Apply(table, d, r);
  e5.committed := true;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate "start"
begin
  undefine table;
  for w : Way do
    table.ways[w].valid := false;
  end;
  for n : Slot do
    table.steps[n].busy := false;
  end;
  undefine buffer;
  undefine reference;
  for id : RequestId do issued[id] := false; end;
  input.full := false;
  undefine input.request;
  e3.full := false;
  undefine e3.request;
  e4.full := false;
  undefine e4.request;
  undefine e4.rdata;
  e5.full := false;
  undefine e5.request;
  undefine e5.decision;
  undefine e5.committed;
  undefine e5.pending;
  undefine e5.expect;
  undefine b1;
  b1.full := false;
  a1 := b1;
  a2 := b1;
end;

-- ======================================================================
-- Request arrival
-- ======================================================================

-- Requests reach the slice input in any order and at any time.
ruleset id : RequestId do
  rule "request arrives"
    !input.full & !issued[id] & Ready(id)
  ==>
  begin
    issued[id] := true;
    input.full := true;
    input.request := RequestOf(id);
  end;
end;

function Finished() : boolean;
begin
  return (forall id : RequestId do issued[id] end)
       & !input.full & !e3.full & !e4.full & !e5.full
       & !b1.full & !a1.full & !a2.full;
end;

-- ======================================================================
-- Clock
-- ======================================================================

rule "clock edge"
  !Finished()
==>
var access       : Access;
    issue        : boolean;
    commit       : boolean;
    e5_frees     : boolean;
    table_write  : boolean;
    decide       : boolean;
    load_e4      : boolean;
    load_e3      : boolean;
    view         : View;
    decision     : Decision;
    sum_in       : Value;
    next_a1      : Beat;
    beat         : Beat;
    o            : Offset;
    empty        : Beat;
begin
  -- stage control
  issue := false;
  commit := false;
  e5_frees := false;
  access := NO_ACCESS;
  if e5.full then
    access := NextAccess();
    issue := CanIssue(access);
    commit := issue & !e5.committed;
    if issue then
      if access = NO_ACCESS then
        e5_frees := true;
      elsif IsReadout(access) then
        e5_frees := PendingCount(e5) = 1;
      else
        e5_frees := true;
      end;
    end;
  end;
  table_write := commit & WritesTable(e5.decision);
  decide := e4.full & (!e5.full | e5_frees);

  -- A table write takes the macro port, so no lookup reads on that edge.
  load_e4 := e3.full & (!e4.full | decide) & !table_write;
  load_e3 := input.full & (!e3.full | load_e4);

  cover "lookup held by a table write" e3.full & (!e4.full | decide) & table_write;
  cover "decision takes the bypass" decide & commit & WritesTable(e5.decision);
  cover "fragment decided behind its cancel"
    decide & commit & e5.decision.action = CANCEL_HIT & e4.request.kind = FRAGMENT;

  -- decision on the read data, with the bypass from E5
  if decide then
    view := Observed();
    if BYPASS & commit then
      Apply(view, e5.decision, e5.request);
    end;
    decision := Decide(view, e4.request);
  end;

  -- adder output: write-back or data output
  if a2.full then
    if a2.access = ADD_BACK then
      assert a2.value = a2.expect "write-back differs from the reference";
      if LineAlive(a2.slot, a2.offset) then
        buffer[a2.slot][a2.offset] := a2.value;
      else
        undefine buffer[a2.slot][a2.offset];
      end;
    elsif Leaves(a2.access) then
      assert a2.value = a2.expect "output beat differs from the reference";
    end;
  end;

  -- adder input, forwarded from the adder output for the same line
  next_a1 := b1;
  if b1.full & UsesLanes(b1.access) then
    sum_in := b1.value;
    if FORWARDING & WritesBack(a2) then
      if a2.slot = b1.slot & a2.offset = b1.offset then
        sum_in := a2.value;
      end;
    end;
    next_a1.value := Sum(sum_in, b1.code);
  end;
  a2 := a1;
  a1 := next_a1;

  -- decision stage issues one access
  undefine empty;
  empty.full := false;
  b1 := empty;
  if issue then
    if commit then
      Commit();
      if e4.full & !decide & table_write & BYPASS then
        cover "held read data refreshed" true;
        ReadTable();
      end;
    end;
    if access != NO_ACCESS then
      beat := empty;
      beat.full := true;
      beat.access := access;
      beat.last := false;
      if IsReadout(access) then
        o := FirstPending(e5);
        beat.slot := (e5.decision.evict ? e5.decision.evict_slot : e5.decision.slot);
        beat.offset := o;
        beat.expect := e5.expect[o];
        beat.value := buffer[beat.slot][o];
        undefine buffer[beat.slot][o];
        beat.last := e5.decision.last & PendingCount(e5) = 1;
        e5.pending[o] := NO_ACCESS;
      else
        o := e5.request.offset;
        beat.slot := e5.decision.slot;
        beat.offset := o;
        beat.code := e5.request.code;
        beat.expect := e5.expect[o];
        beat.last := e5.decision.last;
        if access = WRITE_FIRST then
          buffer[beat.slot][o] := e5.request.code;
          beat.value := e5.request.code;
        elsif UsesLanes(access) then
          beat.value := buffer[beat.slot][o];
          if access = ADD_OUT then undefine buffer[beat.slot][o]; end;
        else
          beat.value := e5.request.code;
          undefine beat.slot;
        end;
      end;
      b1 := beat;
    end;
    if e5_frees then
      e5.full := false;
      undefine e5.request;
      undefine e5.decision;
      undefine e5.committed;
      undefine e5.pending;
      undefine e5.expect;
    end;
  end;

  -- E4 to E5
  if decide then
    e5.full := true;
    e5.request := e4.request;
    e5.decision := decision;
    e5.committed := false;
    e5.pending := decision.readout;
    undefine e5.expect;
    e4.full := false;
    undefine e4.request;
    undefine e4.rdata;
  end;

  -- E3 to E4, reading both way macros
  if load_e4 then
    e4.full := true;
    e4.request := e3.request;
    ReadTable();
    e3.full := false;
    undefine e3.request;
  end;

  -- input to E3
  if load_e3 then
    e3.full := true;
    e3.request := input.request;
    input.full := false;
    undefine input.request;
  end;
end;

rule "quiet"
  Finished()
==>
begin
end;

-- ======================================================================
-- Ownership
-- ======================================================================

invariant "entry owns its slot"
  forall w : Way do
    (table.ways[w].valid & table.ways[w].word.state != CANCELLED)
    -> (table.steps[table.ways[w].word.slot].busy
        & table.steps[table.ways[w].word.slot].key = table.ways[w].word.key
        & table.steps[table.ways[w].word.slot].way = w
        & table.steps[table.ways[w].word.slot].posted = (table.ways[w].word.state = POSTED))
  end;

invariant "slot owned once"
  forall n : Slot do
    table.steps[n].busy
    -> (table.ways[table.steps[n].way].valid
        & table.ways[table.steps[n].way].word.state != CANCELLED
        & table.ways[table.steps[n].way].word.slot = n)
  end;

invariant "key held once"
  forall w : Way do forall v : Way do
    (w != v & table.ways[w].valid & table.ways[v].valid)
    -> table.ways[w].word.key != table.ways[v].word.key
  end end;

-- ======================================================================
-- Data
-- ======================================================================

invariant "quiet buffer equals the reference"
  Finished()
  -> forall n : Slot do forall o : Offset do
       LineAlive(n, o) -> buffer[n][o] = reference[n][o]
     end end;

-- ======================================================================
-- Reached cases
-- ======================================================================

cover "forwarded sum"
  b1.full & UsesLanes(b1.access) & WritesBack(a2)
  & a2.slot = b1.slot & a2.offset = b1.offset;

cover "readout waits for a write-back"
  e5.full & IsReadout(NextAccess()) & (WritesBack(b1) | WritesBack(a1) | WritesBack(a2));

cover "eviction reads two lines"
  e5.full & PendingCount(e5) = 2 & e5.decision.evict;

cover "post sends a parked line"
  e5.full & e5.decision.action = POST_HIT & PendingCount(e5) > 0;

cover "cancel spills a line"
  e5.full & e5.decision.action = CANCEL_HIT & PendingCount(e5) > 0;

cover "fragment of a cancelled key spilled"
  e5.full & e5.decision.reason = REASON_CANCELLED;

cover "release frees a way"
  e5.full & e5.decision.action = RELEASE_HIT;

-- ======================================================================
-- Progress
-- ======================================================================

liveness "requests always retire"
  Finished();
