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

  // Completion queue has room for every done beat in flight, and the
  // done beats that the output register holds
  input  logic                             record_room,
  input  logic [1:0]                       done_held,

  // Head of the queue, to the output register
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [HEADER_W-1:0]              out_header,
  output logic [DATA_W-1:0]                out_data,
  output logic                             out_done,
  output logic [9:0]                       out_base,
  output logic [3:0]                       out_count,
  output logic                             out_spill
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
  // Output queue
  // ====================================================================

  // Three entries, written in turn when a granted beat arrives and read in
  // turn by the output register. The return stages' valids come from under
  // the slice columns, and the entries' clock gates sit early on the tree,
  // so no valid reaches a gate. An entry's gate opens whenever a grant is
  // out, and the entry counts only if a beat came. The grant window counts
  // no transfer. The third entry keeps full rate with that window.
  localparam int ENTRIES = 3;
  // Header bits 63:62 and 59:57 are zero in every beat, so only the kind
  // bits 61:60 and bits 56:0 are stored.
  localparam int LIVE_W  = 59;
  localparam int ENTRY_W = LIVE_W + DATA_W + 1 + 10 + 4 + 1;

  logic [ENTRY_W-1:0]              beat_entry;
  logic [ENTRIES-1:0][ENTRY_W-1:0] entry;
  logic [ENTRIES-1:0]              entry_done;
  logic [ENTRIES-1:0]              entry_held;
  logic [ENTRIES-1:0]              write_enable;
  logic [ENTRIES-1:0]              entry_clock;
  logic                            granted;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [1:0]                      count;
  logic [LIVE_W-1:0]               head_live;
  logic [HEADER_W-1:0]             head_header;
  logic [DATA_W-1:0]               head_data;
  logic                            head_done;
  logic [9:0]                      head_base;
  logic [3:0]                      head_count;
  logic                            head_spill;
  logic                            output_valid;
  logic                            transfer;

  assign beat_entry = {beat_header[61:60], beat_header[56:0], beat_data, beat_done, beat_base, beat_count, beat_spill};
  assign granted    = |grant;

  // The entry under the write pointer is free whenever a grant is out,
  // because the grant window left room for the beat.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] offset;

    assign write_enable[e] = granted && (write_pointer == 2'(e));

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry[e] <= beat_entry;
    end

    // Place of the entry behind the head
    assign offset        = (2'(e) >= read_pointer) ? 2'(e) - read_pointer : 2'(e) + 2'(ENTRIES) - read_pointer;
    assign entry_held[e] = (offset < count);
    assign entry_done[e] = entry_held[e] && entry[e][ENTRY_W-LIVE_W-DATA_W-1];
  end

  assign {head_live, head_data, head_done, head_base, head_count, head_spill} = entry[read_pointer];
  assign head_header = {2'b00, head_live[58:57], 3'b000, head_live[56:0]};

  assign output_valid = (count != 2'd0);
  assign transfer     = output_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count + 2'(take) - 2'(transfer);
      if (take) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (transfer) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign out_valid  = output_valid;
  assign out_header = head_header;
  assign out_data   = head_data;
  assign out_done   = head_done;
  assign out_base   = head_base;
  assign out_count  = head_count;
  assign out_spill  = head_spill;

  // ====================================================================
  // Grant window
  // ====================================================================

  // A grant is issued a cycle before its beat arrives, so it needs room
  // for that beat with no transfer in this cycle or the next. record_room
  // leaves space for three done beats past the merge's input, so a grant
  // also waits while three done beats are already on their way to the
  // completion queue: in the merge's queue, in the output register or in
  // its record flop.
  logic [2:0] done_in_flight;
  logic       queue_free;

  assign queue_free     = (3'(count) + 3'(take) <= 3'(ENTRIES - 1));
  assign done_in_flight = 3'(done_held)
                        + 3'(entry_done[0]) + 3'(entry_done[1]) + 3'(entry_done[2])
                        + 3'(take && beat_done);
  assign open           = queue_free && record_room && (done_in_flight < 3'd3);

endmodule
