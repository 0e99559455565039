// ======================================================================
// cfm_slice_match.sv
// Match table lookup, decision and slot allocation
// ======================================================================

module cfm_slice_match
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       halt,

  // Posts
  input  logic                       post_valid,
  output logic                       post_ready,
  input  logic [7:0]                 post_set,
  input  logic [STEP_W-1:0]          post_step,
  input  logic                       post_cancelled,
  output logic                       post_waiting,

  // Cancel and release commands
  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  input  logic [7:0]                 cfg_set,
  input  logic [KEY_W-1:0]           cfg_key,
  input  logic                       cfg_op,
  input  logic                       cfg_held,

  // Events for the top's counters
  output logic                       cfg_evict,
  output logic                       cfg_reject,
  output logic                       cfg_miss,

  // Fragments from the input queue
  input  logic                       issue_valid,
  input  logic [7:0]                 issue_set,
  input  logic [HDR_FORMAT:0]        issue_header,
  output logic                       issue_take,

  // Match table, one macro per way
  output logic [1:0]                 table_ce,
  output logic [1:0]                 table_we,
  output logic [7:0]                 table_addr,
  output logic [63:0]                table_wdata,
  input  logic [1:0][63:0]           table_rdata,

  // Slots to be freed, and slots whose step has sent its last line
  input  logic [SLOTS-1:0]           retire_request,
  input  logic [SLOTS-1:0]           slot_complete,

  // Slot operations
  output logic                       slot_op_valid,
  output slot_op_t                   slot_op,
  input  logic [2:0]                 slot_op_space
);

  // ====================================================================
  // Post register
  // ====================================================================

  logic         post_full;
  logic         post_issued;
  logic         post_blocked;
  logic         post_accept;
  logic         post_finish;
  logic         post_wait;
  logic         post_cancel;
  logic         post_older;
  logic         post_mark;
  logic         post_drop;
  logic [7:0]   post_set_q;
  logic [47:0]  post_key;
  post_fields_t post_fields;

  assign post_accept = post_valid && post_ready;

  logic post_clock;

  cfm_clock_gate u_post_gate (
    .clk     (clk),
    .enable  (post_accept),
    .scan_en (scan_en),
    .gclk    (post_clock)
  );

  always_ff @(posedge post_clock) begin
    post_set_q             <= post_set;
    post_key               <= post_step[KEY_W-1:0];
    post_fields.frag_count <= post_step[POST_FRAGS_LO +: 3];
    post_fields.operands   <= post_step[POST_OPERANDS_LO +: 2];
    post_fields.format     <= post_step[POST_FORMAT];
    post_fields.tag        <= post_step[POST_TAG_LO +: 32];
    post_fields.send_base  <= post_step[POST_BASE_LO +: 10];
    post_fields.send_count <= post_step[POST_COUNT_LO +: 4];
  end

  // ====================================================================
  // Waiting register
  // ====================================================================

  // A post that finds no way or slot moves here, so that the post register
  // can take the next post. It is decided again after each decision that
  // can free a way or a slot.
  logic         waiting_full;
  logic         waiting_issued;
  logic         waiting_blocked;
  logic         waiting_load;
  logic         waiting_finish;
  logic         waiting_wait;
  logic         waiting_cancel;
  logic         waiting_older;
  logic         waiting_mark;
  logic         waiting_drop;
  logic [7:0]   waiting_set;
  logic [47:0]  waiting_key;
  post_fields_t waiting_fields;

  logic waiting_clock;

  cfm_clock_gate u_waiting_gate (
    .clk     (clk),
    .enable  (waiting_load),
    .scan_en (scan_en),
    .gclk    (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_set    <= post_set_q;
    waiting_key    <= post_key;
    waiting_fields <= post_fields;
  end

  assign post_waiting = waiting_full;

  // ====================================================================
  // Command register
  // ====================================================================

  logic             command_full;
  logic             command_issued;
  logic             command_accept;
  logic [7:0]       command_set;
  logic [KEY_W-1:0] command_key;
  logic             command_op;
  logic             command_held;

  assign command_accept = cfg_valid && cfg_ready;

  logic command_clock;

  cfm_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_accept),
    .scan_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_set  <= cfg_set;
    command_key  <= cfg_key;
    command_op   <= cfg_op;
    command_held <= cfg_held;
  end

  // ====================================================================
  // Issue
  // ====================================================================

  // Table write register; the write takes the macros in the cycle after the
  // decision, so no lookup is issued in that cycle.
  logic        write_valid;
  logic        write_way;
  logic [7:0]  write_set;
  logic [47:0] write_key;
  logic [4:0]  write_slot;
  logic [1:0]  write_state;

  logic [SLOTS-1:0] retire_pending;
  logic [4:0]       retire_slot;
  logic             retire_any;

  logic       look_valid;
  logic       decide_valid;
  logic [2:0] look_type;
  logic       decide_frag;
  logic       decide_post;
  logic       decide_command;
  logic       decide_retire;
  logic [1:0] in_flight;
  logic       issue_open;
  logic       slots_idle;
  logic       freeing;
  logic       command_wanted;
  logic       waiting_wanted;
  logic       post_wanted;
  logic       pick_retire;
  logic       pick_command;
  logic       pick_waiting;
  logic       pick_post;
  logic       pick_frag;
  logic       lookup;
  logic [7:0] lookup_set;

  always_comb begin
    retire_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (retire_pending[s]) begin
        retire_slot = 5'(s);
      end
    end
  end

  assign retire_any = |retire_pending;
  assign in_flight  = {1'b0, look_valid} + {1'b0, decide_valid};

  // A command is issued only when every earlier slot operation has
  // finished, so the decision reads the final line counts of the slot it
  // hits. Nothing but retires is issued while it waits.
  assign slots_idle = (slot_op_space == 3'(SLOT_OPS_DEPTH + 1)) && !look_valid && !decide_valid;

  // While a post waits, the post register does not go ahead of a retire or
  // command in flight, so that the waiting post is the first to see what
  // they free.
  assign freeing = (look_valid && ((look_type == OP_RETIRE) || (look_type == OP_COMMAND)))
                   || decide_retire || decide_command;

  assign command_wanted = command_full && !command_issued;
  assign waiting_wanted = waiting_full && !waiting_issued && !waiting_blocked;
  assign post_wanted    = post_full && !post_issued && !post_blocked && !(waiting_full && freeing);

  // Every operation in flight may push one slot operation
  assign issue_open   = !write_valid && !halt && (slot_op_space > {1'b0, in_flight});
  assign pick_retire  = issue_open && retire_any;
  assign pick_command = issue_open && !retire_any && command_wanted && slots_idle;
  assign pick_waiting = issue_open && !retire_any && !command_wanted && waiting_wanted;
  assign pick_post    = issue_open && !retire_any && !command_wanted && !waiting_wanted && post_wanted;
  assign pick_frag    = issue_open && !retire_any && !command_wanted && !waiting_wanted && !post_wanted
                        && issue_valid;
  assign lookup       = pick_command || pick_waiting || pick_post || pick_frag;
  assign issue_take   = pick_frag;

  always_comb begin
    if (command_wanted) begin
      lookup_set = command_set;
    end else if (waiting_wanted) begin
      lookup_set = waiting_set;
    end else if (post_wanted) begin
      lookup_set = post_set_q;
    end else begin
      lookup_set = issue_set;
    end
  end

  // Macro port
  assign table_addr  = write_valid ? write_set : lookup_set;
  assign table_ce[0] = write_valid ? !write_way : lookup;
  assign table_ce[1] = write_valid ? write_way : lookup;
  assign table_we[0] = write_valid && !write_way;
  assign table_we[1] = write_valid && write_way;
  assign table_wdata = {9'b0, write_state, write_slot, write_key};

  // ====================================================================
  // E4 lookup register
  // ====================================================================

  logic                     look_waiting;
  logic [7:0]               look_set;
  logic [47:0]              look_key;
  logic [2:0]               look_offset;
  logic                     look_format;
  logic [4:0]               look_slot;

  logic [47:0] lookup_key;

  always_comb begin
    if (command_wanted) begin
      lookup_key = command_key;
    end else if (waiting_wanted) begin
      lookup_key = waiting_key;
    end else if (post_wanted) begin
      lookup_key = post_key;
    end else begin
      lookup_key = issue_header[KEY_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= pick_retire || lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_retire) begin
      look_type <= OP_RETIRE;
    end else if (pick_command) begin
      look_type <= OP_COMMAND;
    end else if (pick_waiting || pick_post) begin
      look_type <= OP_POST;
    end else if (pick_frag) begin
      look_type <= OP_FRAG;
    end else begin
      look_type <= OP_NONE;
    end
    look_waiting <= pick_waiting;
    look_set     <= lookup_set;
    look_key     <= lookup_key;
    look_offset  <= issue_header[HDR_OFFSET_LO +: 3];
    look_format  <= issue_header[HDR_FORMAT];
    look_slot    <= retire_slot;
  end

  // ====================================================================
  // Way compare
  // ====================================================================

  logic                     decide_waiting;
  logic [7:0]               decide_set;
  logic [47:0]              decide_key;
  logic [2:0]               decide_offset;
  logic                     decide_format;
  logic [4:0]               decide_slot;
  logic [1:0]               decide_match;
  logic [1:0]               decide_entry_valid;
  logic [1:0][1:0]          decide_state;
  logic [1:0][4:0]          decide_entry_slot;
  logic                     decide_same_set_recent;
  logic                     decide_same_key_recent;
  logic                     decide_same_set_previous;
  logic                     decide_same_key_previous;
  logic                     decide_held;
  logic                     decide_cancel;
  logic                     decide_act_waiting;
  logic                     decide_act_post;
  logic                     decide_acted;

  logic [1:0] way_match;
  logic       look_act_waiting;
  logic       look_act_post;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_match[w] = (table_rdata[w][KEY_W-1:0] == look_key);
  end

  // Valid bits of the set, read here and corrected for the changes that the
  // decision in progress makes at the same edge
  logic [SETS-1:0]      look_select;
  logic [1:0]           look_entry_valid;
  logic [1:0][SETS-1:0] table_valid;
  logic                 set_valid;
  logic                 set_way;
  logic                 clear_valid;
  logic                 clear_way;
  logic [7:0]           clear_set;

  assign look_select = SETS'(1) << look_set;

  for (genvar w = 0; w < 2; w++) begin : g_valid
    logic stored_valid;
    logic set_here;
    logic clear_here;

    assign stored_valid = |(table_valid[w] & look_select);
    assign set_here     = set_valid && (set_way == 1'(w)) && (decide_set == look_set);
    assign clear_here   = clear_valid && (clear_way == 1'(w)) && (clear_set == look_set);

    assign look_entry_valid[w] = set_here || (stored_valid && !clear_here);
  end

  // ====================================================================
  // E5 decision register
  // ====================================================================

  // The bypass compares against the two latest table writes, the state of
  // the held post that a post lookup decides, and the compares of a command
  // with the held posts are made here from registers, so the decision stage
  // only selects. A mark or drop in the decision now in progress is taken
  // into the held post's state. A command is looked up with the decision
  // stage empty, so the held posts' flags it reads here still hold at its
  // decision.
  assign look_act_waiting = waiting_full && waiting_older && (look_key == waiting_key)
                            && (waiting_cancel == (command_op == CMD_RELEASE));
  assign look_act_post    = post_full && post_older && (look_key == post_key)
                            && (post_cancel == (command_op == CMD_RELEASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid   <= 1'b0;
      decide_frag    <= 1'b0;
      decide_post    <= 1'b0;
      decide_command <= 1'b0;
      decide_retire  <= 1'b0;
    end else begin
      decide_valid   <= look_valid;
      decide_frag    <= look_valid && (look_type == OP_FRAG);
      decide_post    <= look_valid && (look_type == OP_POST);
      decide_command <= look_valid && (look_type == OP_COMMAND);
      decide_retire  <= look_valid && (look_type == OP_RETIRE);
    end
  end

  always_ff @(posedge clk) begin
    decide_waiting           <= look_waiting;
    decide_set               <= look_set;
    decide_key               <= look_key;
    decide_offset            <= look_offset;
    decide_format            <= look_format;
    decide_slot              <= look_slot;
    decide_match             <= way_match;
    decide_entry_valid       <= look_entry_valid;
    decide_same_set_recent   <= decide_valid && (look_set == decide_set);
    decide_same_key_recent   <= (look_key == decide_key);
    decide_same_set_previous <= (look_set == write_set);
    decide_same_key_previous <= (look_key == write_key);
    decide_held              <= look_waiting ? (waiting_full && !waiting_drop) : (post_full && !post_drop);
    decide_cancel            <= look_waiting ? (waiting_cancel || waiting_mark) : (post_cancel || post_mark);
    decide_act_waiting       <= look_act_waiting;
    decide_act_post          <= look_act_post;
    decide_acted             <= look_act_waiting || look_act_post || command_held;
    for (int w = 0; w < 2; w++) begin
      decide_state[w]      <= table_rdata[w][ENTRY_STATE_LO +: 2];
      decide_entry_slot[w] <= table_rdata[w][ENTRY_SLOT_LO +: 5];
    end
  end

  // ====================================================================
  // Decision
  // ====================================================================

  logic [SLOTS-1:0][1:0] slot_state;
  logic [SLOTS-1:0][7:0] slot_set;
  logic [SLOTS-1:0]      slot_way;

  logic        previous_valid;
  logic        previous_way;
  logic [4:0]  previous_slot;
  logic [1:0]  previous_state;

  logic [SETS-1:0] set_select;
  logic [SETS-1:0] clear_select;

  assign set_select = SETS'(1) << decide_set;

  // Bypass of the two latest table writes
  logic [1:0]      way_valid;
  logic [1:0]      way_hit;
  logic [1:0][1:0] way_state;
  logic [1:0][4:0] way_slot;

  for (genvar w = 0; w < 2; w++) begin : g_bypass
    logic use_recent;
    logic use_previous;
    logic key_equal;

    assign use_recent   = write_valid && decide_same_set_recent && (write_way == 1'(w));
    assign use_previous = previous_valid && decide_same_set_previous && (previous_way == 1'(w));

    always_comb begin
      if (use_recent) begin
        key_equal    = decide_same_key_recent;
        way_state[w] = write_state;
        way_slot[w]  = write_slot;
      end else if (use_previous) begin
        key_equal    = decide_same_key_previous;
        way_state[w] = previous_state;
        way_slot[w]  = previous_slot;
      end else begin
        key_equal    = decide_match[w];
        way_state[w] = decide_state[w];
        way_slot[w]  = decide_entry_slot[w];
      end
    end

    assign way_valid[w] = decide_entry_valid[w];
    assign way_hit[w]   = way_valid[w] && key_equal;
  end

  // Lowest free and parked slots, registered from the slot states after
  // each decision, so no priority encoder lies on the decision path
  logic       any_free;
  logic       any_parked;
  logic [4:0] lowest_free;
  logic [4:0] lowest_parked;

  // Home of a slot that is retired or evicted
  logic [4:0] home_index;
  logic [1:0] home_state;
  logic [7:0] home_set;
  logic       home_way;

  logic [SLOTS-1:0] home_select;

  assign home_index  = decide_retire ? decide_slot : lowest_parked;
  assign home_select = SLOTS'(1) << home_index;

  always_comb begin
    home_state = '0;
    home_set   = '0;
    home_way   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      home_state = home_state | (slot_state[s] & {2{home_select[s]}});
      home_set   = home_set | (slot_set[s] & {8{home_select[s]}});
      home_way   = home_way | (slot_way[s] & home_select[s]);
    end
  end

  logic       hit;
  logic       hit_way;
  logic [1:0] hit_state;
  logic [4:0] hit_slot;
  logic       hit_frees;
  logic       free_way_exists;
  logic       free_way;

  // A cancel command frees the slot of a parked step, or of a posted step
  // that has not sent its last line. A command is issued with nothing in
  // flight, so it needs no bypass, and the line counts it reads do not
  // change before its decision. Both ways are judged ahead of the hit
  // select, with the order of their slots against the lowest free one.
  logic [1:0] way_frees;
  logic [1:0] way_lower;
  logic       retire_lower;

  for (genvar w = 0; w < 2; w++) begin : g_free
    assign way_frees[w] = (decide_state[w] == ENTRY_PARKED) || !slot_complete[decide_entry_slot[w]];
    assign way_lower[w] = !any_free || (way_slot[w] < lowest_free);
  end

  assign retire_lower = !any_free || (decide_slot < lowest_free);

  assign hit             = |way_hit;
  assign hit_way         = !way_hit[0];
  assign hit_state       = way_hit[0] ? way_state[0] : way_state[1];
  assign hit_slot        = way_hit[0] ? way_slot[0] : way_slot[1];
  assign hit_frees       = way_hit[0] ? way_frees[0] : way_frees[1];
  assign free_way_exists = !(&way_valid);
  assign free_way        = way_valid[0];

  // Fields of the held post that a post decision takes
  post_fields_t held_fields;

  assign held_fields = decide_waiting ? waiting_fields : post_fields;

  logic       slot_write;
  logic       free_taken;
  logic       free_given;
  logic       free_from_way;
  logic       free_way_pick;
  logic       free_lower;
  logic       parked_taken;
  logic       parked_given;
  logic [4:0] slot_write_index;
  logic [1:0] slot_write_state;
  logic       slot_write_way;
  logic       table_write;
  logic       table_write_way;
  logic [4:0] table_write_slot;
  logic [1:0] table_write_state;
  logic       push;
  slot_op_t   push_op;
  logic       held_finish;
  logic       held_wait;
  logic       command_done;
  logic       evict_event;
  logic       reject_event;
  logic       miss_event;
  logic       unblock;

  always_comb begin
    set_valid         = 1'b0;
    set_way           = free_way;
    clear_valid       = 1'b0;
    clear_way         = home_way;
    clear_set         = home_set;
    slot_write        = 1'b0;
    free_taken        = 1'b0;
    free_given        = 1'b0;
    free_from_way     = 1'b0;
    free_way_pick     = hit_way;
    parked_taken      = 1'b0;
    parked_given      = 1'b0;
    slot_write_index  = lowest_free;
    slot_write_state  = SLOT_PARKED;
    slot_write_way    = free_way;
    table_write       = 1'b0;
    table_write_way   = free_way;
    table_write_slot  = lowest_free;
    table_write_state = ENTRY_PARKED;
    push              = 1'b0;
    push_op           = '0;
    push_op.slot      = hit_slot;
    push_op.offset    = decide_offset;
    push_op.format    = decide_format;
    push_op.payload   = PAYLOAD_W'(decide_key);
    held_finish       = 1'b0;
    held_wait         = 1'b0;
    post_mark         = 1'b0;
    post_drop         = 1'b0;
    waiting_mark      = 1'b0;
    waiting_drop      = 1'b0;
    command_done      = 1'b0;
    evict_event       = 1'b0;
    reject_event      = 1'b0;
    miss_event        = 1'b0;
    unblock           = 1'b0;

    // Fragment
    if (decide_frag) begin
      push = 1'b1;
      if (hit && (hit_state == ENTRY_CANCELLED)) begin
        push_op.kind   = SLOT_OP_SPILL;
        push_op.reason = REASON_CANCELLED;
      end else if (hit) begin
        push_op.kind = SLOT_OP_FRAG;
      end else if (!free_way_exists) begin
        push_op.kind   = SLOT_OP_SPILL;
        push_op.reason = REASON_NO_WAY;
      end else if (!any_free) begin
        push_op.kind   = SLOT_OP_SPILL;
        push_op.reason = REASON_NO_SLOT;
      end else begin
        push_op.kind     = SLOT_OP_FRAG;
        push_op.slot     = lowest_free;
        push_op.allocate = 1'b1;
        set_valid        = 1'b1;
        slot_write       = 1'b1;
        free_taken       = 1'b1;
        parked_given     = 1'b1;
        table_write      = 1'b1;
      end
    end

    // Post from the post register or the waiting register. A post
    // cancelled before its decision enters as a cancelled entry with no
    // slot, and cancels a parked step of its key or evicts one for its
    // way. It is dropped without a reject when it meets a cancelled
    // entry, which the same cancel may have made. A held post dropped
    // by a release while its lookup was in flight does nothing.
    if (decide_post) begin
      push_op.kind      = decide_cancel ? SLOT_OP_CANCEL : SLOT_OP_POST;
      push_op.format    = held_fields.format;
      push_op.payload   = decide_cancel ? PAYLOAD_W'(decide_key) : held_fields;
      slot_write_state  = decide_cancel ? SLOT_FREE : SLOT_POSTED;
      table_write_state = decide_cancel ? ENTRY_CANCELLED : ENTRY_POSTED;
      if (!decide_held) begin
      end else if (hit && (hit_state == ENTRY_PARKED)) begin
        push             = 1'b1;
        held_finish      = 1'b1;
        slot_write       = 1'b1;
        slot_write_index = hit_slot;
        slot_write_way   = hit_way;
        free_given       = decide_cancel;
        free_from_way    = 1'b1;
        parked_taken     = 1'b1;
        table_write      = 1'b1;
        table_write_way  = hit_way;
        table_write_slot = hit_slot;
        unblock          = decide_cancel;
      end else if (hit) begin
        held_finish  = 1'b1;
        reject_event = !(decide_cancel && (hit_state == ENTRY_CANCELLED));
      end else if (free_way_exists && (any_free || decide_cancel)) begin
        push             = !decide_cancel;
        held_finish      = 1'b1;
        push_op.allocate = 1'b1;
        push_op.slot     = lowest_free;
        set_valid        = 1'b1;
        slot_write       = !decide_cancel;
        free_taken       = !decide_cancel;
        table_write      = 1'b1;
      end else if (free_way_exists && any_parked) begin
        // Evict the parked step in the lowest slot, wherever it lives
        push             = 1'b1;
        held_finish      = 1'b1;
        push_op.allocate = 1'b1;
        push_op.evict    = 1'b1;
        push_op.slot     = lowest_parked;
        set_valid        = 1'b1;
        clear_valid      = 1'b1;
        slot_write       = 1'b1;
        slot_write_index = lowest_parked;
        parked_taken     = 1'b1;
        table_write      = 1'b1;
        table_write_slot = lowest_parked;
        evict_event      = 1'b1;
      end else if (!free_way_exists && (way_state[0] == ENTRY_PARKED)) begin
        // Take over way 0, and the slot of its parked step unless the
        // post is cancelled, which frees the slot
        push             = 1'b1;
        held_finish      = 1'b1;
        push_op.allocate = 1'b1;
        push_op.evict    = 1'b1;
        push_op.slot     = way_slot[0];
        slot_write       = 1'b1;
        slot_write_index = way_slot[0];
        slot_write_way   = 1'b0;
        free_given       = decide_cancel;
        free_from_way    = 1'b1;
        free_way_pick    = 1'b0;
        parked_taken     = 1'b1;
        table_write      = 1'b1;
        table_write_way  = 1'b0;
        table_write_slot = way_slot[0];
        evict_event      = 1'b1;
        unblock          = decide_cancel;
      end else if (!free_way_exists && (way_state[1] == ENTRY_PARKED)) begin
        push             = 1'b1;
        held_finish      = 1'b1;
        push_op.allocate = 1'b1;
        push_op.evict    = 1'b1;
        push_op.slot     = way_slot[1];
        slot_write       = 1'b1;
        slot_write_index = way_slot[1];
        slot_write_way   = 1'b1;
        free_given       = decide_cancel;
        free_from_way    = 1'b1;
        free_way_pick    = 1'b1;
        parked_taken     = 1'b1;
        table_write      = 1'b1;
        table_write_way  = 1'b1;
        table_write_slot = way_slot[1];
        evict_event      = 1'b1;
        unblock          = decide_cancel;
      end else begin
        held_wait = 1'b1;
      end
    end

    // Cancel or release, of the held posts and the table entry alike.
    // It is a miss only when neither the slice nor the top acted.
    if (decide_command) begin
      command_done = 1'b1;
      unblock      = 1'b1;
      if (command_op == CMD_CANCEL) begin
        waiting_mark = decide_act_waiting;
        post_mark    = decide_act_post;
        if (hit && (hit_state != ENTRY_CANCELLED)) begin
          push              = 1'b1;
          push_op.kind      = SLOT_OP_CANCEL;
          slot_write        = 1'b1;
          slot_write_index  = hit_slot;
          slot_write_way    = hit_way;
          parked_taken      = (hit_state == ENTRY_PARKED);
          table_write       = 1'b1;
          table_write_way   = hit_way;
          table_write_slot  = hit_slot;
          table_write_state = ENTRY_CANCELLED;
          if (hit_frees) begin
            slot_write_state = SLOT_FREE;
            free_given       = 1'b1;
            free_from_way    = 1'b1;
          end else begin
            // The last line has left, and its retire frees the slot
            slot_write_state = SLOT_CANCELLING;
          end
        end else begin
          miss_event = !decide_acted;
        end
      end else begin
        waiting_drop = decide_act_waiting;
        post_drop    = decide_act_post;
        if (hit && (hit_state == ENTRY_CANCELLED)) begin
          clear_valid = 1'b1;
          clear_way   = hit_way;
          clear_set   = decide_set;
        end else begin
          miss_event = !decide_acted;
        end
      end
    end

    // Slot retirement
    if (decide_retire) begin
      unblock          = 1'b1;
      slot_write_index = decide_slot;
      slot_write_state = SLOT_FREE;
      slot_write_way   = home_way;
      if (home_state == SLOT_POSTED) begin
        slot_write  = 1'b1;
        free_given  = 1'b1;
        clear_valid = 1'b1;
      end else if (home_state == SLOT_CANCELLING) begin
        slot_write = 1'b1;
        free_given = 1'b1;
      end
    end
  end

  assign free_lower = free_from_way ? way_lower[free_way_pick] : retire_lower;

  // Held post outcomes
  assign post_finish    = (!decide_waiting && (held_finish || (held_wait && !waiting_full))) || post_drop;
  assign post_wait      = !decide_waiting && held_wait && waiting_full;
  assign waiting_load   = decide_post && !decide_waiting && held_wait && !waiting_full;
  assign waiting_finish = (decide_waiting && held_finish) || waiting_drop;
  assign waiting_wait   = decide_waiting && held_wait;

  // ====================================================================
  // Table valid bits and slot homes
  // ====================================================================

  // Requests are registered first, because they come late in the cycle
  // from the output handshake and from the sequencer.
  logic [SLOTS-1:0] retire_arrived;
  logic [SLOTS-1:0] retire_issue;

  assign clear_select = SETS'(1) << clear_set;

  assign retire_issue = pick_retire ? (SLOTS'(1) << retire_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid    <= '0;
      retire_arrived <= '0;
      slot_state     <= '0;
      retire_pending <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        table_valid[w] <= (table_valid[w] & ~({SETS{clear_valid && (clear_way == 1'(w))}} & clear_select))
                          | ({SETS{set_valid && (set_way == 1'(w))}} & set_select);
      end
      if (slot_write) begin
        slot_state[slot_write_index] <= slot_write_state;
      end
      retire_arrived <= retire_request;
      retire_pending <= (retire_pending & ~retire_issue) | retire_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_set[slot_write_index] <= decide_set;
      slot_way[slot_write_index] <= slot_write_way;
    end
  end

  // The free slot taken is always the lowest one, so after a decision the
  // lowest free and parked slots follow from the registered ones and from
  // the next ones above them, which are found in parallel with the decision.
  logic [SLOTS-1:0] free_rest;
  logic [SLOTS-1:0] parked_rest;
  logic             any_free_rest;
  logic             any_parked_rest;
  logic [4:0]       next_free;
  logic [4:0]       next_parked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_rest[s]   = (slot_state[s] == SLOT_FREE) && (lowest_free != 5'(s));
      parked_rest[s] = (slot_state[s] == SLOT_PARKED) && (lowest_parked != 5'(s));
    end
    next_free   = '0;
    next_parked = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_rest[s]) begin
        next_free = 5'(s);
      end
      if (parked_rest[s]) begin
        next_parked = 5'(s);
      end
    end
  end

  assign any_free_rest   = |free_rest;
  assign any_parked_rest = |parked_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_free      <= 1'b1;
      any_parked    <= 1'b0;
      lowest_free   <= '0;
      lowest_parked <= '0;
    end else begin
      if (free_taken) begin
        any_free    <= any_free_rest;
        lowest_free <= next_free;
      end else if (free_given) begin
        any_free <= 1'b1;
        if (free_lower) begin
          lowest_free <= slot_write_index;
        end
      end
      if (parked_given) begin
        any_parked <= 1'b1;
        if (!any_parked || (lowest_free < lowest_parked)) begin
          lowest_parked <= lowest_free;
        end
      end else if (parked_taken && (slot_write_index == lowest_parked)) begin
        any_parked    <= any_parked_rest;
        lowest_parked <= next_parked;
      end
    end
  end

  // ====================================================================
  // Write register and bypass history
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      write_valid    <= table_write;
      previous_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_way      <= table_write_way;
    write_set      <= decide_set;
    write_key      <= decide_key;
    write_slot     <= table_write_slot;
    write_state    <= table_write_state;
    previous_way   <= write_way;
    previous_slot  <= write_slot;
    previous_state <= write_state;
  end

  // ====================================================================
  // Slot operation and port handshakes
  // ====================================================================

  assign slot_op_valid = push;
  assign slot_op       = push_op;

  logic post_full_next;
  logic waiting_full_next;
  logic command_full_next;

  assign post_full_next    = (post_full && !post_finish) || post_accept;
  assign waiting_full_next = (waiting_full && !waiting_finish) || waiting_load;
  assign command_full_next = (command_full && !command_done) || command_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_full       <= 1'b0;
      post_issued     <= 1'b0;
      post_blocked    <= 1'b0;
      post_ready      <= 1'b0;
      waiting_full    <= 1'b0;
      waiting_issued  <= 1'b0;
      waiting_blocked <= 1'b0;
      command_full    <= 1'b0;
      command_issued  <= 1'b0;
      cfg_ready       <= 1'b0;
      cfg_evict       <= 1'b0;
      cfg_reject      <= 1'b0;
      cfg_miss        <= 1'b0;
    end else begin
      post_full      <= post_full_next;
      post_ready     <= !post_full_next;
      waiting_full   <= waiting_full_next;
      command_full   <= command_full_next;
      cfg_ready      <= !command_full_next;
      cfg_evict      <= evict_event;
      cfg_reject     <= reject_event;
      cfg_miss       <= miss_event;

      if (pick_post) begin
        post_issued <= 1'b1;
      end else if (decide_post && !decide_waiting) begin
        post_issued <= 1'b0;
      end

      if (post_wait) begin
        post_blocked <= 1'b1;
      end else if (unblock || !post_full) begin
        post_blocked <= 1'b0;
      end

      if (pick_waiting) begin
        waiting_issued <= 1'b1;
      end else if (decide_post && decide_waiting) begin
        waiting_issued <= 1'b0;
      end

      if (waiting_load || waiting_wait) begin
        waiting_blocked <= 1'b1;
      end else if (unblock || !waiting_full) begin
        waiting_blocked <= 1'b0;
      end

      if (pick_command) begin
        command_issued <= 1'b1;
      end else if (command_done) begin
        command_issued <= 1'b0;
      end
    end
  end

  // Cancelled flags of the held posts, and their age against the command.
  // A command finds only a post that was taken no later than itself.
  always_ff @(posedge clk) begin
    if (post_accept) begin
      post_cancel <= post_cancelled;
    end else if (post_mark) begin
      post_cancel <= 1'b1;
    end

    if (waiting_load) begin
      waiting_cancel <= post_cancel;
    end else if (waiting_mark) begin
      waiting_cancel <= 1'b1;
    end

    if (command_accept) begin
      post_older <= post_full_next;
    end else if (post_accept) begin
      post_older <= 1'b0;
    end

    if (command_accept) begin
      waiting_older <= waiting_full_next;
    end else if (waiting_load) begin
      waiting_older <= post_older;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(waiting_load && waiting_full))
        else $error("waiting post overwritten");
      assert (!(post_blocked && !waiting_full))
        else $error("post waits in the post register with the waiting register empty");
      assert (!(free_given && (slot_state[slot_write_index] == SLOT_FREE)))
        else $error("slot %0d freed twice", slot_write_index);
      assert (!(free_taken && (slot_state[lowest_free] != SLOT_FREE)))
        else $error("slot %0d taken while in use", lowest_free);
      assert (!(decide_retire && (home_state != SLOT_POSTED)
                && (home_state != SLOT_CANCELLING)))
        else $error("retire of slot %0d, which holds no completed step", decide_slot);
      assert (!(decide_command
                && ((slot_op_space != 3'(SLOT_OPS_DEPTH + 1)) || write_valid || previous_valid)))
        else $error("command decided with slot operations or table writes pending");
    end
  end

endmodule
