// ======================================================================
// cfm_slice.sv
// Match slice: table, step slots, buffer, adder lanes
// ======================================================================

module cfm_slice
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Fragments from the spine
  input  logic                frag_valid,
  output logic                frag_ready,
  input  logic [7:0]          frag_set,
  input  logic [HEADER_W-1:0] frag_header,
  input  logic [DATA_W-1:0]   frag_data,

  // Posts from the spine
  input  logic                post_valid,
  output logic                post_ready,
  input  logic [7:0]          post_set,
  input  logic [STEP_W-1:0]   post_step,

  // Cancel and release commands
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [7:0]          cfg_set,
  input  logic [KEY_W-1:0]    cfg_key,
  input  logic                cfg_op,

  // Events for the top's counters
  output logic                cfg_evict,
  output logic                cfg_reject,
  output logic                cfg_miss,

  // Results and spills to the output merge
  output logic                res_valid,
  input  logic                res_ready,
  output logic [HEADER_W-1:0] res_header,
  output logic [DATA_W-1:0]   res_data,

  // Completion record, qualified by the res transfer
  output logic                done_valid,
  output logic [9:0]          done_base,
  output logic [3:0]          done_count,

  // Memory BIST
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic [SLICE_MACROS-1:0] mbist_fail,

  // Scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
