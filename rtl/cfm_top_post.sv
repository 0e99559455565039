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

  // To the slices
  output logic [SLICES-1:0]   slice_post_valid,
  input  logic [SLICES-1:0]   slice_post_ready,
  output logic [7:0]          slice_post_set,
  output logic [STEP_W-1:0]   slice_post_step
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
  // Hash and queue
  // ====================================================================

  logic [1:0]               captured_slice;
  logic [7:0]               captured_set;
  logic [SLICES-1:0]        captured_target;
  logic                     head_valid;
  logic [ENTRY_W-1:0]       head;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic                     queue_pop;

  cfm_top_hash u_hash (
    .key   (captured_fields[KEY_W-1:0]),
    .slice (captured_slice),
    .set   (captured_set)
  );

  assign captured_target = SLICES'(1) << captured_slice;

  cfm_top_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (captured_valid),
    .push_data  ({captured_target, captured_set, captured_fields}),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (queue_count)
  );

  // ====================================================================
  // Offer register to the slices
  // ====================================================================

  logic [SLICES-1:0]   out_valid_q;
  logic [7:0]          out_set;
  logic [FIELDS_W-1:0] out_fields;
  logic [SLICES-1:0]   slice_ready_q;
  logic [SLICES-1:0]   offer_q;
  logic                offered_q;
  logic                launch;
  logic                out_taken;
  logic                out_load;
  logic                out_clock;

  // A post is offered only while every slice is free of posts, so a post
  // that waits in its slice holds back the posts behind it for all slices.
  // The slices' readies are registered here and the offer is a flop, so
  // the wire from a slice and the wire back to it each have a cycle of
  // their own.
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

  assign launch    = |out_valid_q && &slice_ready_q && !(|offer_q) && !offered_q;
  assign out_taken = |offer_q;
  assign out_load  = head_valid && (!(|out_valid_q) || out_taken);
  assign queue_pop = out_load;

  cfm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_set    <= head[FIELDS_W+7:FIELDS_W];
    out_fields <= head[FIELDS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else if (out_load) begin
      out_valid_q <= head[ENTRY_W-1:ENTRY_W-SLICES];
    end else if (out_taken) begin
      out_valid_q <= '0;
    end
  end

  assign slice_post_valid = offer_q;
  assign slice_post_set   = out_set;
  assign slice_post_step  = {{(STEP_W - HIGH_LO - HIGH_W){1'b0}},
                             out_fields[FIELDS_W-1:LOW_W],
                             {(HIGH_LO - LOW_W){1'b0}},
                             out_fields[LOW_W-1:0]};

  // Offer check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(offer_q & ~slice_post_ready)))
        else $error("post offered to a slice whose post_ready is low");
    end
  end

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

endmodule
