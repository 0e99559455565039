// ======================================================================
// cfm_sram_collar.sv
// BIST collar around one SRAM wrapper
// ======================================================================

module cfm_sram_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,

  // Functional port
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // BIST port
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_cmp,
  input  logic             bist_rbit,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic             mismatch;
  logic             fail;

  // Input mux
  assign macro_ce    = bist_en ? bist_ce : ce;
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {WIDTH{bist_wbit}} : wdata;

  // Macro
  if (WIDTH == 128) begin : g_wide
    cfm_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (rdata)
    );
  end else begin : g_narrow
    cfm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (rdata)
    );
  end

  // Comparator, a second load on the read data
  assign mismatch = bist_cmp && (rdata != {WIDTH{bist_rbit}});

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
