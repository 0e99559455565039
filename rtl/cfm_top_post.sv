// ======================================================================
// cfm_top_post.sv
// Posted-step path from the port to the slices
// ======================================================================

module cfm_top_post
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Post port, reserved bits unused
  input  logic                post_valid,
  output logic                post_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STEP_W-1:0]   post_step,
  /* verilator lint_on UNUSEDSIGNAL */

  // Ports closed after a BIST start
  input  logic                bist_lock,

  // Command issue, and the compare's result to the command register
  input  logic                command_issue,
  input  logic [KEY_W-1:0]    command_key,
  input  logic                command_op,
  output logic                command_checked,
  output logic                command_held,

  // To the slices
  output logic [SLICES-1:0]   slice_post_valid,
  input  logic [SLICES-1:0]   slice_post_ready,
  output logic [7:0]          slice_post_set,
  output logic [STEP_W-1:0]   slice_post_step,
  output logic                slice_post_cancelled,

  // Posts waiting in the slices
  input  logic [SLICES-1:0]   slice_post_waiting,
  output logic                waiting
);

  // Reserved bits 63:54 and 127:110 are not carried
  localparam int LOW_W         = POST_FORMAT + 1;
  localparam int HIGH_LO       = POST_TAG_LO;
  localparam int HIGH_W        = POST_COUNT_LO + 4 - POST_TAG_LO;
  localparam int FIELDS_W      = LOW_W + HIGH_W;
  localparam int ENTRY_W       = SLICES + 8 + FIELDS_W;
  localparam int QUEUE_DEPTH   = 3;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int TOTAL         = QUEUE_DEPTH + 1;

  // ====================================================================
  // Input register
  // ====================================================================

  logic                ready_q;
  logic                capture;
  logic                capture_clock;
  logic                captured_valid;
  logic [FIELDS_W-1:0] captured_fields;

  assign capture = post_valid && ready_q;

  cfm_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_fields <= {post_step[HIGH_LO+HIGH_W-1:HIGH_LO], post_step[LOW_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= capture;
    end
  end

  // ====================================================================
  // Command compare
  // ====================================================================

  logic [SLICES-1:0]                   out_valid_q;
  logic                                out_cancelled;
  logic [FIELDS_W-1:0]                 out_fields;
  logic [SLICES-1:0]                   offer_q;
  logic [QUEUE_DEPTH-1:0]              queue_valid;
  logic [QUEUE_DEPTH-1:0]              queue_cancelled;
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue_entry;
  logic                                check_q;
  logic [KEY_W-1:0]                    check_key;
  logic                                check_op;
  logic                                checked_q;
  logic                                held_q;
  logic                                cancel_check;
  logic                                release_check;
  logic                                captured_mark;
  logic [QUEUE_DEPTH-1:0]              queue_mark;
  logic [QUEUE_DEPTH-1:0]              queue_drop;
  logic                                out_held;
  logic                                out_mark;
  logic                                out_drop;
  logic                                check_hit;

  // The command's key is taken here on the edge that loads the command
  // register, so the wire from the registers and the compare each have a
  // cycle of their own, and the result is registered before it returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= command_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (command_issue) begin
      check_key <= command_key;
      check_op  <= command_op;
    end
  end

  // A post under offer is taken by its slice on this edge. The command
  // reaches that slice two cycles later and the slice's own compare finds
  // the post there.
  assign cancel_check  = check_q && (check_op == CMD_CANCEL);
  assign release_check = check_q && (check_op == CMD_RELEASE);

  assign captured_mark = cancel_check && captured_valid
                         && (captured_fields[KEY_W-1:0] == check_key);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_compare
    logic key_match;

    assign key_match     = queue_valid[i] && (queue_entry[i][KEY_W-1:0] == check_key);
    assign queue_mark[i] = cancel_check && key_match && !queue_cancelled[i];
    assign queue_drop[i] = release_check && key_match && queue_cancelled[i];
  end

  assign out_held = |out_valid_q && !(|offer_q) && (out_fields[KEY_W-1:0] == check_key);
  assign out_mark = cancel_check && out_held && !out_cancelled;
  assign out_drop = release_check && out_held && out_cancelled;

  assign check_hit = captured_mark || |queue_mark || |queue_drop || out_mark || out_drop;

  // Compare result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_q <= 1'b0;
      held_q    <= 1'b0;
    end else begin
      checked_q <= check_q;
      held_q    <= check_hit;
    end
  end

  assign command_checked = checked_q;
  assign command_held    = held_q;

  // ====================================================================
  // Hash and queue
  // ====================================================================

  logic [1:0]               captured_slice;
  logic [7:0]               captured_set;
  logic [SLICES-1:0]        captured_target;
  logic [ENTRY_W-1:0]       push_entry;
  logic                     out_load;
  logic [QUEUE_DEPTH-1:0]   queue_keep;
  logic [QUEUE_COUNT_W-1:0] queue_count;

  cfm_top_hash u_hash (
    .key   (captured_fields[KEY_W-1:0]),
    .slice (captured_slice),
    .set   (captured_set)
  );

  assign captured_target = SLICES'(1) << captured_slice;
  assign push_entry      = {captured_target, captured_set, captured_fields};

  // The queue closes up over a post that leaves from the head or that a
  // release drops from any entry, so a dropped post frees its room at once.
  // Entries only move towards the head, and a new post goes behind the
  // last one kept.
  logic [QUEUE_DEPTH-1:0]              next_valid;
  logic [QUEUE_DEPTH-1:0]              next_cancelled;
  logic [QUEUE_DEPTH-1:0]              next_moved;
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] next_entry;
  logic [QUEUE_COUNT_W-1:0]            filled;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_keep[i] = queue_valid[i] && !queue_drop[i] && !((i == 0) && out_load);
    end
  end

  always_comb begin
    next_valid     = '0;
    next_cancelled = '0;
    next_moved     = '0;
    next_entry     = {QUEUE_DEPTH{push_entry}};
    filled         = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_keep[i]) begin
        next_valid[filled]     = 1'b1;
        next_cancelled[filled] = queue_cancelled[i] || queue_mark[i];
        if (int'(filled) != i) begin
          next_moved[filled] = 1'b1;
          next_entry[filled] = queue_entry[i];
        end
        filled = filled + 1'b1;
      end
    end
    if (captured_valid) begin
      next_valid[filled]     = 1'b1;
      next_cancelled[filled] = captured_mark;
      next_moved[filled]     = 1'b1;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic               entry_write;
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    assign entry_write = next_valid[i] && next_moved[i];

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= next_entry[i];
    end

    assign queue_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid     <= '0;
      queue_cancelled <= '0;
    end else begin
      queue_valid     <= next_valid;
      queue_cancelled <= next_cancelled;
    end
  end

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + QUEUE_COUNT_W'(queue_valid[i]);
    end
  end

  // ====================================================================
  // Offer register to the slices
  // ====================================================================

  logic [7:0]        out_set;
  logic [SLICES-1:0] slice_ready_q;
  logic              offered_q;
  logic              launch;
  logic              out_taken;
  logic              out_free;
  logic              out_clock;

  // A post is offered only while every slice is free of posts. The slices'
  // readies are registered here and the offer is a flop, so the wire from a
  // slice and the wire back to it each have a cycle of their own.
  //
  // The offer is a one-cycle pulse that the slice must take, because the
  // held post is dropped after it. A slice's ready falls only on the edge
  // after it takes a post, so the ready that slice_ready_q saw in the last
  // cycle still holds in the offer's cycle if nothing was offered in this
  // cycle or the last one. offer_q and offered_q block those two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q <= '0;
      offer_q       <= '0;
      offered_q     <= 1'b0;
    end else begin
      slice_ready_q <= slice_post_ready;
      offer_q       <= launch ? out_valid_q : '0;
      offered_q     <= |offer_q;
    end
  end

  assign launch    = |out_valid_q && !out_drop && &slice_ready_q && !(|offer_q) && !offered_q;
  assign out_taken = |offer_q;
  assign out_free  = !(|out_valid_q) || out_taken || out_drop;
  assign out_load  = queue_valid[0] && !queue_drop[0] && out_free;

  cfm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_set    <= queue_entry[0][FIELDS_W+7:FIELDS_W];
    out_fields <= queue_entry[0][FIELDS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= '0;
      out_cancelled <= 1'b0;
    end else if (out_load) begin
      out_valid_q   <= queue_entry[0][ENTRY_W-1:ENTRY_W-SLICES];
      out_cancelled <= queue_cancelled[0] || queue_mark[0];
    end else if (out_taken || out_drop) begin
      out_valid_q   <= '0;
      out_cancelled <= 1'b0;
    end else if (out_mark) begin
      out_cancelled <= 1'b1;
    end
  end

  assign slice_post_valid     = offer_q;
  assign slice_post_set       = out_set;
  assign slice_post_cancelled = out_cancelled;
  assign slice_post_step      = {{(STEP_W - HIGH_LO - HIGH_W){1'b0}},
                                 out_fields[FIELDS_W-1:LOW_W],
                                 {(HIGH_LO - LOW_W){1'b0}},
                                 out_fields[LOW_W-1:0]};

  // ====================================================================
  // Post ready
  // ====================================================================

  logic [2:0] occupancy;
  logic [2:0] committed;

  // Every post in the input register, and one more that the registered
  // ready may still accept, must find room in the queue or the output register.
  assign occupancy = 3'(queue_count) + 3'(|out_valid_q);
  assign committed = occupancy + 3'(captured_valid) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !bist_lock && (committed < 3'(TOTAL));
    end
  end

  assign post_ready = ready_q;

  // ====================================================================
  // Waiting posts
  // ====================================================================

  // The OR is registered so that only a flop crosses to hclk
  logic waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= |slice_post_waiting;
    end
  end

  assign waiting = waiting_q;

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(offer_q & ~slice_post_ready)))
        else $error("post offered to a slice whose post_ready is low");
      assert (!(captured_valid && (&queue_keep)))
        else $error("post pushed into a full queue");
      assert ((queue_valid & (queue_valid + 1'b1)) == '0)
        else $error("queue entries are not packed at the head");
      assert (!(out_drop && launch) && !(queue_drop[0] && out_load))
        else $error("a dropped post moves on towards the slices");
      assert (!(|offer_q) || (offer_q == out_valid_q))
        else $error("offer without its post in the offer register");
      assert (!check_hit || check_q)
        else $error("command hit outside a check");
      assert (!(command_issue && (check_q || checked_q)))
        else $error("command issued while the last one is under check");
      assert (!(out_mark || out_drop) || !(|offer_q))
        else $error("command acted on a post under offer");
    end
  end

endmodule
