// ======================================================================
// cfm_slice.sv
// Match slice: table, step slots, buffer, adder lanes
// ======================================================================

module cfm_slice
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Fragments from the spine
  input  logic                frag_valid,
  output logic                frag_ready,
  input  logic [7:0]          frag_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEADER_W-1:0] frag_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]   frag_data,

  // Posts from the spine
  input  logic                post_valid,
  output logic                post_ready,
  input  logic [7:0]          post_set,
  input  logic [STEP_W-1:0]   post_step,
  input  logic                post_cancelled,
  output logic                post_waiting,

  // Cancel and release commands
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [7:0]          cfg_set,
  input  logic [KEY_W-1:0]    cfg_key,
  input  logic                cfg_op,
  input  logic                cfg_held,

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  // ====================================================================
  // Memory BIST
  // ====================================================================

  logic       bist_busy;
  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_cmp;
  logic       bist_rbit;
  logic       bist_clear;

  cfm_mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (mbist_start),
    .busy       (bist_busy),
    .done       (mbist_done),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear)
  );

  // ====================================================================
  // Input queue
  // ====================================================================

  logic                issue_valid;
  logic [7:0]          issue_set;
  logic [HDR_FORMAT:0] issue_header;
  logic                issue_take;
  logic [DATA_W-1:0]   read_data;
  logic                read_release;

  cfm_slice_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_set     (frag_set),
    .frag_header  (frag_header[HDR_FORMAT:0]),
    .frag_data    (frag_data),
    .issue_valid  (issue_valid),
    .issue_set    (issue_set),
    .issue_header (issue_header),
    .issue_take   (issue_take),
    .read_data    (read_data),
    .read_release (read_release)
  );

  // ====================================================================
  // Match table
  // ====================================================================

  logic [1:0]       table_ce;
  logic [1:0]       table_we;
  logic [7:0]       table_addr;
  logic [63:0]      table_wdata;
  logic [1:0][63:0] table_rdata;
  logic [SLOTS-1:0] retire_request;
  logic [SLOTS-1:0] slot_complete;
  logic             slot_op_valid;
  slot_op_t         slot_op;
  logic [2:0]       slot_op_space;

  cfm_slice_match u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .halt           (bist_busy),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_set       (post_set),
    .post_step      (post_step),
    .post_cancelled (post_cancelled),
    .post_waiting   (post_waiting),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_set        (cfg_set),
    .cfg_key        (cfg_key),
    .cfg_op         (cfg_op),
    .cfg_held       (cfg_held),
    .cfg_evict      (cfg_evict),
    .cfg_reject     (cfg_reject),
    .cfg_miss       (cfg_miss),
    .issue_valid    (issue_valid),
    .issue_set      (issue_set),
    .issue_header   (issue_header),
    .issue_take     (issue_take),
    .table_ce       (table_ce),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata),
    .retire_request (retire_request),
    .slot_complete  (slot_complete),
    .slot_op_valid  (slot_op_valid),
    .slot_op        (slot_op),
    .slot_op_space  (slot_op_space)
  );

  for (genvar w = 0; w < 2; w++) begin : g_way
    cfm_sram_collar #(
      .WIDTH (64)
    ) u_collar (
      .clk        (clk),
      .ce         (table_ce[w]),
      .we         (table_we[w]),
      .addr       (table_addr),
      .wdata      (table_wdata),
      .rdata      (table_rdata[w]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_rbit  (bist_rbit),
      .bist_clear (bist_clear),
      .bist_fail  (mbist_fail[w])
    );
  end

  // ====================================================================
  // Step slots
  // ====================================================================

  logic     line_valid;
  line_op_t line_op;
  logic     line_ready;

  cfm_slice_slots u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_op_valid (slot_op_valid),
    .slot_op       (slot_op),
    .slot_op_space (slot_op_space),
    .line_valid    (line_valid),
    .line_op       (line_op),
    .line_ready    (line_ready),
    .slot_complete (slot_complete)
  );

  // ====================================================================
  // Fragment buffer and adder lanes
  // ====================================================================

  logic                      buffer_ce;
  logic                      buffer_we;
  logic [7:0]                buffer_addr;
  logic [DATA_W-1:0]         buffer_wdata;
  logic [DATA_W-1:0]         buffer_rdata;
  logic                      output_space;
  logic [OUTPUT_INDEX_W-1:0] output_tail;
  logic                      output_allocate;
  logic [HEADER_W-1:0]       output_header;
  logic                      output_done;
  logic [9:0]                output_send_base;
  logic [3:0]                output_send_count;
  logic [4:0]                output_slot;
  logic                      output_fill;
  logic [OUTPUT_INDEX_W-1:0] output_fill_index;
  logic [DATA_W-1:0]         output_fill_data;

  cfm_slice_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_op           (line_op),
    .line_ready        (line_ready),
    .read_data         (read_data),
    .read_release      (read_release),
    .buffer_ce         (buffer_ce),
    .buffer_we         (buffer_we),
    .buffer_addr       (buffer_addr),
    .buffer_wdata      (buffer_wdata),
    .buffer_rdata      (buffer_rdata),
    .output_space      (output_space),
    .output_tail       (output_tail),
    .output_allocate   (output_allocate),
    .output_header     (output_header),
    .output_done       (output_done),
    .output_send_base  (output_send_base),
    .output_send_count (output_send_count),
    .output_slot       (output_slot),
    .output_fill       (output_fill),
    .output_fill_index (output_fill_index),
    .output_fill_data  (output_fill_data)
  );

  // Half h holds bits 128h+127:128h of every line
  for (genvar h = 0; h < 2; h++) begin : g_half
    cfm_sram_collar #(
      .WIDTH (128)
    ) u_collar (
      .clk        (clk),
      .ce         (buffer_ce),
      .we         (buffer_we),
      .addr       (buffer_addr),
      .wdata      (buffer_wdata[128*h +: 128]),
      .rdata      (buffer_rdata[128*h +: 128]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_rbit  (bist_rbit),
      .bist_clear (bist_clear),
      .bist_fail  (mbist_fail[2 + h])
    );
  end

  // ====================================================================
  // Output queue
  // ====================================================================

  cfm_slice_output u_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .output_space      (output_space),
    .output_tail       (output_tail),
    .output_allocate   (output_allocate),
    .output_header     (output_header),
    .output_done       (output_done),
    .output_send_base  (output_send_base),
    .output_send_count (output_send_count),
    .output_slot       (output_slot),
    .output_fill       (output_fill),
    .output_fill_index (output_fill_index),
    .output_fill_data  (output_fill_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_header        (res_header),
    .res_data          (res_data),
    .done_valid        (done_valid),
    .done_base         (done_base),
    .done_count        (done_count),
    .retire_request    (retire_request)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
