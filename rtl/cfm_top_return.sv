// ======================================================================
// cfm_top_return.sv
// Return stage of one slice's outputs
// ======================================================================

module cfm_top_return
  import cfm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Results from the slice
  input  logic                    res_valid,
  output logic                    res_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEADER_W-1:0]     res_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]       res_data,
  input  logic                    done_valid,
  input  logic [9:0]              done_base,
  input  logic [3:0]              done_count,

  // Results to the merge
  output logic                    beat_valid,
  input  logic                    beat_ready,
  output logic [HEADER_W-1:0]     beat_header,
  output logic [DATA_W-1:0]       beat_data,
  output logic                    beat_done,
  output logic [9:0]              beat_base,
  output logic [3:0]              beat_count,

  // Slice readies and events
  input  logic                    frag_ready,
  input  logic                    cfg_evict,
  input  logic                    cfg_reject,
  input  logic                    cfg_miss,
  output logic                    frag_ready_q,
  output logic                    evict_q,
  output logic                    reject_q,
  output logic                    miss_q,

  // Memory BIST status
  input  logic                    mbist_done,
  input  logic [SLICE_MACROS-1:0] mbist_fail,
  output logic                    bist_done_q,
  output logic [SLICE_MACROS-1:0] bist_fail_q
);

  // Header bits 63:62 and 59:57 are zero in every beat of a slice, so only
  // the kind bits 61:60 and bits 56:0 are carried.
  localparam int LIVE_W = 59;
  localparam int BEAT_W = LIVE_W + DATA_W + 1 + 10 + 4;

  // ====================================================================
  // Result skid buffer
  // ====================================================================

  // The merge reads the main register, and the skid register takes the
  // slice's beat in the cycle in which the merge holds the main one. The
  // ready to the slice is the flop that says the skid register is empty,
  // and it resets high because a slice in reset offers nothing.
  // Both clock gates take flops alone, because res_valid arrives late
  // from across the die; a register may load a beat that is not valid.
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic              main_valid;
  logic              ready_q;
  logic              main_load;
  logic              skid_load;
  logic              main_clock;
  logic              skid_clock;

  assign incoming = {res_header[61:60], res_header[56:0], res_data, done_valid, done_base, done_count};

  assign main_load = !main_valid || beat_ready;
  assign skid_load = ready_q && main_valid && !beat_ready;

  cfm_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clock)
  );

  cfm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_beat <= ready_q ? incoming : skid_beat;
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else if (ready_q) begin
      main_valid <= res_valid || (main_valid && !beat_ready);
      ready_q    <= !(res_valid && main_valid && !beat_ready);
    end else if (beat_ready) begin
      ready_q <= 1'b1;
    end
  end

  assign res_ready   = ready_q;
  assign beat_valid  = main_valid;
  assign beat_header = {2'b00, main_beat[BEAT_W-1 -: 2], 3'b000, main_beat[BEAT_W-3 -: 57]};
  assign beat_data   = main_beat[15 +: DATA_W];
  assign beat_done   = main_beat[14];
  assign beat_base   = main_beat[13:4];
  assign beat_count  = main_beat[3:0];

  // ====================================================================
  // Readies, events and status
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_ready_q <= 1'b0;
      evict_q      <= 1'b0;
      reject_q     <= 1'b0;
      miss_q       <= 1'b0;
      bist_done_q  <= 1'b0;
      bist_fail_q  <= '0;
    end else begin
      frag_ready_q <= frag_ready;
      evict_q      <= cfg_evict;
      reject_q     <= cfg_reject;
      miss_q       <= cfg_miss;
      bist_done_q  <= mbist_done;
      bist_fail_q  <= mbist_fail;
    end
  end

endmodule
