// ======================================================================
// cfm_slice_output.sv
// Output queue of results and spills
// ======================================================================

module cfm_slice_output
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Entries are taken in dispatch order and filled when their data arrive
  output logic                      output_space,
  output logic [OUTPUT_INDEX_W-1:0] output_tail,
  input  logic                      output_allocate,
  input  logic [HEADER_W-1:0]       output_header,
  input  logic                      output_done,
  input  logic [9:0]                output_send_base,
  input  logic [3:0]                output_send_count,
  input  logic [4:0]                output_slot,
  input  logic                      output_fill,
  input  logic [OUTPUT_INDEX_W-1:0] output_fill_index,
  input  logic [DATA_W-1:0]         output_fill_data,

  // Results and spills to the output merge
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [HEADER_W-1:0]       res_header,
  output logic [DATA_W-1:0]         res_data,

  // Completion record
  output logic                      done_valid,
  output logic [9:0]                done_base,
  output logic [3:0]                done_count,

  // Slot of a completed step, freed once its last line has left
  output logic [SLOTS-1:0]          retire_request
);

  localparam int COUNT_W = $clog2(OUTPUT_DEPTH + 1);

  typedef struct packed {
    logic [HEADER_W-1:0] header;
    logic                done;
    logic [9:0]          send_base;
    logic [3:0]          send_count;
    logic [4:0]          slot;
  } record_t;

  logic [OUTPUT_INDEX_W-1:0]               head;
  logic [OUTPUT_INDEX_W-1:0]               tail;
  logic [COUNT_W-1:0]                      used;
  logic [OUTPUT_DEPTH-1:0]                 filled;
  logic [OUTPUT_DEPTH-1:0][$bits(record_t)-1:0] record;
  logic [OUTPUT_DEPTH-1:0][DATA_W-1:0]     data;
  logic                                    pop;
  record_t                                 head_record;

  // ====================================================================
  // Entries
  // ====================================================================

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_entry
    logic record_clock;
    logic data_clock;

    cfm_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (output_allocate && (tail == OUTPUT_INDEX_W'(e))),
      .scan_en (scan_en),
      .gclk    (record_clock)
    );

    logic [$bits(record_t)-1:0] record_q;
    logic [DATA_W-1:0]          data_q;

    always_ff @(posedge record_clock) begin
      record_q <= {output_header, output_done, output_send_base, output_send_count, output_slot};
    end

    cfm_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (output_fill && (output_fill_index == OUTPUT_INDEX_W'(e))),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= output_fill_data;
    end

    assign record[e] = record_q;
    assign data[e]   = data_q;
  end

  // ====================================================================
  // Pointers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      used   <= '0;
      filled <= '0;
    end else begin
      if (output_allocate) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (output_allocate && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !output_allocate) begin
        used <= used - 1'b1;
      end
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        if (output_fill && (output_fill_index == OUTPUT_INDEX_W'(e))) begin
          filled[e] <= 1'b1;
        end else if (pop && (head == OUTPUT_INDEX_W'(e))) begin
          filled[e] <= 1'b0;
        end
      end
    end
  end

  assign output_space = (used != COUNT_W'(OUTPUT_DEPTH));
  assign output_tail  = tail;

  // ====================================================================
  // Head
  // ====================================================================

  assign head_record = record_t'(record[head]);
  assign res_valid   = (used != '0) && filled[head];
  assign res_header  = head_record.header;
  assign res_data    = data[head];
  assign pop         = res_valid && res_ready;

  assign done_valid = res_valid && head_record.done;
  assign done_base  = head_record.send_base;
  assign done_count = head_record.send_count;

  assign retire_request = (pop && head_record.done) ? (SLOTS'(1) << head_record.slot) : '0;

endmodule
