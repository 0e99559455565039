-- ======================================================================
-- message.m
-- Match protocol of one slice, message level
-- ======================================================================

-- ======================================================================
-- Sizes
-- ======================================================================

const
  KEY_COUNT         : 4;
  SET_COUNT         : 2;
  WAY_COUNT         : 2;
  SLOT_COUNT        : 3;
  PATH_DEPTH        : 1;
  OFFSET_COUNT      : 2;
  OPERAND_MAX       : 2;
  OUTPUT_DEPTH      : 2;
  SCHEDULER_ENTRIES : 1;
  CREDIT_MAX        : 16;

  -- Known-bad rules, false in the checked model. The first makes a post
  -- wait on a parked step instead of evicting it, the second lets
  -- firmware release a key right after its cancel. The third restores
  -- the post path of release 1.0: no waiting register, commands that see
  -- the table only, and firmware that cancels once the slice has decided
  -- the post. The fourth keeps the waiting register but lets commands see
  -- the table only. The fifth lets a command act on its first match
  -- only, a held post ahead of the table.
  POST_WAITS_ON_PARKED : false;
  RELEASE_AT_ONCE      : false;
  OLD_POST_PATH        : false;
  TABLE_ONLY_COMMANDS  : false;
  FIRST_MATCH_ONLY     : false;

  -- Firmware may post this key a second time after it has spilled and
  -- before its cancel, as a duplicate post.
  DUPLICATE_KEY : 2;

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
  PathIndex    : 0..PATH_DEPTH-1;
  PathCount    : 0..PATH_DEPTH;
  Copies       : 0..8;
  PostTotal    : 0..2;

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

  HeldPost : record
    full      : boolean;
    key       : Key;
    cancelled : boolean;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- key placement, fixed by the start state
  layout : 0..1;

  -- top post path, in order from the head
  path       : array [PathIndex] of HeldPost;
  path_count : PathCount;

  -- slice
  post_register : HeldPost;
  waiting       : HeldPost;
  table         : array [SetIndex] of array [Way] of Entry;
  steps         : array [Slot] of Step;

  -- senders and firmware
  sent           : array [Key] of array [Offset] of array [Operand] of boolean;
  post_issued    : array [Key] of boolean;
  post_decided   : array [Key] of boolean;
  duplicate_sent : boolean;
  posts_closed   : array [Key] of PostTotal;
  spilled        : array [Key] of boolean;
  cancel_issued  : array [Key] of boolean;
  release_issued : array [Key] of boolean;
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

-- ======================================================================
-- Keys
-- ======================================================================

function LinesOf(k : Key) : LineTotal;
begin
  if k = 0 then return 2; else return 1; end;
end;

function OperandsOf(k : Key) : OperandCount;
begin
  if k = 1 then return 2; else return 1; end;
end;

function SendsOf(k : Key) : SendCount;
begin
  if k = 0 then return 2; elsif k = 2 then return 0; else return 1; end;
end;

-- Layout 0 puts keys 0 to 2 on set 0, so ways are the scarce resource,
-- and key 3 on set 1. Layout 1 splits the keys two and two, so slots run
-- out before ways.
function SetOf(k : Key) : SetIndex;
begin
  if k = 3 | (k = 2 & layout = 1) then return 1; else return 0; end;
end;

function Contributed(k : Key; o : Offset; i : Operand) : boolean;
begin
  return o < LinesOf(k) & i < OperandsOf(k);
end;

function AllAccounted(k : Key) : boolean;
begin
  return forall o : Offset do forall i : Operand do
    !Contributed(k, o, i) | accounted[k][o][i]
  end end;
end;

-- Firmware has finished with a key once its sends have been released,
-- by the block or, for a cancelled key, by firmware itself.
function KeyFinished(k : Key) : boolean;
begin
  return (completed[k] & descriptors[k] = SendsOf(k))
       | (cancel_issued[k] & AllAccounted(k));
end;

-- The operands of keys 0 and 1 are sent only after key 3 has finished,
-- as when they belong to the next step of a collective.
function Dependent(k : Key) : boolean;
begin
  return k = 0 | k = 1;
end;

-- ======================================================================
-- Held posts
-- ======================================================================

function PathPosition(k : Key) : 0..PATH_DEPTH;
begin
  for p : PathIndex do
    if p < path_count then
      if path[p].key = k then return p; end;
    end;
  end;
  return PATH_DEPTH;
end;

function Holds(h : HeldPost; k : Key) : boolean;
begin
  if !h.full then return false; end;
  return h.key = k;
end;

function HeldCount(k : Key) : 0..PATH_DEPTH+2;
var count : 0..PATH_DEPTH+2;
begin
  count := 0;
  for p : PathIndex do
    if p < path_count then
      if path[p].key = k then count := count + 1; end;
    end;
  end;
  if Holds(post_register, k) then count := count + 1; end;
  if Holds(waiting, k) then count := count + 1; end;
  return count;
end;

function PostsSent(k : Key) : PostTotal;
begin
  return (post_issued[k] ? 1 : 0) + ((k = DUPLICATE_KEY & duplicate_sent) ? 1 : 0);
end;

function CommandsSeeHeldPosts() : boolean;
begin
  return !OLD_POST_PATH & !TABLE_ONLY_COMMANDS;
end;

function WaitingRegister() : boolean;
begin
  return !OLD_POST_PATH;
end;

procedure ClearHeld(var h : HeldPost);
begin
  h.full := false;
  undefine h.key;
  undefine h.cancelled;
end;

procedure RemoveFromPath(p : PathIndex);
begin
  for q : PathIndex do
    if q >= p & q + 1 < path_count then path[q] := path[q + 1]; end;
  end;
  ClearHeld(path[path_count - 1]);
  path_count := path_count - 1;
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

-- Layout 1 uses only slots 0 and 1, so two posted steps fill them.
function Usable(n : Slot) : boolean;
begin
  return layout = 0 | n < 2;
end;

function FreeSlot() : SlotSearch;
begin
  for n : Slot do
    if Usable(n) & !steps[n].busy then return n; end;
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

-- Every line holding operands leaves, the slot is freed and the entry
-- stays as a cancelled entry without a slot.
procedure CancelStep(s : SetIndex; w : Way);
var n : Slot;
begin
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
    if HeldCount(k) > 0 then
      cover "fragment of a held post spilled" w = WAY_COUNT | n = SLOT_COUNT;
    end;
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

-- A post waits while both ways of its set hold posted or cancelled
-- entries, or, unless it is cancelled, while every slot holds a posted
-- step. A cancelled post needs no slot.
function PostWaits(k : Key; cancelled : boolean) : boolean;
var s : SetIndex;
    ways_pinned : boolean;
    slots_pinned : boolean;
begin
  s := SetOf(k);
  if HitWay(s, k) != WAY_COUNT then return false; end;
  if POST_WAITS_ON_PARKED then
    return FreeWay(s) = WAY_COUNT | (!cancelled & FreeSlot() = SLOT_COUNT);
  end;
  ways_pinned := forall w : Way do
    table[s][w].valid & table[s][w].state != PARKED
  end;
  slots_pinned := forall n : Slot do
    !Usable(n) | (steps[n].busy & steps[n].posted)
  end;
  return ways_pinned | (!cancelled & slots_pinned);
end;

function PostBeats(k : Key; cancelled : boolean) : Depth;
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
    if cancelled then return LinesHolding(n); end;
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
  if !cancelled & FreeSlot() = SLOT_COUNT then
    n := ParkedSlot();
    if n = SLOT_COUNT then return 0; end;
    return LinesHolding(n);
  end;
  return 0;
end;

procedure Post(k : Key; cancelled : boolean);
var s : SetIndex;
    w : WaySearch;
    n : SlotSearch;
begin
  s := SetOf(k);
  w := HitWay(s, k);
  posts_closed[k] := posts_closed[k] + 1;

  -- A post that meets a posted or cancelled entry of its key is rejected,
  -- and a cancelled post that meets a cancelled entry is dropped without
  -- a count, because its cancel may also have cancelled that entry.
  if w != WAY_COUNT then
    if table[s][w].state != PARKED then
      assert k = DUPLICATE_KEY | (cancelled & table[s][w].state = CANCELLED)
        "second post of a key";
      cover "duplicate post rejected" !(cancelled & table[s][w].state = CANCELLED);
      cover "cancelled post dropped on a cancelled entry"
        cancelled & table[s][w].state = CANCELLED;
      return;
    end;
  end;
  assert !post_decided[k] "post entered twice";
  post_decided[k] := true;

  -- hit on a parked step
  if w != WAY_COUNT then
    if cancelled then
      cover "cancelled post cancels a parked step" true;
      CancelStep(s, w);
      return;
    end;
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

  -- miss: evict a parked step when out of ways, and take over its slot
  n := SLOT_COUNT;
  w := FreeWay(s);
  if w = WAY_COUNT then
    w := ParkedWay(s);
    assert w != WAY_COUNT "post taken with no way";
    n := table[s][w].slot;
    cover "post evicts for a way" !cancelled;
    cover "cancelled post evicts for a way" cancelled;
    Evict(n);
  end;

  -- a cancelled post enters as a cancelled entry without a slot
  if cancelled then
    cover "cancelled post enters without a slot" true;
    table[s][w].valid := true;
    table[s][w].key := k;
    undefine table[s][w].slot;
    table[s][w].state := CANCELLED;
    return;
  end;

  -- otherwise evict a parked step when out of slots
  if n = SLOT_COUNT then
    n := FreeSlot();
  end;
  if n = SLOT_COUNT then
    n := ParkedSlot();
    assert n != SLOT_COUNT "post taken with no slot";
    cover "post evicts for a slot" true;
    Evict(n);
  end;
  Allocate(s, w, n, k, POSTED);
end;

-- A command acts on every match of its key at once: each post of the key
-- held in the top's path, the post register or the waiting register, and
-- the key's entry in the table. The known-bad rule stops at the first.
procedure MarkHeld(var h : HeldPost; k : Key; var acted : boolean);
begin
  if Holds(h, k) then
    assert !h.cancelled "cancel of a cancelled post";
    h.cancelled := true;
    acted := true;
  end;
end;

procedure DropHeld(var h : HeldPost; k : Key; var acted : boolean);
begin
  if Holds(h, k) then
    assert h.cancelled "release of a post not cancelled";
    posts_closed[k] := posts_closed[k] + 1;
    ClearHeld(h);
    acted := true;
  end;
end;

procedure Cancel(k : Key);
var s : SetIndex;
    w : WaySearch;
    acted : boolean;
begin
  acted := false;
  if CommandsSeeHeldPosts() then
    for p : PathIndex do
      if p < path_count & !(FIRST_MATCH_ONLY & acted) then
        cover "cancel marks a post in the top path" path[p].key = k;
        MarkHeld(path[p], k, acted);
      end;
    end;
    if !(FIRST_MATCH_ONLY & acted) then
      cover "cancel marks the post register" Holds(post_register, k);
      MarkHeld(post_register, k, acted);
    end;
    if !(FIRST_MATCH_ONLY & acted) then
      cover "cancel marks the waiting register" Holds(waiting, k);
      MarkHeld(waiting, k, acted);
    end;
    if FIRST_MATCH_ONLY & acted then return; end;
  end;
  s := SetOf(k);
  w := HitWay(s, k);
  if w != WAY_COUNT then
    assert table[s][w].state != CANCELLED "cancel finds a cancelled entry";
    cover "cancel of a parked step whose post is held"
      table[s][w].state = PARKED & acted;
    cover "cancel of a posted step and its duplicate post"
      table[s][w].state = POSTED & acted;
    assert table[s][w].state = POSTED | acted "cancel finds no posted step";
    CancelStep(s, w);
    acted := true;
  end;
  assert acted "cancel finds no post or entry";
end;

procedure Release(k : Key);
var s : SetIndex;
    w : WaySearch;
    p : 0..PATH_DEPTH;
    acted : boolean;
begin
  acted := false;
  if CommandsSeeHeldPosts() then
    p := PathPosition(k);
    while p != PATH_DEPTH & !(FIRST_MATCH_ONLY & acted) do
      assert path[p].cancelled "release of a post not cancelled";
      cover "release drops a post in the top path" true;
      posts_closed[k] := posts_closed[k] + 1;
      RemoveFromPath(p);
      acted := true;
      p := PathPosition(k);
    end;
    if !(FIRST_MATCH_ONLY & acted) then
      cover "release drops the post register" Holds(post_register, k);
      DropHeld(post_register, k, acted);
    end;
    if !(FIRST_MATCH_ONLY & acted) then
      cover "release drops the waiting register" Holds(waiting, k);
      DropHeld(waiting, k, acted);
    end;
    if FIRST_MATCH_ONLY & acted then return; end;
  end;
  s := SetOf(k);
  w := HitWay(s, k);
  if w != WAY_COUNT then
    assert table[s][w].state = CANCELLED "release finds no cancelled entry";
    cover "release frees the entry and drops a held post" acted;
    ClearEntry(s, w);
    acted := true;
  end;
  assert acted "release finds no post or entry";
end;

function CommandBeats(k : Key) : Depth;
var s : SetIndex;
    w : WaySearch;
begin
  if command_port.op = RELEASE then return 0; end;
  if CommandsSeeHeldPosts() & FIRST_MATCH_ONLY & HeldCount(k) > 0 then return 0; end;
  s := SetOf(k);
  w := HitWay(s, k);
  if w = WAY_COUNT then return 0; end;
  if table[s][w].state = CANCELLED then return 0; end;
  return LinesHolding(table[s][w].slot);
end;

function WaitingCanGo() : boolean;
begin
  if !waiting.full then return false; end;
  return !PostWaits(waiting.key, waiting.cancelled);
end;

-- ======================================================================
-- Firmware and consumer knowledge
-- ======================================================================

function Finished() : boolean;
begin
  return path_count = 0
       & !post_register.full
       & !waiting.full
       & !command_port.full
       & output_count = 0
       & record_count = 0
       & scheduler_busy = 0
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
    for p : PathIndex do ClearHeld(path[p]); end;
    path_count := 0;
    ClearHeld(post_register);
    ClearHeld(waiting);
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
      post_decided[k] := false;
      posts_closed[k] := 0;
      spilled[k] := false;
      cancel_issued[k] := false;
      release_issued[k] := false;
      results_accepted[k] := 0;
      completed[k] := false;
      descriptors[k] := 0;
    end;
    duplicate_sent := false;
    command_port.full := false;
    undefine command_port.op;
    undefine command_port.key;
    undefine output;
    output_count := 0;
    undefine records;
    record_count := 0;
    head_issued := 0;
    credits := SCHEDULER_ENTRIES;
    scheduler_busy := 0;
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
    & (!Dependent(k) | KeyFinished(3))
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
  -- The port takes a post while the top's path has room.
  rule "firmware posts"
    path_count < PATH_DEPTH & !post_issued[k]
  ==>
  begin
    post_issued[k] := true;
    path[path_count].full := true;
    path[path_count].key := k;
    path[path_count].cancelled := false;
    path_count := path_count + 1;
  end;

  -- A duplicate post comes only after the key has spilled, so the first
  -- post never completes and the cancel still follows. It is sent in the
  -- first layout only, once the first post has entered the table, which
  -- keeps the run short.
  rule "firmware posts again"
    k = DUPLICATE_KEY & layout = 0
    & path_count < PATH_DEPTH
    & post_decided[k] & !duplicate_sent
    & spilled[k] & !cancel_issued[k]
  ==>
  begin
    duplicate_sent := true;
    path[path_count].full := true;
    path[path_count].key := k;
    path[path_count].cancelled := false;
    path_count := path_count + 1;
  end;

  -- A spilled key is cancelled once its post has been accepted at the
  -- port. Before the mend firmware had to wait until the slice had
  -- decided the post.
  rule "firmware cancels"
    !command_port.full
    & spilled[k]
    & (OLD_POST_PATH ? post_decided[k] : post_issued[k])
    & !cancel_issued[k]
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
-- Top post path
-- ======================================================================

-- The top offers its head post while the slice's post register is free.
rule "top offers post"
  path_count > 0 & !post_register.full
==>
begin
  post_register := path[0];
  RemoveFromPath(0);
end;

-- ======================================================================
-- Slice ports
-- ======================================================================

-- A waiting post is retried after every decision that frees a way or a
-- slot, and goes ahead of the post register then.
rule "slice decides waiting post"
  WaitingCanGo() & OutputRoom() >= PostBeats(waiting.key, waiting.cancelled)
==>
begin
  cover "waiting post decided" true;
  Post(waiting.key, waiting.cancelled);
  ClearHeld(waiting);
end;

-- A post that must wait moves to the waiting register if it is free, and
-- otherwise stays in the post register and holds the path.
rule "slice decides post"
  post_register.full
  & !WaitingCanGo()
  & (PostWaits(post_register.key, post_register.cancelled)
     ? WaitingRegister() & !waiting.full
     : OutputRoom() >= PostBeats(post_register.key, post_register.cancelled))
==>
begin
  if PostWaits(post_register.key, post_register.cancelled) then
    cover "post moves to the waiting register" true;
    waiting := post_register;
  else
    cover "post decided while another waits" waiting.full;
    Post(post_register.key, post_register.cancelled);
  end;
  ClearHeld(post_register);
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

-- The scheduler returns a credit as it sends and frees an entry.
rule "scheduler returns credit"
  scheduler_busy > 0
==>
begin
  scheduler_busy := scheduler_busy - 1;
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

-- An accepted post is held in one place until it is decided, and a key
-- held there has no posted or cancelled entry.
invariant "post held once"
  forall k : Key do
    HeldCount(k) <= (k = DUPLICATE_KEY ? 2 : 1)
    & ((posts_closed[k] = 0 & HeldCount(k) > 0 & !cancel_issued[k])
       -> (!post_decided[k]
           & forall w : Way do
               !(table[SetOf(k)][w].valid & table[SetOf(k)][w].key = k
                 & table[SetOf(k)][w].state != PARKED)
             end))
  end;

invariant "post never lost"
  forall k : Key do
    HeldCount(k) + posts_closed[k] = PostsSent(k)
  end;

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
  credits + scheduler_busy = SCHEDULER_ENTRIES;

invariant "credits within the limit"
  credits <= CREDIT_MAX;

-- ======================================================================
-- Reached cases
-- ======================================================================

cover "post waits on posted and cancelled ways"
  waiting.full & PostWaits(waiting.key, waiting.cancelled)
  & exists w : Way do
      table[SetOf(waiting.key)][w].valid & table[SetOf(waiting.key)][w].state = CANCELLED
    end;

cover "post waits on posted slots"
  waiting.full & PostWaits(waiting.key, waiting.cancelled)
  & FreeWay(SetOf(waiting.key)) != WAY_COUNT;

cover "second waiting post holds the path"
  waiting.full & post_register.full
  & PostWaits(post_register.key, post_register.cancelled);

cover "later post held behind a waiting post, its operands parked"
  waiting.full & path_count > 0
  & exists s : SetIndex do exists w : Way do
      table[s][w].valid & table[s][w].state = PARKED & table[s][w].key = path[0].key
    end end;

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
