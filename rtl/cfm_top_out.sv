// ======================================================================
// cfm_top_out.sv
// Data output register with completion records
// ======================================================================

module cfm_top_out
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Beats from the merge's queue
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [HEADER_W-1:0] beat_header,
  input  logic [DATA_W-1:0]   beat_data,
  input  logic                beat_done,
  input  logic [9:0]          beat_base,
  input  logic [3:0]          beat_count,
  input  logic                beat_spill,

  // Data out port
  output logic                out_valid,
  input  logic                out_ready,
  output logic [HEADER_W-1:0] out_header,
  output logic [DATA_W-1:0]   out_data,

  // Done beats held here and in the record flop, for the merge's window
  output logic [1:0]          done_held,

  // Completion record, one cycle after the out transfer
  output logic                record_push,
  output logic [9:0]          record_base,
  output logic [3:0]          record_count,

  // Counter events
  output logic                spill_event,
  output logic                done_event
);

  // Header bits 63:62 and 59:57 are zero in every beat
  localparam int LIVE_W = 59;
  localparam int BEAT_W = LIVE_W + DATA_W + 1 + 10 + 4 + 1;

  // ====================================================================
  // Skid buffer
  // ====================================================================

  // The port is driven from the main register. out_ready comes late from
  // across the die, so it reaches no clock gate: it selects between
  // loading and holding the main register, and sets the state flops. The
  // skid register takes every beat offered while the main one is full,
  // and counts it only if out_ready was low.
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic              main_valid;
  logic              ready_q;
  logic              main_load;
  logic              main_enable;
  logic              skid_enable;
  logic              main_clock;
  logic              skid_clock;
  logic              transfer;
  logic              main_done;
  logic              main_spill;
  logic [9:0]        main_base;
  logic [3:0]        main_count;
  logic              skid_done;
  logic [LIVE_W-1:0] main_live;

  assign incoming = {beat_header[61:60], beat_header[56:0], beat_data, beat_done, beat_base, beat_count, beat_spill};

  assign main_enable = beat_valid || !ready_q;
  assign skid_enable = beat_valid && ready_q && main_valid;
  assign main_load   = !main_valid || out_ready;

  cfm_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_enable),
    .scan_en (scan_en),
    .gclk    (main_clock)
  );

  cfm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_enable),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (main_load) begin
      main_beat <= ready_q ? incoming : skid_beat;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else if (ready_q) begin
      main_valid <= beat_valid || (main_valid && !out_ready);
      ready_q    <= !(beat_valid && main_valid && !out_ready);
    end else if (out_ready) begin
      ready_q <= 1'b1;
    end
  end

  assign {main_live, out_data, main_done, main_base, main_count, main_spill} = main_beat;
  assign out_header = {2'b00, main_live[58:57], 3'b000, main_live[56:0]};
  assign skid_done  = skid_beat[15];
  assign out_valid  = main_valid;
  assign beat_ready = ready_q;
  assign transfer   = main_valid && out_ready;

  // ====================================================================
  // Completion and counter events
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_push <= 1'b0;
      spill_event <= 1'b0;
      done_event  <= 1'b0;
    end else begin
      record_push <= transfer && main_done && (main_count != 4'd0);
      spill_event <= transfer && main_spill;
      done_event  <= transfer && main_done;
    end
  end

  always_ff @(posedge clk) begin
    record_base  <= main_base;
    record_count <= main_count;
  end

  assign done_held = 2'(main_valid && main_done) + 2'(!ready_q && skid_done) + 2'(record_push);

endmodule
