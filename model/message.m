-- ======================================================================
-- message.m
-- Match protocol of one slice, message level
-- ======================================================================

-- ======================================================================
-- Sizes
-- ======================================================================

const
  KEY_COUNT         : 3;
  SET_COUNT         : 2;
  WAY_COUNT         : 2;
  SLOT_COUNT        : 2;
  OFFSET_COUNT      : 2;
  OPERAND_MAX       : 2;
  OUTPUT_DEPTH      : 2;
  SCHEDULER_ENTRIES : 2;
  CREDIT_MAX        : 16;

  -- Known-bad rules, false in the checked model. The first makes a post
  -- wait on a parked step instead of evicting it, the second lets
  -- firmware release a key right after its cancel.
  POST_WAITS_ON_PARKED : false;
  RELEASE_AT_ONCE      : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  Key          : 0..KEY_COUNT-1;
  SetIndex     : 0..SET_COUNT-1;
  Way          : 0..WAY_COUNT-1;
  WaySearch    : 0..WAY_COUNT;
  Slot         : 0..SLOT_COUNT-1;
  SlotSearch   : 0..SLOT_COUNT;
  Offset       : 0..OFFSET_COUNT-1;
  LineTotal    : 1..OFFSET_COUNT;
  Operand      : 0..OPERAND_MAX-1;
  OperandCount : 0..OPERAND_MAX;
  SendCount    : 0..2;
  Credit       : 0..SCHEDULER_ENTRIES;
  Depth        : 0..OUTPUT_DEPTH;
  Position     : 0..OUTPUT_DEPTH-1;
  RecordDepth  : 0..KEY_COUNT;
  RecordIndex  : 0..KEY_COUNT-1;
  Copies       : 0..8;

  EntryState : enum { PARKED, POSTED, CANCELLED };
  Kind       : enum { RESULT, SPILL_FRAG, SPILL_LINE };
  Reason     : enum { REASON_NO_WAY, REASON_NO_SLOT, REASON_CANCELLED };
  Cause      : enum { CAUSE_EVICTED, CAUSE_CANCELLED };
  Command    : enum { CANCEL, RELEASE };

  Operands : array [Operand] of boolean;

  Entry : record
    valid : boolean;
    key   : Key;
    slot  : Slot;
    state : EntryState;
  end;

  Line : record
    count    : OperandCount;
    operands : Operands;
    sent     : boolean;
  end;

  Step : record
    busy   : boolean;
    key    : Key;
    way    : Way;
    posted : boolean;
    lines  : array [Offset] of Line;
  end;

  Beat : record
    kind     : Kind;
    key      : Key;
    offset   : Offset;
    operands : Operands;
    last     : boolean;
    reason   : Reason;
    cause    : Cause;
  end;

  CommandPort : record
    full : boolean;
    op   : Command;
    key  : Key;
  end;

  PostPort : record
    full : boolean;
    key  : Key;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- key placement, fixed by the start state
  layout : 0..1;

  -- slice
  table : array [SetIndex] of array [Way] of Entry;
  steps : array [Slot] of Step;

  -- senders and firmware
  sent           : array [Key] of array [Offset] of array [Operand] of boolean;
  post_issued    : array [Key] of boolean;
  post_accepted  : array [Key] of boolean;
  spilled        : array [Key] of boolean;
  cancel_issued  : array [Key] of boolean;
  release_issued : array [Key] of boolean;
  post_port      : PostPort;
  command_port   : CommandPort;

  -- data output and its consumer
  output           : array [Position] of Beat;
  output_count     : Depth;
  accounted        : array [Key] of array [Offset] of array [Operand] of boolean;
  results_accepted : array [Key] of 0..OFFSET_COUNT;
  completed        : array [Key] of boolean;

  -- release engine and transmit scheduler
  records          : array [RecordIndex] of Key;
  record_count     : RecordDepth;
  head_issued      : SendCount;
  descriptors      : array [Key] of SendCount;
  credits          : Credit;
  scheduler_busy   : Credit;
  scheduler_free   : Credit;

-- ======================================================================
-- Keys
-- ======================================================================

function LinesOf(k : Key) : LineTotal;
begin
  if k = 0 then return 2; else return 1; end;
end;

function OperandsOf(k : Key) : OperandCount;
begin
  if k = 0 then return 1; else return 2; end;
end;

function SendsOf(k : Key) : SendCount;
begin
  if k = 0 then return 2; elsif k = 1 then return 1; else return 0; end;
end;

-- Layout 0 puts every key on set 0, so ways are the scarce resource.
-- Layout 1 moves key 2 to set 1, so slots run out before ways.
function SetOf(k : Key) : SetIndex;
begin
  if k = 2 & layout = 1 then return 1; else return 0; end;
end;

function Contributed(k : Key; o : Offset; i : Operand) : boolean;
begin
  return o < LinesOf(k) & i < OperandsOf(k);
end;

-- ======================================================================
-- Table and slot search
-- ======================================================================

function HitWay(s : SetIndex; k : Key) : WaySearch;
begin
  for w : Way do
    if table[s][w].valid & table[s][w].key = k then return w; end;
  end;
  return WAY_COUNT;
end;

function FreeWay(s : SetIndex) : WaySearch;
begin
  for w : Way do
    if !table[s][w].valid then return w; end;
  end;
  return WAY_COUNT;
end;

function ParkedWay(s : SetIndex) : WaySearch;
begin
  for w : Way do
    if table[s][w].valid & table[s][w].state = PARKED then return w; end;
  end;
  return WAY_COUNT;
end;

function FreeSlot() : SlotSearch;
begin
  for n : Slot do
    if !steps[n].busy then return n; end;
  end;
  return SLOT_COUNT;
end;

function ParkedSlot() : SlotSearch;
begin
  for n : Slot do
    if steps[n].busy & !steps[n].posted then return n; end;
  end;
  return SLOT_COUNT;
end;

function LinesHolding(n : Slot) : Depth;
var count : Depth;
begin
  count := 0;
  for o : Offset do
    if steps[n].lines[o].count > 0 then count := count + 1; end;
  end;
  return count;
end;

function OutputRoom() : Depth;
begin
  return OUTPUT_DEPTH - output_count;
end;

-- ======================================================================
-- Output
-- ======================================================================

procedure Emit(b : Beat);
begin
  assert output_count < OUTPUT_DEPTH "output overrun";
  output[output_count] := b;
  output_count := output_count + 1;
end;

procedure EmitFragment(k : Key; o : Offset; i : Operand; r : Reason);
var b : Beat;
begin
  b.kind := SPILL_FRAG;
  b.key := k;
  b.offset := o;
  for j : Operand do b.operands[j] := (j = i); end;
  b.last := false;
  b.reason := r;
  undefine b.cause;
  Emit(b);
end;

procedure EmitLine(n : Slot; o : Offset; kind : Kind; c : Cause);
var b : Beat;
begin
  b.kind := kind;
  b.key := steps[n].key;
  b.offset := o;
  b.operands := steps[n].lines[o].operands;
  b.last := false;
  undefine b.reason;
  if kind = SPILL_LINE then b.cause := c; else undefine b.cause; end;
  Emit(b);
end;

-- ======================================================================
-- Slot and entry life
-- ======================================================================

procedure ClearLine(n : Slot; o : Offset);
begin
  steps[n].lines[o].count := 0;
  for j : Operand do steps[n].lines[o].operands[j] := false; end;
end;

procedure Allocate(s : SetIndex; w : Way; n : Slot; k : Key; state : EntryState);
begin
  assert !table[s][w].valid "way taken twice";
  assert !steps[n].busy "slot taken twice";
  table[s][w].valid := true;
  table[s][w].key := k;
  table[s][w].slot := n;
  table[s][w].state := state;
  steps[n].busy := true;
  steps[n].key := k;
  steps[n].way := w;
  steps[n].posted := (state = POSTED);
  for o : Offset do
    ClearLine(n, o);
    steps[n].lines[o].sent := false;
  end;
end;

procedure ClearEntry(s : SetIndex; w : Way);
begin
  table[s][w].valid := false;
  undefine table[s][w].key;
  undefine table[s][w].slot;
  undefine table[s][w].state;
end;

procedure ClearStep(n : Slot);
begin
  steps[n].busy := false;
  undefine steps[n].key;
  undefine steps[n].way;
  undefine steps[n].posted;
  undefine steps[n].lines;
end;

procedure Evict(n : Slot);
var s : SetIndex;
begin
  s := SetOf(steps[n].key);
  for o : Offset do
    if steps[n].lines[o].count > 0 then
      EmitLine(n, o, SPILL_LINE, CAUSE_EVICTED);
    end;
  end;
  ClearEntry(s, steps[n].way);
  ClearStep(n);
end;

-- A RESULT leaves with its sum. The step completes with its last line,
-- and the slot and entry are freed as that line leaves the slice.
procedure SendLine(n : Slot; o : Offset);
var k : Key;
    done : boolean;
begin
  k := steps[n].key;
  EmitLine(n, o, RESULT, CAUSE_EVICTED);
  ClearLine(n, o);
  steps[n].lines[o].sent := true;
  done := true;
  for p : Offset do
    if p < LinesOf(k) & !steps[n].lines[p].sent then done := false; end;
  end;
  if done then
    output[output_count - 1].last := true;
    ClearEntry(SetOf(k), steps[n].way);
    ClearStep(n);
  end;
end;

procedure Combine(n : Slot; o : Offset; i : Operand);
begin
  if steps[n].posted then
    assert o < LinesOf(steps[n].key) "fragment above frag_count";
    assert !steps[n].lines[o].sent "surplus operand";
  end;
  assert !steps[n].lines[o].operands[i] "operand combined twice";
  assert steps[n].lines[o].count < OPERAND_MAX "line count overflow";
  steps[n].lines[o].count := steps[n].lines[o].count + 1;
  steps[n].lines[o].operands[i] := true;
  if steps[n].posted & steps[n].lines[o].count = OperandsOf(steps[n].key) then
    SendLine(n, o);
  end;
end;

-- ======================================================================
-- Slice messages
-- ======================================================================

procedure Fragment(k : Key; o : Offset; i : Operand);
var s : SetIndex;
    w : WaySearch;
    n : SlotSearch;
begin
  sent[k][o][i] := true;
  s := SetOf(k);
  w := HitWay(s, k);
  if w != WAY_COUNT then
    if table[s][w].state = CANCELLED then
      cover "fragment spilled, key cancelled" true;
      EmitFragment(k, o, i, REASON_CANCELLED);
    else
      Combine(table[s][w].slot, o, i);
    end;
  else
    w := FreeWay(s);
    n := FreeSlot();
    if w = WAY_COUNT then
      cover "fragment spilled, no way" true;
      EmitFragment(k, o, i, REASON_NO_WAY);
    elsif n = SLOT_COUNT then
      cover "fragment spilled, no slot" true;
      EmitFragment(k, o, i, REASON_NO_SLOT);
    else
      Allocate(s, w, n, k, PARKED);
      Combine(n, o, i);
    end;
  end;
end;

function PostWaits(k : Key) : boolean;
var s : SetIndex;
    ways_pinned : boolean;
    slots_pinned : boolean;
begin
  s := SetOf(k);
  if HitWay(s, k) != WAY_COUNT then return false; end;
  if POST_WAITS_ON_PARKED then
    return FreeWay(s) = WAY_COUNT | FreeSlot() = SLOT_COUNT;
  end;
  ways_pinned := forall w : Way do
    table[s][w].valid & table[s][w].state != PARKED
  end;
  slots_pinned := forall n : Slot do
    steps[n].busy & steps[n].posted
  end;
  return ways_pinned | slots_pinned;
end;

function PostBeats(k : Key) : Depth;
var s : SetIndex;
    w : WaySearch;
    n : SlotSearch;
    count : Depth;
begin
  s := SetOf(k);
  w := HitWay(s, k);
  if w != WAY_COUNT then
    if table[s][w].state != PARKED then return 0; end;
    n := table[s][w].slot;
    count := 0;
    for o : Offset do
      if steps[n].lines[o].count = OperandsOf(k) then count := count + 1; end;
    end;
    return count;
  end;
  w := FreeWay(s);
  if w = WAY_COUNT then
    w := ParkedWay(s);
    if w = WAY_COUNT then return 0; end;
    return LinesHolding(table[s][w].slot);
  end;
  if FreeSlot() = SLOT_COUNT then
    n := ParkedSlot();
    if n = SLOT_COUNT then return 0; end;
    return LinesHolding(n);
  end;
  return 0;
end;

procedure Post(k : Key);
var s : SetIndex;
    w : WaySearch;
    n : SlotSearch;
begin
  s := SetOf(k);
  w := HitWay(s, k);
  post_accepted[k] := true;

  -- hit on a parked step
  if w != WAY_COUNT then
    assert table[s][w].state = PARKED "second post of a key";
    n := table[s][w].slot;
    table[s][w].state := POSTED;
    steps[n].posted := true;
    for o : Offset do
      if o >= LinesOf(k) then
        assert steps[n].lines[o].count = 0 "parked line above frag_count";
      end;
    end;
    for o : Offset do
      if steps[n].busy then
        if o < LinesOf(k) & steps[n].lines[o].count = OperandsOf(k) then
          cover "post sends a line completed while parked" true;
          SendLine(n, o);
        end;
      end;
    end;
    return;
  end;

  -- miss: evict a parked step when out of ways or slots
  w := FreeWay(s);
  if w = WAY_COUNT then
    w := ParkedWay(s);
    assert w != WAY_COUNT "post taken with no way";
    cover "post evicts for a way" true;
    Evict(table[s][w].slot);
  end;
  n := FreeSlot();
  if n = SLOT_COUNT then
    n := ParkedSlot();
    assert n != SLOT_COUNT "post taken with no slot";
    cover "post evicts for a slot" true;
    Evict(n);
  end;
  Allocate(s, w, n, k, POSTED);
end;

procedure Cancel(k : Key);
var s : SetIndex;
    w : WaySearch;
    n : Slot;
begin
  s := SetOf(k);
  w := HitWay(s, k);
  assert w != WAY_COUNT "cancel finds no entry";
  assert table[s][w].state = POSTED "cancel finds no posted step";
  n := table[s][w].slot;
  for o : Offset do
    if steps[n].lines[o].count > 0 then
      cover "cancel spills a line" true;
      EmitLine(n, o, SPILL_LINE, CAUSE_CANCELLED);
    end;
  end;
  ClearStep(n);
  table[s][w].state := CANCELLED;
  undefine table[s][w].slot;
end;

procedure Release(k : Key);
var s : SetIndex;
    w : WaySearch;
begin
  s := SetOf(k);
  w := HitWay(s, k);
  assert w != WAY_COUNT "release finds no entry";
  assert table[s][w].state = CANCELLED "release finds no cancelled entry";
  ClearEntry(s, w);
end;

function CommandBeats(k : Key) : Depth;
var s : SetIndex;
    w : WaySearch;
begin
  if command_port.op = RELEASE then return 0; end;
  s := SetOf(k);
  w := HitWay(s, k);
  if w = WAY_COUNT then return 0; end;
  if table[s][w].state != POSTED then return 0; end;
  return LinesHolding(table[s][w].slot);
end;

-- ======================================================================
-- Firmware and consumer knowledge
-- ======================================================================

function AllAccounted(k : Key) : boolean;
begin
  return forall o : Offset do forall i : Operand do
    !Contributed(k, o, i) | accounted[k][o][i]
  end end;
end;

function Finished() : boolean;
begin
  return !post_port.full
       & !command_port.full
       & output_count = 0
       & record_count = 0
       & scheduler_busy = 0
       & scheduler_free = 0
       & (forall k : Key do post_issued[k] end)
       & (forall k : Key do forall o : Offset do forall i : Operand do
            !Contributed(k, o, i) | sent[k][o][i]
          end end end)
       & (forall s : SetIndex do forall w : Way do !table[s][w].valid end end)
       & (forall n : Slot do !steps[n].busy end);
end;

-- ======================================================================
-- Start
-- ======================================================================

ruleset placement : 0..1 do
  startstate "start"
  begin
    layout := placement;
    for s : SetIndex do
      for w : Way do ClearEntry(s, w); end;
    end;
    for n : Slot do ClearStep(n); end;
    for k : Key do
      for o : Offset do
        for i : Operand do
          sent[k][o][i] := false;
          accounted[k][o][i] := false;
        end;
      end;
      post_issued[k] := false;
      post_accepted[k] := false;
      spilled[k] := false;
      cancel_issued[k] := false;
      release_issued[k] := false;
      results_accepted[k] := 0;
      completed[k] := false;
      descriptors[k] := 0;
    end;
    post_port.full := false;
    undefine post_port.key;
    command_port.full := false;
    undefine command_port.op;
    undefine command_port.key;
    undefine output;
    output_count := 0;
    undefine records;
    record_count := 0;
    head_issued := 0;
    credits := 0;
    scheduler_busy := 0;
    scheduler_free := SCHEDULER_ENTRIES;
  end;
end;

-- ======================================================================
-- Senders
-- ======================================================================

-- Fragments never wait for table or buffer space, only for the output.
-- Operands of one line are interchangeable, so they are sent in index
-- order.
ruleset k : Key; o : Offset; i : Operand do
  rule "fragment"
    Contributed(k, o, i)
    & !sent[k][o][i]
    & (i = 0 | sent[k][o][0])
    & OutputRoom() > 0
  ==>
  begin
    Fragment(k, o, i);
  end;
end;

-- ======================================================================
-- Firmware
-- ======================================================================

ruleset k : Key do
  rule "firmware posts"
    !post_port.full & !post_issued[k]
  ==>
  begin
    post_issued[k] := true;
    post_port.full := true;
    post_port.key := k;
  end;

  -- A spilled key is cancelled once its post has been taken, because a
  -- cancel that reached the slice first would miss and leave the post
  -- waiting for operands that never come.
  rule "firmware cancels"
    !command_port.full & spilled[k] & post_accepted[k] & !cancel_issued[k]
  ==>
  begin
    cancel_issued[k] := true;
    command_port.full := true;
    command_port.op := CANCEL;
    command_port.key := k;
  end;

  -- A release before every operand of the key has left would let a late
  -- fragment park as a step that no post completes.
  rule "firmware releases"
    !command_port.full
    & cancel_issued[k]
    & !release_issued[k]
    & (RELEASE_AT_ONCE | AllAccounted(k))
  ==>
  begin
    release_issued[k] := true;
    command_port.full := true;
    command_port.op := RELEASE;
    command_port.key := k;
  end;
end;

-- ======================================================================
-- Slice ports
-- ======================================================================

rule "slice takes post"
  post_port.full
  & !PostWaits(post_port.key)
  & OutputRoom() >= PostBeats(post_port.key)
==>
begin
  Post(post_port.key);
  post_port.full := false;
  undefine post_port.key;
end;

-- Commands have their own path and never queue behind a waiting post.
rule "slice takes command"
  command_port.full & OutputRoom() >= CommandBeats(command_port.key)
==>
begin
  if command_port.op = CANCEL then
    Cancel(command_port.key);
  else
    Release(command_port.key);
  end;
  command_port.full := false;
  undefine command_port.op;
  undefine command_port.key;
end;

-- ======================================================================
-- Data output consumer
-- ======================================================================

rule "output accepted"
  output_count > 0
==>
var b : Beat;
    k : Key;
begin
  b := output[0];
  for p : Position do
    if p + 1 < output_count then output[p] := output[p + 1]; end;
  end;
  undefine output[output_count - 1];
  output_count := output_count - 1;

  k := b.key;
  for i : Operand do
    if b.operands[i] then
      assert Contributed(k, b.offset, i) "beat carries an operand never sent";
      assert !accounted[k][b.offset][i] "operand accounted twice";
      accounted[k][b.offset][i] := true;
    end;
  end;

  if b.kind = RESULT then
    for i : Operand do
      assert b.operands[i] = (i < OperandsOf(k)) "RESULT sum incomplete";
    end;
    results_accepted[k] := results_accepted[k] + 1;
    if b.last then
      assert results_accepted[k] = LinesOf(k) "last line ahead of other lines";
      assert !completed[k] "step completed twice";
      completed[k] := true;
      if SendsOf(k) > 0 then
        records[record_count] := k;
        record_count := record_count + 1;
      end;
    end;
  else
    spilled[k] := true;
  end;
end;

-- ======================================================================
-- Release engine and transmit scheduler
-- ======================================================================

rule "descriptor released"
  record_count > 0 & credits > 0
==>
var k : Key;
begin
  k := records[0];
  assert results_accepted[k] = LinesOf(k) "send released before its data";
  assert descriptors[k] = head_issued "descriptor out of order";
  descriptors[k] := descriptors[k] + 1;
  credits := credits - 1;
  scheduler_busy := scheduler_busy + 1;

  -- the next record starts once the step's last descriptor has left
  if descriptors[k] = SendsOf(k) then
    for r : RecordIndex do
      if r + 1 < record_count then records[r] := records[r + 1]; end;
    end;
    undefine records[record_count - 1];
    record_count := record_count - 1;
    head_issued := 0;
  else
    head_issued := head_issued + 1;
  end;
end;

rule "scheduler sends"
  scheduler_busy > 0
==>
begin
  scheduler_busy := scheduler_busy - 1;
  scheduler_free := scheduler_free + 1;
end;

rule "scheduler returns credit"
  scheduler_free > 0
==>
begin
  scheduler_free := scheduler_free - 1;
  credits := credits + 1;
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
  forall s : SetIndex do forall w : Way do
    (table[s][w].valid & table[s][w].state != CANCELLED)
    -> (steps[table[s][w].slot].busy
        & steps[table[s][w].slot].key = table[s][w].key
        & steps[table[s][w].slot].way = w
        & steps[table[s][w].slot].posted = (table[s][w].state = POSTED))
  end end;

invariant "slot owned once"
  forall n : Slot do
    steps[n].busy
    -> (table[SetOf(steps[n].key)][steps[n].way].valid
        & table[SetOf(steps[n].key)][steps[n].way].key = steps[n].key
        & table[SetOf(steps[n].key)][steps[n].way].state != CANCELLED
        & table[SetOf(steps[n].key)][steps[n].way].slot = n)
  end;

invariant "key held once"
  forall s : SetIndex do forall w : Way do forall t : SetIndex do forall v : Way do
    (table[s][w].valid & table[t][v].valid & table[s][w].key = table[t][v].key)
    -> (s = t & w = v)
  end end end end;

invariant "key in its own set"
  forall s : SetIndex do forall w : Way do
    table[s][w].valid -> SetOf(table[s][w].key) = s
  end end;

-- ======================================================================
-- Data conservation
-- ======================================================================

function CopiesOf(k : Key; o : Offset; i : Operand) : Copies;
var count : Copies;
begin
  count := 0;
  for n : Slot do
    if steps[n].busy then
      if steps[n].key = k & steps[n].lines[o].operands[i] then count := count + 1; end;
    end;
  end;
  for p : Position do
    if p < output_count then
      if output[p].key = k & output[p].offset = o & output[p].operands[i] then
        count := count + 1;
      end;
    end;
  end;
  if accounted[k][o][i] then count := count + 1; end;
  return count;
end;

invariant "every operand held exactly once"
  forall k : Key do forall o : Offset do forall i : Operand do
    CopiesOf(k, o, i) = (sent[k][o][i] ? 1 : 0)
  end end end;

invariant "line count matches its operands"
  forall n : Slot do forall o : Offset do
    steps[n].busy
    -> steps[n].lines[o].count
       = (steps[n].lines[o].operands[0] ? 1 : 0) + (steps[n].lines[o].operands[1] ? 1 : 0)
  end end;

invariant "finished work is complete"
  Finished()
  -> forall k : Key do
       (completed[k] & descriptors[k] = SendsOf(k))
       | (cancel_issued[k] & release_issued[k] & AllAccounted(k))
     end;

-- ======================================================================
-- Credits
-- ======================================================================

invariant "credits conserved"
  credits + scheduler_busy + scheduler_free = SCHEDULER_ENTRIES;

invariant "credits within the limit"
  credits <= CREDIT_MAX;

-- ======================================================================
-- Reached cases
-- ======================================================================

cover "post waits on posted and cancelled ways"
  post_port.full & PostWaits(post_port.key)
  & exists w : Way do
      table[SetOf(post_port.key)][w].valid & table[SetOf(post_port.key)][w].state = CANCELLED
    end;

cover "post waits on posted slots"
  post_port.full & PostWaits(post_port.key) & FreeWay(SetOf(post_port.key)) != WAY_COUNT;

cover "output full"
  output_count = OUTPUT_DEPTH;

cover "record waits for a credit"
  record_count > 0 & credits = 0;

cover "both records queued"
  record_count = 2;

-- ======================================================================
-- Progress
-- ======================================================================

liveness "work always finishes"
  Finished();
