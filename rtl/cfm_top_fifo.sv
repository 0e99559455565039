// ======================================================================
// cfm_top_fifo.sv
// Flop FIFO with one clock gate per entry
// ======================================================================

module cfm_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          count_q;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic             entry_write;
    logic [WIDTH-1:0] entry_q;

    assign entry_write = push && (write_pointer == POINTER_W'(i));

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        if (write_pointer == POINTER_W'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (pop) begin
        if (read_pointer == POINTER_W'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data  = entries[read_pointer];
  assign count      = count_q;

endmodule
