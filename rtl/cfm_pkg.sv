// ======================================================================
// cfm_pkg.sv
// Shared constants and field positions
// ======================================================================

package cfm_pkg;

  // Sizing
  localparam int LANES        = 4;
  localparam int SLICES       = 4;
  localparam int SETS         = 256;
  localparam int SLOTS        = 32;
  localparam int LINES        = 256;
  localparam int SEND_ENTRIES = 1024;
  localparam int MAX_CREDITS  = 16;

  // Widths
  localparam int DATA_W   = 256;
  localparam int HEADER_W = 64;
  localparam int STEP_W   = 128;
  localparam int KEY_W    = 48;
  localparam int DESC_W   = 64;

  // Fragment header fields
  localparam int HDR_OFFSET_LO = 48;
  localparam int HDR_FORMAT    = 51;

  // Posted step fields
  localparam int POST_FRAGS_LO    = 48;
  localparam int POST_OPERANDS_LO = 51;
  localparam int POST_FORMAT      = 53;
  localparam int POST_TAG_LO      = 64;
  localparam int POST_BASE_LO     = 96;
  localparam int POST_COUNT_LO    = 106;

  // Output kinds
  localparam logic [3:0] KIND_RESULT     = 4'd0;
  localparam logic [3:0] KIND_SPILL_FRAG = 4'd1;
  localparam logic [3:0] KIND_SPILL_LINE = 4'd2;

  // Spill reasons
  localparam logic [3:0] REASON_NO_WAY     = 4'd1;
  localparam logic [3:0] REASON_NO_SLOT    = 4'd2;
  localparam logic [3:0] REASON_CANCELLED  = 4'd3;
  localparam logic [3:0] REASON_OFFSET     = 4'd4;
  localparam logic [3:0] REASON_SURPLUS    = 4'd5;
  localparam logic [3:0] REASON_FORMAT     = 4'd6;
  localparam logic [3:0] REASON_NO_CONTEXT = 4'd7;

  // Spilled line causes
  localparam logic [1:0] CAUSE_EVICTED   = 2'd0;
  localparam logic [1:0] CAUSE_CANCELLED = 2'd1;
  localparam logic [1:0] CAUSE_FORMAT    = 2'd2;

  // Slice commands
  localparam logic CMD_CANCEL  = 1'b0;
  localparam logic CMD_RELEASE = 1'b1;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IDCODE_VERSION  = 4'h1;
  localparam logic [15:0] IDCODE_PART     = 16'h0C3F;
  localparam logic [31:0] AHB_ID          = 32'hCF40_0100;

  // Macros under BIST
  localparam int SLICE_MACROS = 4;
  localparam int TOP_MACROS   = 3;
  localparam int ALL_MACROS   = SLICES * SLICE_MACROS + TOP_MACROS;

endpackage
