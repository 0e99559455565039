// ======================================================================
// cfm_slice_slots.sv
// Step slots, line counts and line sequencer
// ======================================================================

module cfm_slice_slots
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slot operations from the decision stage
  input  logic             slot_op_valid,
  input  slot_op_t         slot_op,
  output logic [2:0]       slot_op_space,

  // Line operations, dispatched to the buffer in the same cycle
  output logic             line_valid,
  output line_op_t         line_op,
  input  logic             line_ready,

  // Slots whose posted step has sent its last line
  output logic [SLOTS-1:0] slot_complete
);

  localparam int POINTER_W = $clog2(SLOT_OPS_DEPTH);
  localparam int COUNT_W   = $clog2(SLOT_OPS_DEPTH + 1);

  // Contents of one slot
  typedef struct packed {
    logic            complete;
    logic            posted;
    logic            format;
    logic [2:0]      frag_count;
    logic [1:0]      operands;
    logic [47:0]     ident;
    logic [7:0][2:0] count;
  } slot_t;

  // ====================================================================
  // Slot operation queue
  // ====================================================================

  logic [POINTER_W-1:0]                            write_pointer;
  logic [POINTER_W-1:0]                            read_pointer;
  logic [COUNT_W-1:0]                              queued;
  logic [SLOT_OPS_DEPTH-1:0][$bits(slot_op_t)-1:0] queue_entry;
  logic                                            load;

  for (genvar e = 0; e < SLOT_OPS_DEPTH; e++) begin : g_entry
    logic     entry_clock;
    slot_op_t entry_q;

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_op_valid && (write_pointer == POINTER_W'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= slot_op;
    end

    assign queue_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
    end else begin
      if (slot_op_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (slot_op_valid && !load) begin
        queued <= queued + 1'b1;
      end else if (load && !slot_op_valid) begin
        queued <= queued - 1'b1;
      end
    end
  end

  // The queue and the current operation register hold SLOT_OPS_DEPTH + 1
  logic current_valid;

  assign slot_op_space = 3'(SLOT_OPS_DEPTH + 1) - 3'(queued) - {2'b0, current_valid};

  slot_op_t head;
  logic     head_valid;

  assign head       = queue_entry[read_pointer];
  assign head_valid = (queued != '0);

  // ====================================================================
  // Slot storage
  // ====================================================================

  logic [SLOTS-1:0][$bits(slot_t)-1:0] stored;
  logic                                pop;
  slot_op_t                            current;
  slot_t                               state;
  slot_t                               final_state;

  // The slot of the current operation is rewritten with its final state in
  // every cycle of the operation, which keeps the late pop out of the gate
  // enables. The final state depends on registers only.

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic  slot_clock;
    slot_t slot_q;

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (current_valid && (current.kind != SLOT_OP_SPILL) && (current.slot == 5'(s))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= final_state;
    end

    assign stored[s]        = slot_q;
    assign slot_complete[s] = slot_q.complete;
  end

  // ====================================================================
  // Current operation
  // ====================================================================

  // The slot is read when the operation is loaded
  slot_t state_next;
  logic  same_slot;

  assign load      = head_valid && (!current_valid || pop);
  assign same_slot = current_valid && (current.kind != SLOT_OP_SPILL) && (head.slot == current.slot);

  logic [SLOTS-1:0]         head_select;
  logic [$bits(slot_t)-1:0] head_stored;

  assign head_select = SLOTS'(1) << head.slot;

  always_comb begin
    head_stored = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_stored = head_stored | (stored[s] & {$bits(slot_t){head_select[s]}});
    end
  end

  always_comb begin
    if (same_slot) begin
      state_next = final_state;
    end else begin
      state_next = slot_t'(head_stored);
    end
    if ((head.kind == SLOT_OP_FRAG) && head.allocate) begin
      state_next.complete = 1'b0;
      state_next.posted   = 1'b0;
      state_next.format   = head.format;
      state_next.ident    = head.payload[KEY_W-1:0];
      state_next.count    = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load || pop) begin
      current_valid <= load;
    end
  end

  logic current_clock;

  cfm_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= head;
    state   <= state_next;
  end

  // ====================================================================
  // Line state
  // ====================================================================

  logic [7:0] line_left;
  logic [7:0] in_range;
  logic [7:0] line_used;

  // Lines 0 to frag_count belong to the step
  assign in_range = 8'hFF >> (3'd7 - state.frag_count);

  for (genvar i = 0; i < 8; i++) begin : g_line_state
    assign line_left[i] = state.posted && (state.count[i] > {1'b0, state.operands});
    assign line_used[i] = (state.count[i] != '0);
  end

  // ====================================================================
  // Fragment
  // ====================================================================

  // A spilled fragment leaves with its own header bits 51:0
  logic [HDR_FORMAT:0] frag_header;

  assign frag_header = {current.format, current.offset, current.payload[KEY_W-1:0]};

  logic [2:0] frag_line_count;
  logic [2:0] frag_new_count;
  logic [7:0] frag_line;
  logic       frag_spill;
  logic [3:0] frag_reason;
  logic [2:0] frag_kind;
  logic       frag_result;
  logic       frag_last;

  assign frag_line       = 8'(1) << current.offset;
  assign frag_line_count = state.count[current.offset];
  assign frag_new_count  = (frag_line_count == 3'd7) ? 3'd7 : frag_line_count + 1'b1;
  assign frag_last       = &(line_left | ~in_range | frag_line);

  always_comb begin
    frag_spill  = 1'b1;
    frag_reason = REASON_FORMAT;
    frag_kind   = LINE_FRAG_OUT;
    frag_result = 1'b0;
    if (current.format != state.format) begin
      frag_reason = REASON_FORMAT;
    end else if (state.posted && !(|(frag_line & in_range))) begin
      frag_reason = REASON_OFFSET;
    end else if (|(frag_line & line_left)) begin
      frag_reason = REASON_SURPLUS;
    end else if (!(|(frag_line & line_used))) begin
      frag_spill = 1'b0;
      if (state.posted && (state.operands == '0)) begin
        frag_kind   = LINE_FRAG_OUT;
        frag_result = 1'b1;
      end else begin
        frag_kind = LINE_WRITE;
      end
    end else begin
      frag_spill = 1'b0;
      if (state.posted && (frag_line_count == {1'b0, state.operands})) begin
        frag_kind   = LINE_ADD_OUT;
        frag_result = 1'b1;
      end else begin
        frag_kind = LINE_ADD_WRITE;
      end
    end
  end

  // ====================================================================
  // Post and cancel line walk
  // ====================================================================

  post_fields_t post;
  logic         format_change;
  logic         post_complete;
  logic [7:0]   post_in_range;
  logic [7:0]   post_result;
  logic [7:0]   candidate;
  logic [7:0]   emitted;
  logic [7:0]   remaining;
  logic [2:0]   walk_line;
  logic         walk_last;

  assign post          = post_fields_t'(current.payload);
  assign format_change = (post.format != state.format);
  assign post_in_range = 8'hFF >> (3'd7 - post.frag_count);

  for (genvar i = 0; i < 8; i++) begin : g_walk
    assign post_result[i] = (state.count[i] > {1'b0, post.operands}) && post_in_range[i];

    always_comb begin
      candidate[i] = 1'b0;
      if (current.kind == SLOT_OP_CANCEL) begin
        candidate[i] = line_used[i] && !line_left[i];
      end else if (current.kind == SLOT_OP_POST) begin
        if (current.allocate) begin
          candidate[i] = current.evict && line_used[i];
        end else if (format_change) begin
          candidate[i] = line_used[i];
        end else begin
          candidate[i] = post_result[i] || (line_used[i] && !post_in_range[i]);
        end
      end
    end
  end

  assign post_complete = &(post_result | ~post_in_range);
  assign remaining     = candidate & ~emitted;

  always_comb begin
    walk_line = '0;
    for (int i = 7; i >= 0; i--) begin
      if (remaining[i]) begin
        walk_line = 3'(i);
      end
    end
  end

  assign walk_last = ((remaining & ~(8'(1) << walk_line)) == '0);

  // ====================================================================
  // Line operation
  // ====================================================================

  logic        walk_op;
  logic        walk_result;
  logic [1:0]  walk_cause;
  logic [47:0] walk_key;
  logic [2:0]  walk_count;
  logic        fire;

  assign walk_op     = (current.kind == SLOT_OP_POST) || (current.kind == SLOT_OP_CANCEL);
  assign walk_result = (current.kind == SLOT_OP_POST) && !current.allocate && !format_change
                       && post_in_range[walk_line];
  assign walk_key    = ((current.kind == SLOT_OP_CANCEL) && !current.evict) ? current.payload[KEY_W-1:0]
                       : state.ident;
  assign walk_count  = state.count[walk_line];

  always_comb begin
    if (current.kind == SLOT_OP_CANCEL) begin
      walk_cause = current.evict ? CAUSE_EVICTED : CAUSE_CANCELLED;
    end else if (!current.allocate && format_change) begin
      walk_cause = CAUSE_FORMAT;
    end else begin
      walk_cause = CAUSE_EVICTED;
    end
  end

  always_comb begin
    line_op            = '0;
    line_op.line       = {current.slot, current.offset};
    line_op.format     = current.format;
    line_op.send_base  = state.ident[41:32];
    line_op.send_count = state.ident[45:42];
    if (current.kind == SLOT_OP_SPILL) begin
      line_op.kind   = LINE_FRAG_OUT;
      line_op.header = {KIND_SPILL_FRAG, 4'b0, current.reason, frag_header};
    end else if (current.kind == SLOT_OP_FRAG) begin
      line_op.kind = frag_kind;
      if (frag_spill) begin
        line_op.header = {KIND_SPILL_FRAG, 4'b0, frag_reason, frag_header};
      end else begin
        line_op.header = {KIND_RESULT, 22'b0, 1'b0, frag_last, state.format, current.offset,
                          state.ident[31:0]};
        line_op.done   = frag_result && frag_last;
      end
    end else begin
      line_op.kind       = LINE_READ_OUT;
      line_op.line       = {current.slot, walk_line};
      line_op.send_base  = post.send_base;
      line_op.send_count = post.send_count;
      if (walk_result) begin
        line_op.header = {KIND_RESULT, 22'b0, (walk_count > {1'b0, post.operands} + 3'd1),
                          post_complete && (walk_line == post.frag_count), post.format, walk_line,
                          post.tag};
        line_op.done   = post_complete && (walk_line == post.frag_count);
      end else begin
        line_op.header = {KIND_SPILL_LINE, 3'b0, walk_cause, walk_count, state.format, walk_line,
                          walk_key};
      end
    end
  end

  assign line_valid = current_valid && (!walk_op || (remaining != '0));
  assign fire       = current_valid && (!line_valid || line_ready);
  assign pop        = fire && (!walk_op || (remaining == '0) || walk_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitted <= '0;
    end else if (pop) begin
      emitted <= '0;
    end else if (fire && walk_op) begin
      emitted <= emitted | (8'(1) << walk_line);
    end
  end

  // ====================================================================
  // Final slot state
  // ====================================================================

  // A step is complete once its last line has been sent. The decision
  // stage reads the flag for a cancel, which it issues only once every
  // earlier slot operation has finished.
  always_comb begin
    final_state = state;
    if (current.kind == SLOT_OP_POST) begin
      final_state.complete   = !current.allocate && !format_change && post_complete;
      final_state.posted     = 1'b1;
      final_state.format     = post.format;
      final_state.frag_count = post.frag_count;
      final_state.operands   = post.operands;
      final_state.ident      = {2'b0, post.send_count, post.send_base, post.tag};
      for (int i = 0; i < 8; i++) begin
        if (current.allocate || format_change || !post_in_range[i]) begin
          final_state.count[i] = '0;
        end
      end
    end else if ((current.kind == SLOT_OP_FRAG) && !frag_spill) begin
      final_state.complete              = frag_result && frag_last;
      final_state.count[current.offset] = frag_new_count;
    end
  end

endmodule
