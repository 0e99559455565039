// ======================================================================
// cfm_top_spill.sv
// Spill register between the ingress and the merge
// ======================================================================

module cfm_top_spill
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // NO_CONTEXT spills from the ingress queue
  input  logic                spill_valid,
  output logic                spill_pop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEADER_W-1:0] spill_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]   spill_data,

  // Spills to the merge
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [HEADER_W-1:0] beat_header,
  output logic [DATA_W-1:0]   beat_data
);

  // Header bits 63:52 hold the kind and reason, the same in every spill of
  // the ingress, so only the fragment's own bits 51:0 are carried.
  localparam int FIELDS_W = HDR_FORMAT + 1;
  localparam int BEAT_W   = FIELDS_W + DATA_W;

  // ====================================================================
  // Skid buffer
  // ====================================================================

  // The merge reads the main register, and the skid register takes the
  // queue's head in the cycle in which the merge holds the main one. The
  // queue is popped on the flop that says the skid register is empty.
  // Both clock gates take flops alone, because spill_valid arrives late
  // from the west end of the band; a register may load a beat that is not
  // valid.
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic              main_valid;
  logic              ready_q;
  logic              main_load;
  logic              skid_load;
  logic              main_clock;
  logic              skid_clock;

  assign incoming = {spill_header[FIELDS_W-1:0], spill_data};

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
      main_valid <= spill_valid || (main_valid && !beat_ready);
      ready_q    <= !(spill_valid && main_valid && !beat_ready);
    end else if (beat_ready) begin
      ready_q <= 1'b1;
    end
  end

  assign spill_pop   = spill_valid && ready_q;
  assign beat_valid  = main_valid;
  assign beat_header = {KIND_SPILL_FRAG, 4'b0000, REASON_NO_CONTEXT, main_beat[BEAT_W-1 -: FIELDS_W]};
  assign beat_data   = main_beat[DATA_W-1:0];

endmodule
