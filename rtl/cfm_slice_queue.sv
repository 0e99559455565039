// ======================================================================
// cfm_slice_queue.sv
// Slice input register and fragment queue
// ======================================================================

module cfm_slice_queue
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Fragments from the spine
  input  logic                     frag_valid,
  output logic                     frag_ready,
  input  logic [7:0]               frag_set,
  input  logic [HDR_FORMAT:0]      frag_header,
  input  logic [DATA_W-1:0]        frag_data,

  // Oldest fragment not yet looked up
  output logic                     issue_valid,
  output logic [7:0]               issue_set,
  output logic [HDR_FORMAT:0]      issue_header,
  input  logic                     issue_take,

  // Data of the oldest fragment, read when its line operation is dispatched
  output logic [DATA_W-1:0]        read_data,
  input  logic                     read_release
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // ====================================================================
  // E3 input register
  // ====================================================================

  logic                input_valid;
  logic [7:0]          input_set;
  logic [HDR_FORMAT:0] input_header;
  logic [DATA_W-1:0]   input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= frag_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_set    <= frag_set;
    input_header <= frag_header;
    input_data   <= frag_data;
  end

  // ====================================================================
  // Entries
  // ====================================================================

  // Pointers are one-hot, so each read port is a plain AND-OR tree
  logic [QUEUE_DEPTH-1:0]               write_select;
  logic [QUEUE_DEPTH-1:0]               issue_select;
  logic [QUEUE_DEPTH-1:0]               read_select;
  logic [QUEUE_DEPTH-1:0][7:0]          entry_set;
  logic [QUEUE_DEPTH-1:0][HDR_FORMAT:0] entry_header;
  logic [QUEUE_DEPTH-1:0][DATA_W-1:0]   entry_data;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                entry_clock;
    logic [7:0]          set_q;
    logic [HDR_FORMAT:0] header_q;
    logic [DATA_W-1:0]   data_q;

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (input_valid && write_select[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      set_q    <= input_set;
      header_q <= input_header;
      data_q   <= input_data;
    end

    assign entry_set[e]    = set_q;
    assign entry_header[e] = header_q;
    assign entry_data[e]   = data_q;
  end

  // ====================================================================
  // Pointers and counts
  // ====================================================================

  // The occupancy counts a beat from its arrival at the pins until its data
  // has been read, so frag_ready covers the E3 register as well.
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] occupancy_next;
  logic [COUNT_W-1:0] unissued;

  always_comb begin
    occupancy_next = occupancy;
    if (frag_valid && !read_release) begin
      occupancy_next = occupancy + 1'b1;
    end else if (read_release && !frag_valid) begin
      occupancy_next = occupancy - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
      issue_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      occupancy    <= '0;
      unissued     <= '0;
      frag_ready   <= 1'b0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (issue_take) begin
        issue_select <= {issue_select[QUEUE_DEPTH-2:0], issue_select[QUEUE_DEPTH-1]};
      end
      if (read_release) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      if (input_valid && !issue_take) begin
        unissued <= unissued + 1'b1;
      end else if (issue_take && !input_valid) begin
        unissued <= unissued - 1'b1;
      end
      occupancy  <= occupancy_next;
      frag_ready <= (COUNT_W'(QUEUE_DEPTH) - occupancy_next) >= COUNT_W'(READY_FREE);
    end
  end

  // ====================================================================
  // Issue port
  // ====================================================================

  // With no stored entry waiting, the fragment is looked up straight from
  // the E3 register, which is written to the entry that issue_select names.
  logic                from_input;
  logic [7:0]          stored_set;
  logic [HDR_FORMAT:0] stored_header;

  always_comb begin
    stored_set    = '0;
    stored_header = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      stored_set    = stored_set | (entry_set[e] & {8{issue_select[e]}});
      stored_header = stored_header | (entry_header[e] & {(HDR_FORMAT + 1){issue_select[e]}});
    end
  end

  assign from_input   = (unissued == '0);
  assign issue_valid  = input_valid || !from_input;
  assign issue_set    = from_input ? input_set : stored_set;
  assign issue_header = from_input ? input_header : stored_header;

  // ====================================================================
  // Data port
  // ====================================================================

  // Line operations are dispatched in fragment order, so the data read is
  // always that of the oldest entry.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      read_data = read_data | (entry_data[e] & {DATA_W{read_select[e]}});
    end
  end

  // Overflow check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= COUNT_W'(QUEUE_DEPTH))
        else $error("slice input queue overflow");
    end
  end

endmodule
