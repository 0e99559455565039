// ======================================================================
// cfm_top_merge.sv
// Output merge over slices and spills
// ======================================================================

module cfm_top_merge
  import cfm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Slice results with completion sideband
  input  logic [SLICES-1:0]                res_valid,
  output logic [SLICES-1:0]                res_ready,
  input  logic [SLICES-1:0][HEADER_W-1:0]  res_header,
  input  logic [SLICES-1:0][DATA_W-1:0]    res_data,
  input  logic [SLICES-1:0]                done_valid,
  input  logic [SLICES-1:0][9:0]           done_base,
  input  logic [SLICES-1:0][3:0]           done_count,

  // NO_CONTEXT spills
  input  logic                             spill_valid,
  output logic                             spill_pop,
  input  logic [HEADER_W-1:0]              spill_header,
  input  logic [DATA_W-1:0]                spill_data,

  // Completion queue has room for every done beat in flight
  input  logic                             record_room,

  // Data out port
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [HEADER_W-1:0]              out_header,
  output logic [DATA_W-1:0]                out_data,

  // Completion record, one cycle after the out transfer
  output logic                             record_push,
  output logic [9:0]                       record_base,
  output logic [3:0]                       record_count,

  // Counter events
  output logic                             spill_event,
  output logic                             done_event
);

  localparam int SOURCES = SLICES + 1;
  localparam int SPILL   = SLICES;
  localparam int INDEX_W = $clog2(SOURCES);

  // ====================================================================
  // Round robin, one cycle ahead
  // ====================================================================

  // The grant register drives res_ready and the beat select straight from
  // flops. A slice granted twice in a row may have no beat the second time,
  // which costs that one cycle.
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] next_grant;
  logic [INDEX_W-1:0] next_index;
  logic [INDEX_W-1:0] pointer;
  logic [INDEX_W:0]   candidate;
  logic               found;
  logic               open;
  logic               take;
  logic               skid_valid;

  assign request = {spill_valid, res_valid};

  always_comb begin
    next_grant = '0;
    next_index = '0;
    found      = 1'b0;
    candidate  = '0;
    for (int k = 0; k < SOURCES; k++) begin
      candidate = {1'b0, pointer} + (INDEX_W + 1)'(k);
      if (candidate >= (INDEX_W + 1)'(SOURCES)) begin
        candidate = candidate - (INDEX_W + 1)'(SOURCES);
      end
      if (!found && request[candidate[INDEX_W-1:0]]) begin
        next_grant[candidate[INDEX_W-1:0]] = 1'b1;
        next_index                         = candidate[INDEX_W-1:0];
        found                              = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      pointer <= '0;
    end else begin
      grant <= open ? next_grant : '0;
      if (open && found) begin
        if (next_index == INDEX_W'(SOURCES - 1)) begin
          pointer <= '0;
        end else begin
          pointer <= next_index + 1'b1;
        end
      end
    end
  end

  assign take      = |(grant & request);
  assign res_ready = grant[SLICES-1:0];
  assign spill_pop = grant[SPILL] && spill_valid;

  // ====================================================================
  // Selected beat
  // ====================================================================

  logic [HEADER_W-1:0] beat_header;
  logic [DATA_W-1:0]   beat_data;
  logic                beat_done;
  logic [9:0]          beat_base;
  logic [3:0]          beat_count;
  logic                beat_spill;

  always_comb begin
    beat_header = grant[SPILL] ? spill_header : '0;
    beat_data   = grant[SPILL] ? spill_data : '0;
    beat_done   = 1'b0;
    beat_base   = '0;
    beat_count  = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        beat_header = beat_header | res_header[s];
        beat_data   = beat_data | res_data[s];
        beat_done   = beat_done | done_valid[s];
        beat_base   = beat_base | done_base[s];
        beat_count  = beat_count | done_count[s];
      end
    end
  end

  assign beat_spill = (beat_header[63:60] == KIND_SPILL_FRAG);

  // ====================================================================
  // Output and skid registers
  // ====================================================================

  // out_ready reaches only the two clock gates, the valid, event and grant
  // flops and the round-robin pointer, because it arrives late in the cycle.
  logic                output_load;
  logic                output_enable;
  logic                output_clock;
  logic                output_valid;
  logic [HEADER_W-1:0] output_header;
  logic [DATA_W-1:0]   output_data;
  logic                output_done;
  logic [9:0]          output_base;
  logic [3:0]          output_count;
  logic                output_spill;
  logic                skid_enable;
  logic                skid_clock;
  logic [HEADER_W-1:0] skid_header;
  logic [DATA_W-1:0]   skid_data;
  logic                skid_done;
  logic [9:0]          skid_base;
  logic [3:0]          skid_count;
  logic                skid_spill;
  logic                transfer;

  assign output_load   = !output_valid || out_ready;
  assign output_enable = output_load && (skid_valid || take);
  assign skid_enable   = take && !output_load;
  assign transfer      = output_valid && out_ready;

  cfm_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  cfm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_enable),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid) begin
      output_header <= skid_header;
      output_data   <= skid_data;
      output_done   <= skid_done;
      output_base   <= skid_base;
      output_count  <= skid_count;
      output_spill  <= skid_spill;
    end else begin
      output_header <= beat_header;
      output_data   <= beat_data;
      output_done   <= beat_done;
      output_base   <= beat_base;
      output_count  <= beat_count;
      output_spill  <= beat_spill;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_header <= beat_header;
    skid_data   <= beat_data;
    skid_done   <= beat_done;
    skid_base   <= beat_base;
    skid_count  <= beat_count;
    skid_spill  <= beat_spill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= skid_valid || take;
      end
      if (output_load) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign out_valid  = output_valid;
  assign out_header = output_header;
  assign out_data   = output_data;

  // ====================================================================
  // Completion and counter events
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_push <= 1'b0;
      spill_event <= 1'b0;
      done_event  <= 1'b0;
    end else begin
      record_push <= transfer && output_done && (output_count != 4'd0);
      spill_event <= transfer && output_spill;
      done_event  <= transfer && output_done;
    end
  end

  always_ff @(posedge clk) begin
    record_base  <= output_base;
    record_count <= output_count;
  end

  // ====================================================================
  // Grant window
  // ====================================================================

  // record_room leaves space for three done beats past the merge's input.
  // A grant is issued a cycle before its beat arrives, so it also waits
  // while three done beats are already on their way to the queue.
  logic [2:0] done_in_flight;
  logic       skid_free;

  assign skid_free      = output_load || (!skid_valid && !take);
  assign done_in_flight = 3'(record_push)
                        + 3'(output_valid && output_done)
                        + 3'(skid_valid && skid_done)
                        + 3'(take && beat_done);
  assign open           = skid_free && record_room && (done_in_flight < 3'd3);

endmodule
