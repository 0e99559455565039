// ======================================================================
// cfm_top_mbist.sv
// BIST start, port lock and status collection
// ======================================================================

module cfm_top_mbist
  import cfm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // MBIST_CTRL start bit, a TCK-domain level
  input  logic                                tap_start,

  // Start level to the slices, and the port lock
  output logic                                slice_start,
  output logic                                bist_lock,

  // Collars of the top's macros
  output logic                                bist_en,
  output logic                                bist_ce,
  output logic                                bist_we,
  output logic [7:0]                          bist_addr,
  output logic                                bist_wbit,
  output logic                                bist_cmp,
  output logic                                bist_rbit,
  output logic                                bist_clear,
  input  logic [TOP_MACROS-1:0]               top_fail,

  // Slice controllers, registered by the return stages
  input  logic [SLICES-1:0]                   slice_done,
  input  logic [SLICES-1:0][SLICE_MACROS-1:0] slice_fail,

  // MBIST_STATUS, registered for the TAP's synchronizer
  output logic                                status_done,
  output logic [ALL_MACROS-1:0]               status_fail
);

  // ====================================================================
  // Start
  // ====================================================================

  logic start_sync;
  logic armed;
  logic start_q;
  logic lock_q;

  // The synchronizer resets high and the start is armed only once it reads
  // low, so a start bit left high across a core reset does not run again.
  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      start_q <= 1'b0;
      lock_q  <= 1'b0;
    end else begin
      if (!start_sync) begin
        armed <= 1'b1;
      end
      start_q <= start_sync && armed;
      if (start_q) begin
        lock_q <= 1'b1;
      end
    end
  end

  assign slice_start = start_q;
  assign bist_lock   = lock_q;

  // ====================================================================
  // Controller
  // ====================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic top_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic top_done;

  cfm_mbist_ctrl u_controller (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_q),
    .busy       (top_busy),
    .done       (top_done),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear)
  );

  // ====================================================================
  // Status
  // ====================================================================

  logic all_done;

  assign all_done = top_done && (&slice_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else begin
      status_done <= all_done;
    end
  end

  // The fail bits are loaded on the edge that raises done and have no
  // reset, so they hold through a core reset until the next run ends. The
  // TAP's copy of done lags by up to two TCK edges after a core reset
  // clears it, and a capture in that time must still find the run's own
  // fail bits.
  always_ff @(posedge clk) begin
    if (all_done && !status_done) begin
      status_fail <= {top_fail, slice_fail};
    end
  end

endmodule
