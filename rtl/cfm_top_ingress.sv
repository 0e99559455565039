// ======================================================================
// cfm_top_ingress.sv
// Ingress, hash and spine stages with context table
// ======================================================================

module cfm_top_ingress
  import cfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Ingress port, reserved header bits unused
  input  logic                          in_valid,
  output logic                          in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEADER_W-1:0]           in_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]             in_data,

  // Spine, one register bank per slice column, and the registered readies
  input  logic [SLICES-1:0]             frag_ready,
  output logic [SLICES-1:0]             frag_valid,
  output logic [1:0][7:0]               frag_set,
  output logic [1:0][HEADER_W-1:0]      frag_header,
  output logic [1:0][DATA_W-1:0]        frag_data,

  // Ports closed after a BIST start
  input  logic                          bist_lock,

  // Fragments of disabled communicators
  output logic                          spill_valid,
  input  logic                          spill_pop,
  output logic [HEADER_W-1:0]           spill_header,
  output logic [DATA_W-1:0]             spill_data,

  // Context table access from the registers
  input  logic                          ctx_start,
  input  logic                          ctx_write,
  input  logic [7:0]                    ctx_index,
  input  logic [63:0]                   ctx_wdata,
  output logic                          ctx_done,
  output logic [63:0]                   ctx_rdata,

  // Memory BIST
  input  logic                          bist_en,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_wbit,
  input  logic                          bist_cmp,
  input  logic                          bist_rbit,
  input  logic                          bist_clear,
  output logic                          ctx_fail
);

  // Reserved header bits 63:52 are not registered
  localparam int FIELDS_W      = HDR_FORMAT + 1;
  localparam int SPILL_W       = FIELDS_W + DATA_W;
  localparam int SPILL_DEPTH   = 5;
  localparam int SPILL_COUNT_W = $clog2(SPILL_DEPTH + 1);

  // ====================================================================
  // E0 ingress register
  // ====================================================================

  logic                ready_q;
  logic                e0_capture;
  logic                e0_clock;
  logic                e0_valid;
  logic [FIELDS_W-1:0] e0_header;
  logic [DATA_W-1:0]   e0_data;

  assign e0_capture = in_valid && ready_q;

  cfm_clock_gate u_e0_gate (
    .clk     (clk),
    .enable  (e0_capture),
    .scan_en (scan_en),
    .gclk    (e0_clock)
  );

  always_ff @(posedge e0_clock) begin
    e0_header <= in_header[FIELDS_W-1:0];
    e0_data   <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= e0_capture;
    end
  end

  // ====================================================================
  // E1 hash register
  // ====================================================================

  logic [1:0]          e0_slice;
  logic [7:0]          e0_set;
  logic                e1_clock;
  logic                e1_valid;
  logic [FIELDS_W-1:0] e1_header;
  logic [DATA_W-1:0]   e1_data;
  logic [1:0]          e1_slice;
  logic [7:0]          e1_set;

  cfm_top_hash u_hash (
    .key   (e0_header[KEY_W-1:0]),
    .slice (e0_slice),
    .set   (e0_set)
  );

  cfm_clock_gate u_e1_gate (
    .clk     (clk),
    .enable  (e0_valid),
    .scan_en (scan_en),
    .gclk    (e1_clock)
  );

  always_ff @(posedge e1_clock) begin
    e1_header <= e0_header;
    e1_data   <= e0_data;
    e1_slice  <= e0_slice;
    e1_set    <= e0_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  // ====================================================================
  // Context table
  // ====================================================================

  logic        ctx_pending;
  logic        ctx_go;
  logic        ctx_stolen;
  logic        ctx_steal;
  logic        ctx_wait;
  logic [7:0]  access_index;
  logic [63:0] access_data;
  logic        access_store;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_rdata;

  // The access takes its index and data at the start, into flops with no
  // reset, and the cycle that reaches the macro is one flop. A core reset
  // that reaches the registers and these flops on different edges then
  // either drops the write or completes it on the named entry.
  always_ff @(posedge clk) begin
    if (ctx_start) begin
      access_index <= ctx_index;
      access_data  <= ctx_wdata;
      access_store <= ctx_write;
    end
  end

  // An access runs in a cycle with no beat in E0, so the lookup of E1 never
  // meets it. While beats flow, one ingress cycle is taken to make the gap.
  assign ctx_wait  = ctx_start || ctx_pending;
  assign ctx_steal = ctx_pending && !ctx_stolen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
      ctx_go      <= 1'b0;
      ctx_stolen  <= 1'b0;
      ctx_done    <= 1'b0;
    end else begin
      ctx_pending <= ctx_wait && e0_capture;
      ctx_go      <= ctx_wait && !e0_capture;
      if (ctx_go) begin
        ctx_stolen <= 1'b0;
      end else if (ctx_steal) begin
        ctx_stolen <= 1'b1;
      end
      ctx_done <= ctx_go;
    end
  end

  assign table_ce   = e0_valid || ctx_go;
  assign table_we   = ctx_go && access_store;
  assign table_addr = ctx_go ? access_index : e0_header[7:0];

  cfm_sram_collar #(
    .WIDTH (64)
  ) u_context (
    .clk        (clk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (access_data),
    .rdata      (table_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (ctx_fail)
  );

  assign ctx_rdata = table_rdata;

  // Access checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ctx_start && (ctx_pending || ctx_go)))
        else $error("a context table access started while one was waiting");
      assert (!(ctx_go && e0_valid))
        else $error("a context table access met a lookup");
      if (table_we) begin
        assert (table_addr == access_index)
          else $error("a context table write left the captured index");
      end
    end
  end

  // ====================================================================
  // E2 spine register
  // ====================================================================

  logic              context_enabled;
  logic              spill_push;
  logic [SLICES-1:0] frag_valid_q;

  assign context_enabled = table_rdata[0];
  assign spill_push      = e1_valid && !context_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        frag_valid_q[s] <= e1_valid && context_enabled && (e1_slice == 2'(s));
      end
    end
  end

  assign frag_valid = frag_valid_q;

  // Slices s and s + 2 stand in one column and share its bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                bank_load;
    logic                bank_clock;
    logic [FIELDS_W-1:0] bank_header;
    logic [DATA_W-1:0]   bank_data;
    logic [7:0]          bank_set;

    assign bank_load = e1_valid && context_enabled && (e1_slice[0] == 1'(b));

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_load),
      .scan_en (scan_en),
      .gclk    (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_header <= e1_header;
      bank_data   <= e1_data;
      bank_set    <= e1_set;
    end

    assign frag_set[b]    = bank_set;
    assign frag_header[b] = {{(HEADER_W - FIELDS_W){1'b0}}, bank_header};
    assign frag_data[b]   = bank_data;
  end

  // ====================================================================
  // NO_CONTEXT spill queue
  // ====================================================================

  logic                     spill_head_valid;
  logic [SPILL_W-1:0]       spill_head;
  logic [SPILL_COUNT_W-1:0] spill_count;

  cfm_top_fifo #(
    .WIDTH (SPILL_W),
    .DEPTH (SPILL_DEPTH)
  ) u_spill (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (spill_push),
    .push_data  ({e1_header, e1_data}),
    .pop        (spill_pop),
    .head_valid (spill_head_valid),
    .head_data  (spill_head),
    .count      (spill_count)
  );

  assign spill_valid  = spill_head_valid;
  assign spill_header = {KIND_SPILL_FRAG, 4'b0, REASON_NO_CONTEXT, spill_head[SPILL_W-1:DATA_W]};
  assign spill_data   = spill_head[DATA_W-1:0];

  // ====================================================================
  // Ingress ready
  // ====================================================================

  logic spill_room;

  // Ingress stays open only while the queue holds one entry or none, because
  // the beats in E0 and E1 and two more accepted by the registered ready can
  // all still spill.
  assign spill_room = (spill_count < SPILL_COUNT_W'(2));

  // The slices' readies arrive registered by the return stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !bist_lock && (&frag_ready) && spill_room && !ctx_steal;
    end
  end

  assign in_ready = ready_q;

endmodule
