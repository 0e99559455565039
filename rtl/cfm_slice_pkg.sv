// ======================================================================
// cfm_slice_pkg.sv
// Match slice sizes, encodings and pipeline records
// ======================================================================

package cfm_slice_pkg;

  import cfm_pkg::*;

  // ====================================================================
  // Sizes
  // ====================================================================

  // Input queue, sized for back-to-back steps of 8 fragments and 2 operands
  localparam int QUEUE_DEPTH = 28;
  localparam int READY_FREE  = 6;

  localparam int SLOT_OPS_DEPTH = 4;
  localparam int OUTPUT_DEPTH   = 4;
  localparam int OUTPUT_INDEX_W = $clog2(OUTPUT_DEPTH);

  // Lane cycles per beat, and the writeback distance of a combining beat.
  // Writebacks must not fall on the read cycle of a later beat that follows
  // at the lane rate, so the distance is kept off a multiple of CHUNKS.
  localparam int WORDS      = DATA_W / 32;
  localparam int CHUNKS     = (WORDS + LANES - 1) / LANES;
  localparam int WRITEBACK  = ((CHUNKS + 3) % CHUNKS == 0) ? CHUNKS + 4 : CHUNKS + 3;
  localparam int RESULT_AGE = CHUNKS + 3;
  localparam int TRACK_AGES = (WRITEBACK > RESULT_AGE) ? WRITEBACK : RESULT_AGE;

  // ====================================================================
  // Match table entry
  // ====================================================================

  localparam int ENTRY_SLOT_LO  = 48;
  localparam int ENTRY_STATE_LO = 53;

  localparam logic [1:0] ENTRY_PARKED    = 2'd0;
  localparam logic [1:0] ENTRY_POSTED    = 2'd1;
  localparam logic [1:0] ENTRY_CANCELLED = 2'd2;

  // Slot state seen by the decision stage
  localparam logic [1:0] SLOT_FREE       = 2'd0;
  localparam logic [1:0] SLOT_PARKED     = 2'd1;
  localparam logic [1:0] SLOT_POSTED     = 2'd2;
  localparam logic [1:0] SLOT_CANCELLING = 2'd3;

  // ====================================================================
  // Match pipeline operations
  // ====================================================================

  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_FRAG    = 3'd1;
  localparam logic [2:0] OP_POST    = 3'd2;
  localparam logic [2:0] OP_COMMAND = 3'd3;
  localparam logic [2:0] OP_RETIRE  = 3'd4;

  // ====================================================================
  // Slot operations, from the decision stage to the slot sequencer
  // ====================================================================

  localparam logic [1:0] SLOT_OP_SPILL  = 2'd0;
  localparam logic [1:0] SLOT_OP_FRAG   = 2'd1;
  localparam logic [1:0] SLOT_OP_POST   = 2'd2;
  localparam logic [1:0] SLOT_OP_CANCEL = 2'd3;

  // Post fields carried to the slot sequencer
  localparam int PAYLOAD_W = 52;

  typedef struct packed {
    logic [3:0]  send_count;
    logic [9:0]  send_base;
    logic [31:0] tag;
    logic        format;
    logic [1:0]  operands;
    logic [2:0]  frag_count;
  } post_fields_t;

  typedef struct packed {
    logic [1:0]               kind;
    logic [4:0]               slot;
    logic [2:0]               offset;
    logic                     format;
    logic                     allocate;
    logic                     evict;
    logic [3:0]               reason;
    logic [PAYLOAD_W-1:0]     payload;
  } slot_op_t;

  // ====================================================================
  // Line operations, from the slot sequencer to the buffer
  // ====================================================================

  localparam logic [2:0] LINE_WRITE     = 3'd0;
  localparam logic [2:0] LINE_FRAG_OUT  = 3'd1;
  localparam logic [2:0] LINE_READ_OUT  = 3'd2;
  localparam logic [2:0] LINE_ADD_WRITE = 3'd3;
  localparam logic [2:0] LINE_ADD_OUT   = 3'd4;

  typedef struct packed {
    logic [2:0]               kind;
    logic [7:0]               line;
    logic                     format;
    logic [HEADER_W-1:0]      header;
    logic                     done;
    logic [9:0]               send_base;
    logic [3:0]               send_count;
  } line_op_t;

endpackage
