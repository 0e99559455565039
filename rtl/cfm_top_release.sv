// ======================================================================
// cfm_top_release.sv
// Release engine with dependent-send table and credits
// ======================================================================

module cfm_top_release
  import cfm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Completion records from the output merge
  input  logic              record_push,
  input  logic [9:0]        record_base,
  input  logic [3:0]        record_count,
  output logic              record_room,

  // Send release link
  output logic              rel_valid,
  output logic [DESC_W-1:0] rel_desc,
  input  logic              rel_credit,
  output logic              rel_active,
  output logic [4:0]        credits,

  // Dependent-send table access from the registers
  input  logic              send_start,
  input  logic              send_write,
  input  logic [9:0]        send_index,
  input  logic [63:0]       send_wdata,
  output logic              send_done,
  output logic [63:0]       send_rdata,

  // Memory BIST
  input  logic              bist_en,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_cmp,
  input  logic              bist_rbit,
  input  logic              bist_clear,
  output logic [1:0]        send_fail
);

  localparam int RECORD_DEPTH   = 8;
  localparam int RECORD_COUNT_W = $clog2(RECORD_DEPTH + 1);

  // ====================================================================
  // Completion queue
  // ====================================================================

  logic                      record_pop;
  logic                      head_valid;
  logic [13:0]               head;
  logic [RECORD_COUNT_W-1:0] record_fill;

  cfm_top_fifo #(
    .WIDTH (14),
    .DEPTH (RECORD_DEPTH)
  ) u_records (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  ({record_base, record_count}),
    .pop        (record_pop),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (record_fill)
  );

  // The merge lets at most three done beats past its input, counting those
  // in the output register and its record flop, so it needs three free
  // entries.
  assign record_room = (record_fill <= RECORD_COUNT_W'(RECORD_DEPTH - 3));

  // ====================================================================
  // Descriptor issue
  // ====================================================================

  logic       access_busy;
  logic       current_valid;
  logic [9:0] current_address;
  logic [3:0] current_left;
  logic [4:0] credit_q;
  logic       credit_in_q;
  logic       issue;
  logic       issue_last;

  assign issue      = current_valid && (credit_q != 5'd0) && !access_busy;
  assign issue_last = issue && (current_left == 4'd1);
  assign record_pop = head_valid && (!current_valid || issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (record_pop) begin
      current_valid <= 1'b1;
    end else if (issue_last) begin
      current_valid <= 1'b0;
    end
  end

  // Entries wrap modulo 1024 with the address
  always_ff @(posedge clk) begin
    if (record_pop) begin
      current_address <= head[13:4];
      current_left    <= head[3:0];
    end else if (issue) begin
      current_address <= current_address + 1'b1;
      current_left    <= current_left - 1'b1;
    end
  end

  // Credits, taken at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q    <= '0;
    end else begin
      credit_in_q <= rel_credit;
      credit_q    <= credit_q + 5'(credit_in_q) - 5'(issue);
    end
  end

  assign credits = credit_q;

  // ====================================================================
  // Dependent-send table
  // ====================================================================

  logic              access_read;
  logic [1:0]        access_write;
  logic              access_done;
  logic [9:0]        access_index;
  logic [63:0]       access_data;
  logic              access_store;
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][127:0] macro_wdata;
  logic [1:0][127:0] macro_rdata;
  logic [127:0]      access_row;

  // The access takes its index and data at the start, into flops with no
  // reset, and each phase is a flop of its own. A core reset that reaches
  // the registers and these flops on different edges then either drops
  // the write or completes it on the named entry.
  always_ff @(posedge clk) begin
    if (send_start) begin
      access_index <= send_index;
      access_data  <= send_wdata;
      access_store <= send_write;
    end
  end

  // A write replaces one half of a row, so it reads the row first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read  <= 1'b0;
      access_write <= '0;
      access_done  <= 1'b0;
    end else begin
      access_read <= send_start;
      for (int m = 0; m < 2; m++) begin
        access_write[m] <= access_read && access_store && (access_index[9] == 1'(m));
      end
      access_done <= (access_read && !access_store) || (|access_write);
    end
  end

  assign access_busy = access_read || (|access_write);

  // The row read in the read phase stays on the macro output until the write
  assign access_row = macro_rdata[access_index[9]];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic read_here;
    logic issue_here;

    assign read_here  = access_read && (access_index[9] == 1'(m));
    assign issue_here = issue && (current_address[9] == 1'(m));

    assign macro_ce[m]    = read_here || access_write[m] || issue_here;
    assign macro_we[m]    = access_write[m];
    assign macro_addr[m]  = access_busy ? access_index[8:1] : current_address[8:1];
    assign macro_wdata[m] = access_index[0] ? {access_data, macro_rdata[m][63:0]}
                                            : {macro_rdata[m][127:64], access_data};

    cfm_sram_collar #(
      .WIDTH (128)
    ) u_table (
      .clk        (clk),
      .ce         (macro_ce[m]),
      .we         (macro_we[m]),
      .addr       (macro_addr[m]),
      .wdata      (macro_wdata[m]),
      .rdata      (macro_rdata[m]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_rbit  (bist_rbit),
      .bist_clear (bist_clear),
      .bist_fail  (send_fail[m])
    );
  end

  // Access checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(send_start && access_busy))
        else $error("a dependent-send table access started while one was running");
      for (int m = 0; m < 2; m++) begin
        if (macro_we[m]) begin
          assert (macro_addr[m] == access_index[8:1])
            else $error("a dependent-send table write left the captured index");
        end
      end
    end
  end

  assign send_done  = access_done;
  assign send_rdata = access_index[0] ? access_row[127:64] : access_row[63:0];

  // ====================================================================
  // Descriptor register
  // ====================================================================

  logic              read_valid;
  logic              read_macro;
  logic              read_half;
  logic [127:0]      read_row;
  logic              desc_clock;
  logic [DESC_W-1:0] desc_q;
  logic              rel_valid_q;
  logic              active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_macro <= current_address[9];
      read_half  <= current_address[0];
    end
  end

  assign read_row = macro_rdata[read_macro];

  cfm_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_q <= read_half ? read_row[127:64] : read_row[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= 1'b0;
      active_q    <= 1'b0;
    end else begin
      rel_valid_q <= read_valid;
      active_q    <= 1'b1;
    end
  end

  assign rel_valid  = rel_valid_q;
  assign rel_desc   = desc_q;
  assign rel_active = active_q;

endmodule
