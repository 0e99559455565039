-- ======================================================================
-- pipeline.m
-- Post path and slice match pipeline, cycle by cycle
-- ======================================================================

-- ======================================================================
-- Sizes
-- ======================================================================

const
  KEY_COUNT     : 3;
  WAY_COUNT     : 2;
  SLOT_COUNT    : 1;
  OPERAND_MAX   : 2;
  OPS_DEPTH     : 2;
  OUTPUT_DEPTH  : 2;
  REQUEST_COUNT : 9;

  -- Known-bad variants are set by making one of these false. The
  -- checked model has all four true.
  COMMAND_DRAIN   : true;
  TOP_COMPARE     : true;
  SLICE_COMPARE   : true;
  RETRY_WAITING   : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Key         : 0..KEY_COUNT-1;
  Way         : 0..WAY_COUNT-1;
  WaySearch   : 0..WAY_COUNT;
  Slot        : 0..SLOT_COUNT-1;
  SlotSearch  : 0..SLOT_COUNT;
  Operand     : 0..OPERAND_MAX-1;
  Count       : 0..OPERAND_MAX;
  RequestId   : 0..REQUEST_COUNT-1;
  OpsIndex    : 0..OPS_DEPTH-1;
  OpsCount    : 0..OPS_DEPTH;
  OutIndex    : 0..OUTPUT_DEPTH-1;
  OutCount    : 0..OUTPUT_DEPTH;
  Flight      : 0..2;

  EntryState : enum { PARKED, POSTED, CANCELLED };

  -- A COMPLETE slot's last line has left the sequencer. A CLOSING slot
  -- is complete and its entry was cancelled, so its retire frees the
  -- slot and leaves the entry.
  SlotState  : enum { FREE, PARKED_STEP, POSTED_STEP, COMPLETE, CLOSING };

  OpKind     : enum { ISSUE_FRAG, ISSUE_POST, ISSUE_WAITING, ISSUE_COMMAND, ISSUE_RETIRE };
  SlotOpKind : enum { OP_SPILL, OP_FRAG, OP_POST, OP_CANCEL, OP_EVICT };
  Command    : enum { CANCEL, RELEASE };
  BeatKind   : enum { RESULT, SPILL_FRAG, SPILL_LINE };

  Operands : array [Operand] of boolean;

  Entry : record
    valid : boolean;
    key   : Key;
    slot  : Slot;
    state : EntryState;
  end;

  Held : record
    full      : boolean;
    key       : Key;
    cancelled : boolean;
  end;

  CommandRegister : record
    full : boolean;
    op   : Command;
    key  : Key;
    held : boolean;
  end;

  Fragment : record
    full    : boolean;
    key     : Key;
    operand : Operand;
  end;

  Stage : record
    valid   : boolean;
    kind    : OpKind;
    key     : Key;
    operand : Operand;
    slot    : Slot;
  end;

  SlotOp : record
    kind     : SlotOpKind;
    slot     : Slot;
    key      : Key;
    operand  : Operand;
    allocate : boolean;
    evict    : boolean;
    behind   : boolean;
  end;

  -- contents kept by the sequencer for one slot and its single line
  Line : record
    key      : Key;
    posted   : boolean;
    operands : Operands;
    left     : boolean;
  end;

  Beat : record
    kind     : BeatKind;
    key      : Key;
    operands : Operands;
    done     : boolean;
    slot     : Slot;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- requests and firmware knowledge
  issued        : array [RequestId] of boolean;
  accepted      : array [Key] of boolean;
  entered       : array [Key] of boolean;
  dropped       : array [Key] of boolean;
  retired       : array [Key] of boolean;
  cancel_missed : boolean;
  accounted     : array [Key] of Operands;

  -- ports
  post_port     : Held;
  fragment_port : Fragment;
  command_write : CommandRegister;

  -- top post path: input register, queue of one, offer register
  port_ready    : boolean;
  captured      : Held;
  queued_post   : Held;
  offer         : Held;
  offer_pulse   : boolean;
  offered       : boolean;
  slice_ready   : boolean;

  -- top command register
  top_command   : CommandRegister;

  -- slice registers
  post_ready      : boolean;
  post_register   : Held;
  post_issued     : boolean;
  post_blocked    : boolean;
  waiting         : Held;
  waiting_retry   : boolean;
  waiting_issued  : boolean;
  command_ready   : boolean;
  command         : CommandRegister;
  command_issued  : boolean;
  retire_arrived  : array [Slot] of boolean;
  retire_pending  : array [Slot] of boolean;
  table_busy      : boolean;

  -- match pipeline
  e4 : Stage;
  e5 : Stage;

  -- match table and slot states seen by the decision
  ways       : array [Way] of Entry;
  slot_state : array [Slot] of SlotState;
  slot_way   : array [Slot] of Way;

  -- slot operation queue and sequencer
  ops         : array [OpsIndex] of SlotOp;
  ops_count   : OpsCount;
  current     : SlotOp;
  current_on  : boolean;
  lines       : array [Slot] of Line;
  walk_due    : array [Slot] of boolean;

  -- data output to the top
  output       : array [OutIndex] of Beat;
  output_count : OutCount;

-- ======================================================================
-- Keys and requests
-- ======================================================================

-- Key 0 is posted with two operands and is cancelled and released.
-- Keys 1 and 2 are posted with one operand each.
function OperandsOf(k : Key) : Count;
begin
  if k = 0 then return 2; else return 1; end;
end;

-- Requests 0 to 2 post keys 0 to 2, 3 and 4 send the operands of key
-- 0, 5 and 6 send the operands of keys 1 and 2, 7 cancels key 0 and 8
-- releases it.
function Ready(id : RequestId) : boolean;
begin
  if id = 4 then return issued[3]; end;
  if id = 7 then return accepted[0]; end;
  if id = 8 then
    return issued[7] & accounted[0][0] & accounted[0][1];
  end;
  return true;
end;

-- ======================================================================
-- Helpers
-- ======================================================================

procedure ClearHeld(var h : Held);
begin
  h.full := false;
  undefine h.key;
  undefine h.cancelled;
end;

procedure ClearCommand(var c : CommandRegister);
begin
  c.full := false;
  undefine c.op;
  undefine c.key;
  undefine c.held;
end;

procedure ClearStage(var s : Stage);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.key;
  undefine s.operand;
  undefine s.slot;
end;

function Holds(h : Held; k : Key) : boolean;
begin
  if !h.full then return false; end;
  return h.key = k;
end;

function HitWay(k : Key) : WaySearch;
begin
  for w : Way do
    if ways[w].valid then
      if ways[w].key = k then return w; end;
    end;
  end;
  return WAY_COUNT;
end;

function FreeWay() : WaySearch;
begin
  for w : Way do
    if !ways[w].valid then return w; end;
  end;
  return WAY_COUNT;
end;

function ParkedWay() : WaySearch;
begin
  for w : Way do
    if ways[w].valid then
      if ways[w].state = PARKED then return w; end;
    end;
  end;
  return WAY_COUNT;
end;

function FreeSlot() : SlotSearch;
begin
  for n : Slot do
    if slot_state[n] = FREE then return n; end;
  end;
  return SLOT_COUNT;
end;

function ParkedSlot() : SlotSearch;
begin
  for n : Slot do
    if slot_state[n] = PARKED_STEP then return n; end;
  end;
  return SLOT_COUNT;
end;

function LineCount(n : Slot) : Count;
var count : Count;
begin
  count := 0;
  for i : Operand do
    if lines[n].operands[i] then count := count + 1; end;
  end;
  return count;
end;

function PostWaits(k : Key; cancelled : boolean) : boolean;
begin
  if HitWay(k) != WAY_COUNT then return false; end;
  if FreeWay() = WAY_COUNT & ParkedWay() = WAY_COUNT then return true; end;
  return !cancelled & FreeSlot() = SLOT_COUNT & ParkedSlot() = SLOT_COUNT;
end;

-- A cancelled post that cancels a parked step of its key, or evicts one
-- for its way, frees a slot like a cancel command.
function PostFrees(k : Key; cancelled : boolean) : boolean;
var w : WaySearch;
begin
  if !cancelled | PostWaits(k, cancelled) then return false; end;
  w := HitWay(k);
  if w != WAY_COUNT then return ways[w].state = PARKED; end;
  return FreeWay() = WAY_COUNT;
end;

procedure Push(op : SlotOp);
begin
  assert ops_count < OPS_DEPTH "slot operation queue overrun";
  ops[ops_count] := op;
  ops_count := ops_count + 1;
end;

procedure PushSpill(k : Key; i : Operand);
var op : SlotOp;
begin
  op.kind := OP_SPILL;
  undefine op.slot;
  op.key := k;
  op.operand := i;
  op.allocate := false;
  op.evict := false;
  op.behind := false;
  Push(op);
end;

procedure PushSlotOp(kind : SlotOpKind; n : Slot; k : Key; allocate : boolean; evict : boolean);
var op : SlotOp;
begin
  op.kind := kind;
  op.slot := n;
  op.key := k;
  undefine op.operand;
  op.allocate := allocate;
  op.evict := evict;
  op.behind := walk_due[n] & kind != OP_CANCEL & kind != OP_EVICT;
  Push(op);
end;

procedure ClearEntry(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].key;
  undefine ways[w].slot;
  undefine ways[w].state;
end;

procedure MakeEntry(w : Way; k : Key; n : Slot; state : EntryState);
begin
  assert !ways[w].valid "way taken twice";
  ways[w].valid := true;
  ways[w].key := k;
  ways[w].slot := n;
  ways[w].state := state;
end;

procedure TakeSlot(n : Slot; w : Way; state : SlotState);
begin
  assert slot_state[n] = FREE "slot taken twice";
  slot_state[n] := state;
  slot_way[n] := w;
end;

-- A slot freed at a decision owes the sequencer its line walk, which
-- must come before any later operation on the slot.
procedure FreeSlotAt(n : Slot; walk : SlotOpKind; k : Key);
begin
  assert slot_state[n] != FREE "slot freed twice";
  slot_state[n] := FREE;
  undefine slot_way[n];
  walk_due[n] := true;
  PushSlotOp(walk, n, k, false, false);
end;

-- ======================================================================
-- Decisions
-- ======================================================================

procedure DecideFragment(k : Key; i : Operand);
var w : WaySearch;
    n : SlotSearch;
begin
  w := HitWay(k);
  if w != WAY_COUNT then
    if ways[w].state = CANCELLED then
      PushSpill(k, i);
    else
      PushSlotOp(OP_FRAG, ways[w].slot, k, false, false);
      ops[ops_count - 1].operand := i;
    end;
    return;
  end;
  w := FreeWay();
  n := FreeSlot();
  if w = WAY_COUNT | n = SLOT_COUNT then
    PushSpill(k, i);
    return;
  end;
  cover "fragment parks" true;
  cover "fragment takes a slot freed by a cancel" walk_due[n];
  MakeEntry(w, k, n, PARKED);
  TakeSlot(n, w, PARKED_STEP);
  table_busy := true;
  PushSlotOp(OP_FRAG, n, k, true, false);
  ops[ops_count - 1].operand := i;
end;

-- Returns true when the post has been decided, false when it waits.
function DecidePost(k : Key; cancelled : boolean) : boolean;
var w : WaySearch;
    n : SlotSearch;
begin
  if PostWaits(k, cancelled) then return false; end;
  w := HitWay(k);

  -- A cancelled post that meets a cancelled entry of its key is dropped
  -- without a reject, because its own cancel made that entry.
  if w != WAY_COUNT then
    if ways[w].state != PARKED then
      assert cancelled & ways[w].state = CANCELLED "second post of a key";
      cover "cancelled post dropped on a cancelled entry" true;
      dropped[k] := true;
      return true;
    end;
  end;
  assert !entered[k] "post entered twice";
  entered[k] := true;
  table_busy := true;

  -- hit on a parked step
  if w != WAY_COUNT then
    n := ways[w].slot;
    if cancelled then
      cover "cancelled post cancels a parked step" true;
      ways[w].state := CANCELLED;
      undefine ways[w].slot;
      FreeSlotAt(n, OP_CANCEL, k);
    else
      ways[w].state := POSTED;
      slot_state[n] := POSTED_STEP;
      PushSlotOp(OP_POST, n, k, false, false);
    end;
    return true;
  end;

  -- miss, evicting a parked step for the way and taking over its slot
  n := SLOT_COUNT;
  w := FreeWay();
  if w = WAY_COUNT then
    w := ParkedWay();
    n := ways[w].slot;
    ClearEntry(w);
    if cancelled then
      FreeSlotAt(n, OP_EVICT, k);
      n := SLOT_COUNT;
    else
      slot_state[n] := FREE;
    end;
  end;
  if cancelled then
    cover "cancelled post enters without a slot" true;
    ways[w].valid := true;
    ways[w].key := k;
    undefine ways[w].slot;
    ways[w].state := CANCELLED;
    return true;
  end;
  if n != SLOT_COUNT then
    MakeEntry(w, k, n, POSTED);
    TakeSlot(n, w, POSTED_STEP);
    PushSlotOp(OP_POST, n, k, true, true);
    return true;
  end;
  n := FreeSlot();
  if n != SLOT_COUNT then
    cover "post takes a slot freed by a cancel" walk_due[n];
    MakeEntry(w, k, n, POSTED);
    TakeSlot(n, w, POSTED_STEP);
    PushSlotOp(OP_POST, n, k, true, false);
    return true;
  end;
  n := ParkedSlot();
  cover "post evicts for a slot" true;
  ClearEntry(slot_way[n]);
  slot_state[n] := FREE;
  MakeEntry(w, k, n, POSTED);
  TakeSlot(n, w, POSTED_STEP);
  PushSlotOp(OP_POST, n, k, true, true);
  return true;
end;

-- The command acts on every match of its key at once: the post register,
-- the waiting register and the table. It misses only when neither the
-- slice nor the top acted.
procedure DecideCommand(op : Command; k : Key; held : boolean);
var w : WaySearch;
    n : Slot;
    acted : boolean;
begin
  acted := false;
  if SLICE_COMPARE then
    if Holds(post_register, k) & post_register.cancelled = (op = RELEASE) then
      acted := true;
      if op = CANCEL then
        cover "cancel marks the post register" true;
        post_register.cancelled := true;
      else
        cover "release drops the post register" true;
        dropped[k] := true;
        ClearHeld(post_register);
        post_issued := false;
        post_blocked := false;
      end;
    end;
    if Holds(waiting, k) & waiting.cancelled = (op = RELEASE) then
      acted := true;
      if op = CANCEL then
        cover "cancel marks the waiting register" true;
        waiting.cancelled := true;
      else
        cover "release drops the waiting register" true;
        dropped[k] := true;
        ClearHeld(waiting);
        waiting_retry := false;
        waiting_issued := false;
      end;
    end;
  end;

  w := HitWay(k);
  if op = CANCEL then
    if w != WAY_COUNT then
      if ways[w].state != CANCELLED then
        cover "cancel of a parked step whose post is held"
          ways[w].state = PARKED & (acted | held);
        n := ways[w].slot;
        ways[w].state := CANCELLED;
        undefine ways[w].slot;
        table_busy := true;
        acted := true;
        if slot_state[n] = COMPLETE then
          cover "cancel of a complete step" true;
          slot_state[n] := CLOSING;
        else
          cover "cancel frees the slot at its decision" true;
          FreeSlotAt(n, OP_CANCEL, k);
        end;
      end;
    end;
    if !acted & !held then
      assert retired[k] "cancel misses a post accepted before it";
      cancel_missed := true;
    end;
  else
    if w != WAY_COUNT then
      if ways[w].state = CANCELLED then
        ClearEntry(w);
        acted := true;
      end;
    end;
    if !acted & !held then
      assert cancel_missed "release misses a cancelled post";
    end;
  end;
end;

procedure DecideRetire(n : Slot);
var k : Key;
begin
  assert slot_state[n] = COMPLETE | slot_state[n] = CLOSING "slot freed twice";
  k := lines[n].key;
  if slot_state[n] = COMPLETE then
    assert ways[slot_way[n]].valid & ways[slot_way[n]].key = k "retire of another step";
    ClearEntry(slot_way[n]);
  end;
  retired[k] := true;
  slot_state[n] := FREE;
  undefine slot_way[n];
end;

-- ======================================================================
-- Sequencer
-- ======================================================================

procedure Emit(kind : BeatKind; k : Key; operands : Operands; done : boolean; n : Slot);
begin
  assert output_count < OUTPUT_DEPTH "output overrun";
  output[output_count].kind := kind;
  output[output_count].key := k;
  output[output_count].operands := operands;
  output[output_count].done := done;
  if done then
    output[output_count].slot := n;
  else
    undefine output[output_count].slot;
  end;
  output_count := output_count + 1;
end;

procedure ClearLine(n : Slot);
begin
  for i : Operand do lines[n].operands[i] := false; end;
  lines[n].left := false;
end;

procedure Complete(n : Slot);
begin
  assert slot_state[n] = POSTED_STEP "step completes after its slot was freed";
  slot_state[n] := COMPLETE;
end;

-- Every operation makes at most one beat, because a step has one line.
function NeedsOutput(op : SlotOp) : boolean;
begin
  if op.kind = OP_SPILL then return true; end;
  if op.kind = OP_FRAG then return true; end;
  if op.allocate & !op.evict then return false; end;
  return LineCount(op.slot) > 0 & !lines[op.slot].left;
end;

procedure Execute(op : SlotOp);
var n : Slot;
    single : Operands;
begin
  if op.kind = OP_SPILL then
    for i : Operand do single[i] := (i = op.operand); end;
    Emit(SPILL_FRAG, op.key, single, false, 0);
    return;
  end;

  n := op.slot;
  if op.kind = OP_CANCEL | op.kind = OP_EVICT then
    assert walk_due[n] "line walk of a slot not freed";
    walk_due[n] := false;
    if LineCount(n) > 0 & !lines[n].left then
      cover "cancel walk spills a line" op.kind = OP_CANCEL;
      Emit(SPILL_LINE, lines[n].key, lines[n].operands, false, 0);
    end;
    undefine lines[n];
    return;
  end;

  assert !(op.behind & walk_due[n]) "operation on a freed slot ahead of its line walk";
  if op.allocate then
    if op.evict & LineCount(n) > 0 then
      Emit(SPILL_LINE, lines[n].key, lines[n].operands, false, 0);
    end;
    lines[n].key := op.key;
    lines[n].posted := false;
    ClearLine(n);
  end;
  assert lines[n].key = op.key "operation on another step's slot";

  if op.kind = OP_POST then
    lines[n].posted := true;
    if LineCount(n) = OperandsOf(op.key) then
      cover "post completes a parked line" true;
      Emit(RESULT, op.key, lines[n].operands, true, n);
      ClearLine(n);
      lines[n].left := true;
      Complete(n);
    end;
    return;
  end;

  assert !lines[n].left "surplus operand";
  assert !lines[n].operands[op.operand] "operand combined twice";
  lines[n].operands[op.operand] := true;
  if lines[n].posted & LineCount(n) = OperandsOf(op.key) then
    Emit(RESULT, op.key, lines[n].operands, true, n);
    ClearLine(n);
    lines[n].left := true;
    Complete(n);
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate "start"
begin
  for id : RequestId do issued[id] := false; end;
  for k : Key do
    accepted[k] := false;
    entered[k] := false;
    dropped[k] := false;
    retired[k] := false;
    for i : Operand do accounted[k][i] := false; end;
  end;
  cancel_missed := false;
  ClearHeld(post_port);
  fragment_port.full := false;
  undefine fragment_port.key;
  undefine fragment_port.operand;
  ClearCommand(command_write);
  port_ready := false;
  ClearHeld(captured);
  ClearHeld(queued_post);
  ClearHeld(offer);
  offer_pulse := false;
  offered := false;
  slice_ready := false;
  ClearCommand(top_command);
  post_ready := false;
  ClearHeld(post_register);
  post_issued := false;
  post_blocked := false;
  ClearHeld(waiting);
  waiting_retry := false;
  waiting_issued := false;
  command_ready := false;
  ClearCommand(command);
  command_issued := false;
  for n : Slot do
    retire_arrived[n] := false;
    retire_pending[n] := false;
    slot_state[n] := FREE;
    undefine slot_way[n];
    undefine lines[n];
    walk_due[n] := false;
  end;
  table_busy := false;
  ClearStage(e4);
  ClearStage(e5);
  for w : Way do ClearEntry(w); end;
  undefine ops;
  ops_count := 0;
  undefine current;
  current_on := false;
  undefine output;
  output_count := 0;
end;

-- ======================================================================
-- Requests
-- ======================================================================

-- Each port holds its request until the block takes it.
ruleset id : RequestId do
  rule "request arrives"
    !issued[id] & Ready(id)
    & (id <= 2 -> !post_port.full)
    & ((id >= 3 & id <= 6) -> !fragment_port.full)
    & (id >= 7 -> !command_write.full)
  ==>
  begin
    issued[id] := true;
    if id <= 2 then
      post_port.full := true;
      post_port.key := id;
      post_port.cancelled := false;
    elsif id <= 6 then
      fragment_port.full := true;
      fragment_port.key := (id <= 4 ? 0 : id - 4);
      fragment_port.operand := (id = 4 ? 1 : 0);
    else
      command_write.full := true;
      command_write.op := (id = 7 ? CANCEL : RELEASE);
      command_write.key := 0;
      command_write.held := false;
    end;
  end;
end;

-- Firmware here cancels key 0 only, so a post of key 1 or 2 may wait
-- for good on a slot whose posted step lost an operand to a spill. The
-- run may end with such a post, but only while it must still wait.
function Finished() : boolean;
begin
  return (forall id : RequestId do issued[id] end)
       & !post_port.full & !fragment_port.full & !command_write.full
       & !captured.full & !queued_post.full & !offer.full & !offer_pulse
       & !top_command.full & !command.full
       & (waiting.full -> PostWaits(waiting.key, waiting.cancelled))
       & (post_register.full
          -> (waiting.full & PostWaits(post_register.key, post_register.cancelled)))
       & !e4.valid & !e5.valid & ops_count = 0 & !current_on & output_count = 0
       & (forall n : Slot do !retire_arrived[n] & !retire_pending[n] end);
end;

-- ======================================================================
-- Clock
-- ======================================================================

-- The top takes an output beat on the edge when accept is true.
ruleset accept : boolean do
  rule "clock edge"
    !Finished() & (accept -> output_count > 0)
  ==>
  var in_flight    : Flight;
      space        : 0..OPS_DEPTH+1;
      open         : boolean;
      retire_any   : boolean;
      retire_slot  : Slot;
      drained      : boolean;
      freeing_ahead : boolean;
      command_wait : boolean;
      pick_retire  : boolean;
      pick_command : boolean;
      pick_waiting : boolean;
      pick_post    : boolean;
      pick_frag    : boolean;
      issue        : Stage;
      decided      : boolean;
      freeing      : boolean;
      take_post    : boolean;
      take_command : boolean;
      launch       : boolean;
      out_load     : boolean;
      capture      : boolean;
      leaving      : boolean;
      acted        : boolean;
      beat         : Beat;
      next_retire  : array [Slot] of boolean;
      ready_before : boolean;
      occupancy    : 0..4;
  begin
    -- ==================================================================
    -- slice issue, from the registers before the edge
    -- ==================================================================
    in_flight := (e4.valid ? 1 : 0) + (e5.valid ? 1 : 0);
    space := OPS_DEPTH + 1 - ops_count - (current_on ? 1 : 0);
    open := !table_busy & space > in_flight;
    retire_any := false;
    for n : Slot do
      if retire_pending[n] & !retire_any then
        retire_any := true;
        retire_slot := n;
      end;
    end;

    -- A command is issued only once every earlier operation has left
    -- the sequencer, so its decision knows whether the step's last line
    -- has gone. Posts and fragments wait behind it meanwhile.
    drained := in_flight = 0 & ops_count = 0 & !current_on;

    -- While a post waits, the post register does not go ahead of a retire
    -- or command in flight, so the waiting post is the first to see what
    -- they free.
    freeing_ahead := false;
    if e4.valid then
      freeing_ahead := e4.kind = ISSUE_RETIRE | e4.kind = ISSUE_COMMAND;
    end;
    if e5.valid then
      freeing_ahead := freeing_ahead | e5.kind = ISSUE_RETIRE | e5.kind = ISSUE_COMMAND;
    end;
    command_wait := command.full & !command_issued;
    pick_retire := open & retire_any;
    pick_command := open & !retire_any & command_wait & (drained | !COMMAND_DRAIN);
    pick_waiting := open & !retire_any & !command_wait
                    & waiting.full & waiting_retry & !waiting_issued;
    pick_post := open & !retire_any & !command_wait & !pick_waiting
                 & post_register.full & !post_issued & !post_blocked
                 & !(waiting.full & freeing_ahead);
    pick_frag := open & !retire_any & !command_wait & !pick_waiting & !pick_post
                 & fragment_port.full;

    ClearStage(issue);
    if pick_retire then
      issue.valid := true;
      issue.kind := ISSUE_RETIRE;
      issue.slot := retire_slot;
    elsif pick_command then
      issue.valid := true;
      issue.kind := ISSUE_COMMAND;
    elsif pick_waiting then
      issue.valid := true;
      issue.kind := ISSUE_WAITING;
    elsif pick_post then
      issue.valid := true;
      issue.kind := ISSUE_POST;
    elsif pick_frag then
      issue.valid := true;
      issue.kind := ISSUE_FRAG;
      issue.key := fragment_port.key;
      issue.operand := fragment_port.operand;
    end;

    -- ==================================================================
    -- sequencer: the current operation leaves when the output has room
    -- ==================================================================
    if accept then
      beat := output[0];
      for p : OutIndex do
        if p + 1 < output_count then output[p] := output[p + 1]; end;
      end;
      undefine output[output_count - 1];
      output_count := output_count - 1;
      for i : Operand do
        if beat.operands[i] then
          assert !accounted[beat.key][i] "operand accounted twice";
          accounted[beat.key][i] := true;
        end;
      end;
      if beat.kind = RESULT then
        for i : Operand do
          assert beat.operands[i] = (i < OperandsOf(beat.key)) "RESULT sum incomplete";
        end;
      end;
    end;

    if current_on then
      if !NeedsOutput(current) | output_count < OUTPUT_DEPTH then
        Execute(current);
        current_on := false;
        undefine current;
      end;
    end;
    if !current_on & ops_count > 0 then
      current := ops[0];
      current_on := true;
      for q : OpsIndex do
        if q + 1 < ops_count then ops[q] := ops[q + 1]; end;
      end;
      undefine ops[ops_count - 1];
      ops_count := ops_count - 1;
    end;

    -- ==================================================================
    -- decision of the operation in E5
    -- ==================================================================
    table_busy := false;
    decided := false;
    freeing := false;
    if e5.valid then
      switch e5.kind
      case ISSUE_FRAG:
        DecideFragment(e5.key, e5.operand);
      case ISSUE_POST:
        post_issued := false;
        if post_register.full then
          freeing := PostFrees(post_register.key, post_register.cancelled);
          decided := DecidePost(post_register.key, post_register.cancelled);
          if decided then
            ClearHeld(post_register);
          elsif !waiting.full then
            cover "post moves to the waiting register" true;
            waiting := post_register;
            waiting_retry := false;
            waiting_issued := false;
            ClearHeld(post_register);
          else
            cover "second waiting post stays in the post register" true;
            post_blocked := true;
          end;
        end;
      case ISSUE_WAITING:
        waiting_issued := false;
        if waiting.full then
          freeing := PostFrees(waiting.key, waiting.cancelled);
          decided := DecidePost(waiting.key, waiting.cancelled);
          cover "waiting post retried and still waits" !decided;
          if decided then
            cover "waiting post decided" true;
            ClearHeld(waiting);
          end;
        end;
      case ISSUE_COMMAND:
        DecideCommand(command.op, command.key, command.held);
        ClearCommand(command);
        command_issued := false;
        freeing := true;
      case ISSUE_RETIRE:
        DecideRetire(e5.slot);
        freeing := true;
      end;
    end;
    -- The decision that frees a way or slot retries both held posts, the
    -- waiting post first.
    if freeing & RETRY_WAITING then
      cover "post register retried behind the waiting post" post_blocked & waiting.full;
      waiting_retry := waiting.full;
      post_blocked := false;
    end;

    -- ==================================================================
    -- pipeline registers
    -- ==================================================================
    e5 := e4;
    e4 := issue;
    if pick_retire then
      retire_pending[retire_slot] := false;
    end;
    if pick_command then command_issued := true; end;
    if pick_waiting then
      waiting_issued := true;
      waiting_retry := false;
    end;
    if pick_post then post_issued := true; end;
    if pick_frag then
      fragment_port.full := false;
      undefine fragment_port.key;
      undefine fragment_port.operand;
    end;

    -- retire requests come from beats that complete a step, registered
    for n : Slot do
      next_retire[n] := accept & beat.kind = RESULT & beat.done & beat.slot = n;
    end;
    if accept then
      cover "retire behind a cancel of its step" beat.done & slot_state[beat.slot] = CLOSING;
    end;
    for n : Slot do
      retire_pending[n] := retire_pending[n] | retire_arrived[n];
      retire_arrived[n] := next_retire[n];
    end;

    -- ==================================================================
    -- top command register and its compare with the held posts
    -- ==================================================================
    leaving := offer_pulse;
    take_command := top_command.full & command_ready;
    if command_write.full & !top_command.full then
      -- Every held post of the key is compared, and the command goes on
      -- to its slice with the result, because a parked step of the key in
      -- the table must see the same cancel.
      acted := false;
      if TOP_COMPARE then
        if command_write.op = CANCEL then
          if Holds(captured, command_write.key) & !captured.cancelled then
            cover "cancel marks the input register" true;
            captured.cancelled := true;
            acted := true;
          end;
          if Holds(queued_post, command_write.key) & !queued_post.cancelled then
            cover "cancel marks the queue" true;
            queued_post.cancelled := true;
            acted := true;
          end;
          if Holds(offer, command_write.key) & !offer.cancelled & !leaving then
            cover "cancel marks the offer register" true;
            offer.cancelled := true;
            acted := true;
          end;
        else
          if Holds(captured, command_write.key) & captured.cancelled then
            dropped[command_write.key] := true;
            ClearHeld(captured);
            acted := true;
          end;
          if Holds(queued_post, command_write.key) & queued_post.cancelled then
            dropped[command_write.key] := true;
            ClearHeld(queued_post);
            acted := true;
          end;
          if Holds(offer, command_write.key) & offer.cancelled & !leaving then
            dropped[command_write.key] := true;
            ClearHeld(offer);
            acted := true;
          end;
        end;
        cover "cancel passes a post leaving the top"
          command_write.op = CANCEL & Holds(offer, command_write.key) & leaving;
      end;
      top_command := command_write;
      top_command.held := acted;
      ClearCommand(command_write);
    end;
    if take_command then
      command := top_command;
      ClearCommand(top_command);
    end;

    -- ==================================================================
    -- slice post register and ready flops
    -- ==================================================================
    ready_before := post_ready;
    occupancy := (queued_post.full ? 1 : 0) + (offer.full ? 1 : 0)
                 + (captured.full ? 1 : 0) + (port_ready ? 1 : 0);
    take_post := offer_pulse;
    if take_post then
      assert post_ready "post offered while the slice's post_ready is low";
      assert !post_register.full "post register overrun";
      post_register := offer;
      post_issued := false;
      post_blocked := false;
      ClearHeld(offer);
    end;
    post_ready := !post_register.full;
    command_ready := !command.full;

    -- ==================================================================
    -- top post path
    -- ==================================================================
    launch := offer.full & slice_ready & !offer_pulse & !offered;
    offered := offer_pulse;
    offer_pulse := launch;
    slice_ready := ready_before;

    out_load := queued_post.full & !offer.full;
    if out_load then
      offer := queued_post;
      ClearHeld(queued_post);
    end;
    if captured.full then
      assert !queued_post.full "top queue overrun";
      queued_post := captured;
      ClearHeld(captured);
    end;
    capture := post_port.full & port_ready;
    if capture then
      assert !captured.full "input register overrun";
      captured := post_port;
      accepted[post_port.key] := true;
      ClearHeld(post_port);
    end;
    port_ready := occupancy < 2;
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
    (ways[w].valid & ways[w].state != CANCELLED)
    -> (slot_state[ways[w].slot] != FREE & slot_state[ways[w].slot] != CLOSING
        & slot_way[ways[w].slot] = w
        & ((ways[w].state = PARKED) = (slot_state[ways[w].slot] = PARKED_STEP)))
  end;

invariant "slot owned once"
  forall n : Slot do
    (slot_state[n] != FREE & slot_state[n] != CLOSING)
    -> (ways[slot_way[n]].valid
        & ways[slot_way[n]].state != CANCELLED
        & ways[slot_way[n]].slot = n)
  end;

invariant "key held once"
  forall w : Way do forall v : Way do
    (w != v & ways[w].valid & ways[v].valid) -> ways[w].key != ways[v].key
  end end;

-- ======================================================================
-- Posts
-- ======================================================================

function HeldCount(k : Key) : 0..6;
var count : 0..6;
begin
  count := 0;
  if Holds(captured, k) then count := count + 1; end;
  if Holds(queued_post, k) then count := count + 1; end;
  if Holds(offer, k) then count := count + 1; end;
  if Holds(post_register, k) then count := count + 1; end;
  if Holds(waiting, k) then count := count + 1; end;
  return count;
end;

invariant "post held once"
  forall k : Key do
    HeldCount(k) <= 1
    & (HeldCount(k) = 1 -> (accepted[k] & !entered[k] & !dropped[k]))
  end;

invariant "post never lost"
  forall k : Key do
    accepted[k] -> (HeldCount(k) = 1 | entered[k] | dropped[k])
  end;

-- ======================================================================
-- Data
-- ======================================================================

invariant "finished operands accounted"
  Finished()
  -> forall k : Key do forall i : Operand do
       (i < OperandsOf(k)) -> accounted[k][i]
     end end;

-- ======================================================================
-- Reached cases
-- ======================================================================

cover "post waits for the slot"
  waiting.full & !waiting.cancelled;

cover "cancelled post waits"
  waiting.full & waiting.cancelled;

cover "output full"
  output_count = OUTPUT_DEPTH;

-- ======================================================================
-- Progress
-- ======================================================================

liveness "requests always retire"
  Finished();
