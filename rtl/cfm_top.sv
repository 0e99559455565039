// ======================================================================
// cfm_top.sv
// Collective fragment matcher top level
// ======================================================================

module cfm_top
  import cfm_pkg::*;
#(
  // JEDEC manufacturer code of the IDCODE, set at chip integration
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h059
) (
  input  logic                clk,
  input  logic                rst_n,

  // Ingress
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [HEADER_W-1:0] in_header,
  input  logic [DATA_W-1:0]   in_data,

  // Posted steps
  input  logic                post_valid,
  output logic                post_ready,
  input  logic [STEP_W-1:0]   post_step,

  // Data out
  output logic                out_valid,
  input  logic                out_ready,
  output logic [HEADER_W-1:0] out_header,
  output logic [DATA_W-1:0]   out_data,

  // Send release
  output logic                rel_valid,
  output logic [DESC_W-1:0]   rel_desc,
  input  logic                rel_credit,
  output logic                rel_active,

  // AHB-Lite
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // TAP
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,

  // Scan, stitched by the flow
  input  logic                scan_mode,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]          scan_out
);

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  logic core_rst_n;
  logic bus_rst_n;

  cfm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  cfm_reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (bus_rst_n)
  );

  // ====================================================================
  // Core reset distribution
  // ====================================================================

  // One register for the top's own units and one for each slice, so that
  // no single net of the synchronized reset spans the die. rst_n forces
  // their kit flops low as it does the synchronizer's, so the core enters
  // reset with the assertion and still leaves it on the third edge.
  logic              top_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              top_rst_out_n;
  logic [SLICES-1:0] slice_rst_out_n;

  cfm_async_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_top_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (top_rst_n)
  );

  cfm_async_register #(
    .WIDTH       (SLICES),
    .RESET_VALUE ('0)
  ) u_slice_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({SLICES{core_rst_n}}),
    .q     (slice_rst_n)
  );

  // Scan bypass, as in the synchronizer
  assign top_rst_out_n   = scan_mode ? rst_n : top_rst_n;
  assign slice_rst_out_n = scan_mode ? {SLICES{rst_n}} : slice_rst_n;

  // Distribution checks. While rst_n is low every edge must already find
  // the distributed resets low, from any start state.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (slice_rst_out_n == {SLICES{top_rst_out_n}})
        else $error("a slice reset differs from the top's");
    end else begin
      assert (!top_rst_out_n && (slice_rst_out_n == '0))
        else $error("a distributed core reset is high at a clk edge while rst_n is low");
    end
  end

  // ====================================================================
  // Internal nets
  // ====================================================================

  // Spine and slices
  logic [SLICES-1:0]                   frag_valid;
  logic [SLICES-1:0]                   frag_ready;
  logic [1:0][7:0]                     frag_set;
  logic [1:0][HEADER_W-1:0]            frag_header;
  logic [1:0][DATA_W-1:0]              frag_data;
  logic [SLICES-1:0]                   slice_post_valid;
  logic [SLICES-1:0]                   slice_post_ready;
  logic [7:0]                          slice_post_set;
  logic [STEP_W-1:0]                   slice_post_step;
  logic                                slice_post_cancelled;
  logic [SLICES-1:0]                   slice_post_waiting;
  logic [SLICES-1:0]                   cfg_valid;
  logic [SLICES-1:0]                   cfg_ready;
  logic [7:0]                          cfg_set;
  logic [KEY_W-1:0]                    cfg_key;
  logic                                cfg_op;
  logic                                cfg_held;
  logic [SLICES-1:0]                   slice_evict;
  logic [SLICES-1:0]                   slice_reject;
  logic [SLICES-1:0]                   slice_miss;
  logic [SLICES-1:0]                   slice_res_valid;
  logic [SLICES-1:0]                   slice_res_ready;
  logic [SLICES-1:0][HEADER_W-1:0]     slice_res_header;
  logic [SLICES-1:0][DATA_W-1:0]       slice_res_data;
  logic [SLICES-1:0]                   slice_done_valid;
  logic [SLICES-1:0][9:0]              slice_done_base;
  logic [SLICES-1:0][3:0]              slice_done_count;
  logic [SLICES-1:0]                   slice_done;
  logic [SLICES-1:0][SLICE_MACROS-1:0] slice_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][7:0]              slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Return stages
  logic [SLICES-1:0]                   res_valid;
  logic [SLICES-1:0]                   res_ready;
  logic [SLICES-1:0][HEADER_W-1:0]     res_header;
  logic [SLICES-1:0][DATA_W-1:0]       res_data;
  logic [SLICES-1:0]                   done_valid;
  logic [SLICES-1:0][9:0]              done_base;
  logic [SLICES-1:0][3:0]              done_count;
  logic [SLICES-1:0]                   frag_ready_q;
  logic [SLICES-1:0]                   slice_evict_q;
  logic [SLICES-1:0]                   slice_reject_q;
  logic [SLICES-1:0]                   slice_miss_q;
  logic [SLICES-1:0]                   slice_done_q;
  logic [SLICES-1:0][SLICE_MACROS-1:0] slice_fail_q;

  // Merge queue head to the output register
  logic                                head_valid;
  logic                                head_ready;
  logic [HEADER_W-1:0]                 head_header;
  logic [DATA_W-1:0]                   head_data;
  logic                                head_done;
  logic [9:0]                          head_base;
  logic [3:0]                          head_count;
  logic                                head_spill;
  logic [1:0]                          done_held;

  // Spills, records and events
  logic                                spill_valid;
  logic                                spill_pop;
  logic [HEADER_W-1:0]                 spill_header;
  logic [DATA_W-1:0]                   spill_data;
  logic                                spill_beat_valid;
  logic                                spill_beat_ready;
  logic [HEADER_W-1:0]                 spill_beat_header;
  logic [DATA_W-1:0]                   spill_beat_data;
  logic                                record_push;
  logic [9:0]                          record_base;
  logic [3:0]                          record_count;
  logic                                record_room;
  logic                                spill_event;
  logic                                done_event;
  logic [4:0]                          credits;

  // Port registers
  logic                                ingress_ready;
  logic                                post_ready_q;
  logic                                out_valid_q;
  logic                                rel_valid_q;
  logic                                rel_active_q;
  logic                                hreadyout_q;

  // Register access
  logic                                req;
  logic [5:0]                          req_index;
  logic                                req_write;
  logic [31:0]                         req_wdata;
  logic                                ack;
  logic [31:0]                         ack_rdata;
  logic                                cmd_issue;
  logic [KEY_W-1:0]                    cmd_key;
  logic                                cmd_op;
  logic                                cmd_pending;
  logic                                cmd_checked;
  logic                                cmd_held;
  logic                                post_waiting;
  logic                                ctx_start;
  logic                                ctx_write;
  logic [7:0]                          ctx_index;
  logic [63:0]                         ctx_wdata;
  logic                                ctx_done;
  logic [63:0]                         ctx_rdata;
  logic                                send_start;
  logic                                send_write;
  logic [9:0]                          send_index;
  logic [63:0]                         send_wdata;
  logic                                send_done;
  logic [63:0]                         send_rdata;

  // Memory BIST
  logic                                tap_start;
  logic                                slice_start;
  logic                                bist_lock;
  logic                                bist_en;
  logic                                bist_ce;
  logic                                bist_we;
  logic [7:0]                          bist_addr;
  logic                                bist_wbit;
  logic                                bist_cmp;
  logic                                bist_rbit;
  logic                                bist_clear;
  logic                                ctx_fail;
  logic [1:0]                          send_fail;
  logic                                status_done;
  logic [ALL_MACROS-1:0]               status_fail;

  // ====================================================================
  // Ingress, hash and spine
  // ====================================================================

  cfm_top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (ingress_ready),
    .in_header    (in_header),
    .in_data      (in_data),
    .frag_ready   (frag_ready_q),
    .frag_valid   (frag_valid),
    .frag_set     (frag_set),
    .frag_header  (frag_header),
    .frag_data    (frag_data),
    .bist_lock    (bist_lock),
    .spill_valid  (spill_valid),
    .spill_pop    (spill_pop),
    .spill_header (spill_header),
    .spill_data   (spill_data),
    .ctx_start    (ctx_start),
    .ctx_write    (ctx_write),
    .ctx_index    (ctx_index),
    .ctx_wdata    (ctx_wdata),
    .ctx_done     (ctx_done),
    .ctx_rdata    (ctx_rdata),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_cmp     (bist_cmp),
    .bist_rbit    (bist_rbit),
    .bist_clear   (bist_clear),
    .ctx_fail     (ctx_fail)
  );

  // ====================================================================
  // Posts and commands
  // ====================================================================

  cfm_top_post u_post (
    .clk                  (clk),
    .rst_n                (top_rst_out_n),
    .scan_en              (scan_en),
    .post_valid           (post_valid),
    .post_ready           (post_ready_q),
    .post_step            (post_step),
    .bist_lock            (bist_lock),
    .command_issue        (cmd_issue),
    .command_key          (cmd_key),
    .command_op           (cmd_op),
    .command_checked      (cmd_checked),
    .command_held         (cmd_held),
    .slice_post_valid     (slice_post_valid),
    .slice_post_ready     (slice_post_ready),
    .slice_post_set       (slice_post_set),
    .slice_post_step      (slice_post_step),
    .slice_post_cancelled (slice_post_cancelled),
    .slice_post_waiting   (slice_post_waiting),
    .waiting              (post_waiting)
  );

  cfm_top_command u_command (
    .clk       (clk),
    .rst_n     (top_rst_out_n),
    .issue     (cmd_issue),
    .key       (cmd_key),
    .op        (cmd_op),
    .pending   (cmd_pending),
    .checked   (cmd_checked),
    .held      (cmd_held),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_set   (cfg_set),
    .cfg_key   (cfg_key),
    .cfg_op    (cfg_op),
    .cfg_held  (cfg_held)
  );

  // ====================================================================
  // Slices
  // ====================================================================

  cfm_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_out_n[0]),
    .frag_valid     (frag_valid[0]),
    .frag_ready     (frag_ready[0]),
    .frag_set       (frag_set[0]),
    .frag_header    (frag_header[0]),
    .frag_data      (frag_data[0]),
    .post_valid     (slice_post_valid[0]),
    .post_ready     (slice_post_ready[0]),
    .post_set       (slice_post_set),
    .post_step      (slice_post_step),
    .post_cancelled (slice_post_cancelled),
    .post_waiting   (slice_post_waiting[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_ready      (cfg_ready[0]),
    .cfg_set        (cfg_set),
    .cfg_key        (cfg_key),
    .cfg_op         (cfg_op),
    .cfg_held       (cfg_held),
    .cfg_evict      (slice_evict[0]),
    .cfg_reject     (slice_reject[0]),
    .cfg_miss       (slice_miss[0]),
    .res_valid      (slice_res_valid[0]),
    .res_ready      (slice_res_ready[0]),
    .res_header     (slice_res_header[0]),
    .res_data       (slice_res_data[0]),
    .done_valid     (slice_done_valid[0]),
    .done_base      (slice_done_base[0]),
    .done_count     (slice_done_count[0]),
    .mbist_start    (slice_start),
    .mbist_done     (slice_done[0]),
    .mbist_fail     (slice_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (8'b0),
    .scan_out       (slice_scan_out[0])
  );

  cfm_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_out_n[1]),
    .frag_valid     (frag_valid[1]),
    .frag_ready     (frag_ready[1]),
    .frag_set       (frag_set[1]),
    .frag_header    (frag_header[1]),
    .frag_data      (frag_data[1]),
    .post_valid     (slice_post_valid[1]),
    .post_ready     (slice_post_ready[1]),
    .post_set       (slice_post_set),
    .post_step      (slice_post_step),
    .post_cancelled (slice_post_cancelled),
    .post_waiting   (slice_post_waiting[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_ready      (cfg_ready[1]),
    .cfg_set        (cfg_set),
    .cfg_key        (cfg_key),
    .cfg_op         (cfg_op),
    .cfg_held       (cfg_held),
    .cfg_evict      (slice_evict[1]),
    .cfg_reject     (slice_reject[1]),
    .cfg_miss       (slice_miss[1]),
    .res_valid      (slice_res_valid[1]),
    .res_ready      (slice_res_ready[1]),
    .res_header     (slice_res_header[1]),
    .res_data       (slice_res_data[1]),
    .done_valid     (slice_done_valid[1]),
    .done_base      (slice_done_base[1]),
    .done_count     (slice_done_count[1]),
    .mbist_start    (slice_start),
    .mbist_done     (slice_done[1]),
    .mbist_fail     (slice_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (8'b0),
    .scan_out       (slice_scan_out[1])
  );

  cfm_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_out_n[2]),
    .frag_valid     (frag_valid[2]),
    .frag_ready     (frag_ready[2]),
    .frag_set       (frag_set[0]),
    .frag_header    (frag_header[0]),
    .frag_data      (frag_data[0]),
    .post_valid     (slice_post_valid[2]),
    .post_ready     (slice_post_ready[2]),
    .post_set       (slice_post_set),
    .post_step      (slice_post_step),
    .post_cancelled (slice_post_cancelled),
    .post_waiting   (slice_post_waiting[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_ready      (cfg_ready[2]),
    .cfg_set        (cfg_set),
    .cfg_key        (cfg_key),
    .cfg_op         (cfg_op),
    .cfg_held       (cfg_held),
    .cfg_evict      (slice_evict[2]),
    .cfg_reject     (slice_reject[2]),
    .cfg_miss       (slice_miss[2]),
    .res_valid      (slice_res_valid[2]),
    .res_ready      (slice_res_ready[2]),
    .res_header     (slice_res_header[2]),
    .res_data       (slice_res_data[2]),
    .done_valid     (slice_done_valid[2]),
    .done_base      (slice_done_base[2]),
    .done_count     (slice_done_count[2]),
    .mbist_start    (slice_start),
    .mbist_done     (slice_done[2]),
    .mbist_fail     (slice_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (8'b0),
    .scan_out       (slice_scan_out[2])
  );

  cfm_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_out_n[3]),
    .frag_valid     (frag_valid[3]),
    .frag_ready     (frag_ready[3]),
    .frag_set       (frag_set[1]),
    .frag_header    (frag_header[1]),
    .frag_data      (frag_data[1]),
    .post_valid     (slice_post_valid[3]),
    .post_ready     (slice_post_ready[3]),
    .post_set       (slice_post_set),
    .post_step      (slice_post_step),
    .post_cancelled (slice_post_cancelled),
    .post_waiting   (slice_post_waiting[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_ready      (cfg_ready[3]),
    .cfg_set        (cfg_set),
    .cfg_key        (cfg_key),
    .cfg_op         (cfg_op),
    .cfg_held       (cfg_held),
    .cfg_evict      (slice_evict[3]),
    .cfg_reject     (slice_reject[3]),
    .cfg_miss       (slice_miss[3]),
    .res_valid      (slice_res_valid[3]),
    .res_ready      (slice_res_ready[3]),
    .res_header     (slice_res_header[3]),
    .res_data       (slice_res_data[3]),
    .done_valid     (slice_done_valid[3]),
    .done_base      (slice_done_base[3]),
    .done_count     (slice_done_count[3]),
    .mbist_start    (slice_start),
    .mbist_done     (slice_done[3]),
    .mbist_fail     (slice_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (8'b0),
    .scan_out       (slice_scan_out[3])
  );

  // ====================================================================
  // Return stages
  // ====================================================================

  // Every slice output that leaves its column is registered once by the
  // stage under that column, in the south band, except the post and
  // command readies, which go straight to the post path and the command
  // register, and post_waiting, which the post path registers.
  cfm_top_return u_return_0 (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .res_valid    (slice_res_valid[0]),
    .res_ready    (slice_res_ready[0]),
    .res_header   (slice_res_header[0]),
    .res_data     (slice_res_data[0]),
    .done_valid   (slice_done_valid[0]),
    .done_base    (slice_done_base[0]),
    .done_count   (slice_done_count[0]),
    .beat_valid   (res_valid[0]),
    .beat_ready   (res_ready[0]),
    .beat_header  (res_header[0]),
    .beat_data    (res_data[0]),
    .beat_done    (done_valid[0]),
    .beat_base    (done_base[0]),
    .beat_count   (done_count[0]),
    .frag_ready   (frag_ready[0]),
    .cfg_evict    (slice_evict[0]),
    .cfg_reject   (slice_reject[0]),
    .cfg_miss     (slice_miss[0]),
    .frag_ready_q (frag_ready_q[0]),
    .evict_q      (slice_evict_q[0]),
    .reject_q     (slice_reject_q[0]),
    .miss_q       (slice_miss_q[0]),
    .mbist_done   (slice_done[0]),
    .mbist_fail   (slice_fail[0]),
    .bist_done_q  (slice_done_q[0]),
    .bist_fail_q  (slice_fail_q[0])
  );

  cfm_top_return u_return_1 (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .res_valid    (slice_res_valid[1]),
    .res_ready    (slice_res_ready[1]),
    .res_header   (slice_res_header[1]),
    .res_data     (slice_res_data[1]),
    .done_valid   (slice_done_valid[1]),
    .done_base    (slice_done_base[1]),
    .done_count   (slice_done_count[1]),
    .beat_valid   (res_valid[1]),
    .beat_ready   (res_ready[1]),
    .beat_header  (res_header[1]),
    .beat_data    (res_data[1]),
    .beat_done    (done_valid[1]),
    .beat_base    (done_base[1]),
    .beat_count   (done_count[1]),
    .frag_ready   (frag_ready[1]),
    .cfg_evict    (slice_evict[1]),
    .cfg_reject   (slice_reject[1]),
    .cfg_miss     (slice_miss[1]),
    .frag_ready_q (frag_ready_q[1]),
    .evict_q      (slice_evict_q[1]),
    .reject_q     (slice_reject_q[1]),
    .miss_q       (slice_miss_q[1]),
    .mbist_done   (slice_done[1]),
    .mbist_fail   (slice_fail[1]),
    .bist_done_q  (slice_done_q[1]),
    .bist_fail_q  (slice_fail_q[1])
  );

  cfm_top_return u_return_2 (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .res_valid    (slice_res_valid[2]),
    .res_ready    (slice_res_ready[2]),
    .res_header   (slice_res_header[2]),
    .res_data     (slice_res_data[2]),
    .done_valid   (slice_done_valid[2]),
    .done_base    (slice_done_base[2]),
    .done_count   (slice_done_count[2]),
    .beat_valid   (res_valid[2]),
    .beat_ready   (res_ready[2]),
    .beat_header  (res_header[2]),
    .beat_data    (res_data[2]),
    .beat_done    (done_valid[2]),
    .beat_base    (done_base[2]),
    .beat_count   (done_count[2]),
    .frag_ready   (frag_ready[2]),
    .cfg_evict    (slice_evict[2]),
    .cfg_reject   (slice_reject[2]),
    .cfg_miss     (slice_miss[2]),
    .frag_ready_q (frag_ready_q[2]),
    .evict_q      (slice_evict_q[2]),
    .reject_q     (slice_reject_q[2]),
    .miss_q       (slice_miss_q[2]),
    .mbist_done   (slice_done[2]),
    .mbist_fail   (slice_fail[2]),
    .bist_done_q  (slice_done_q[2]),
    .bist_fail_q  (slice_fail_q[2])
  );

  cfm_top_return u_return_3 (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .res_valid    (slice_res_valid[3]),
    .res_ready    (slice_res_ready[3]),
    .res_header   (slice_res_header[3]),
    .res_data     (slice_res_data[3]),
    .done_valid   (slice_done_valid[3]),
    .done_base    (slice_done_base[3]),
    .done_count   (slice_done_count[3]),
    .beat_valid   (res_valid[3]),
    .beat_ready   (res_ready[3]),
    .beat_header  (res_header[3]),
    .beat_data    (res_data[3]),
    .beat_done    (done_valid[3]),
    .beat_base    (done_base[3]),
    .beat_count   (done_count[3]),
    .frag_ready   (frag_ready[3]),
    .cfg_evict    (slice_evict[3]),
    .cfg_reject   (slice_reject[3]),
    .cfg_miss     (slice_miss[3]),
    .frag_ready_q (frag_ready_q[3]),
    .evict_q      (slice_evict_q[3]),
    .reject_q     (slice_reject_q[3]),
    .miss_q       (slice_miss_q[3]),
    .mbist_done   (slice_done[3]),
    .mbist_fail   (slice_fail[3]),
    .bist_done_q  (slice_done_q[3]),
    .bist_fail_q  (slice_fail_q[3])
  );

  // ====================================================================
  // Spill register
  // ====================================================================

  // NO_CONTEXT spills cross the band from the ingress queue to the merge
  // through one register stage.
  cfm_top_spill u_spill_stage (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .spill_valid  (spill_valid),
    .spill_pop    (spill_pop),
    .spill_header (spill_header),
    .spill_data   (spill_data),
    .beat_valid   (spill_beat_valid),
    .beat_ready   (spill_beat_ready),
    .beat_header  (spill_beat_header),
    .beat_data    (spill_beat_data)
  );

  // ====================================================================
  // Output merge, output register and release
  // ====================================================================

  cfm_top_merge u_merge (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_header   (res_header),
    .res_data     (res_data),
    .done_valid   (done_valid),
    .done_base    (done_base),
    .done_count   (done_count),
    .spill_valid  (spill_beat_valid),
    .spill_pop    (spill_beat_ready),
    .spill_header (spill_beat_header),
    .spill_data   (spill_beat_data),
    .record_room  (record_room),
    .done_held    (done_held),
    .out_valid    (head_valid),
    .out_ready    (head_ready),
    .out_header   (head_header),
    .out_data     (head_data),
    .out_done     (head_done),
    .out_base     (head_base),
    .out_count    (head_count),
    .out_spill    (head_spill)
  );

  // Output register at the east edge, by the out pins
  cfm_top_out u_out (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .beat_valid   (head_valid),
    .beat_ready   (head_ready),
    .beat_header  (head_header),
    .beat_data    (head_data),
    .beat_done    (head_done),
    .beat_base    (head_base),
    .beat_count   (head_count),
    .beat_spill   (head_spill),
    .out_valid    (out_valid_q),
    .out_ready    (out_ready),
    .out_header   (out_header),
    .out_data     (out_data),
    .done_held    (done_held),
    .record_push  (record_push),
    .record_base  (record_base),
    .record_count (record_count),
    .spill_event  (spill_event),
    .done_event   (done_event)
  );

  cfm_top_release u_release (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .scan_en      (scan_en),
    .record_push  (record_push),
    .record_base  (record_base),
    .record_count (record_count),
    .record_room  (record_room),
    .rel_valid    (rel_valid_q),
    .rel_desc     (rel_desc),
    .rel_credit   (rel_credit),
    .rel_active   (rel_active_q),
    .credits      (credits),
    .send_start   (send_start),
    .send_write   (send_write),
    .send_index   (send_index),
    .send_wdata   (send_wdata),
    .send_done    (send_done),
    .send_rdata   (send_rdata),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_cmp     (bist_cmp),
    .bist_rbit    (bist_rbit),
    .bist_clear   (bist_clear),
    .send_fail    (send_fail)
  );

  // ====================================================================
  // Registers
  // ====================================================================

  cfm_top_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (hreadyout_q),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (top_rst_out_n),
    .cmd_pending   (cmd_pending),
    .post_waiting  (post_waiting),
    .req           (req),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  cfm_top_regs u_regs (
    .clk          (clk),
    .rst_n        (top_rst_out_n),
    .req          (req),
    .req_index    (req_index),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .spill_event  (spill_event),
    .done_event   (done_event),
    .slice_evict  (slice_evict_q),
    .slice_reject (slice_reject_q),
    .slice_miss   (slice_miss_q),
    .credits      (credits),
    .cmd_issue    (cmd_issue),
    .cmd_key      (cmd_key),
    .cmd_op       (cmd_op),
    .cmd_pending  (cmd_pending),
    .ctx_start    (ctx_start),
    .ctx_write    (ctx_write),
    .ctx_index    (ctx_index),
    .ctx_wdata    (ctx_wdata),
    .ctx_done     (ctx_done),
    .ctx_rdata    (ctx_rdata),
    .send_start   (send_start),
    .send_write   (send_write),
    .send_index   (send_index),
    .send_wdata   (send_wdata),
    .send_done    (send_done),
    .send_rdata   (send_rdata)
  );

  // ====================================================================
  // Test
  // ====================================================================

  cfm_tap #(
    .MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (tap_start),
    .mbist_done  (status_done),
    .mbist_fail  (status_fail),
    .scan_mode   (scan_mode)
  );

  cfm_top_mbist u_mbist (
    .clk         (clk),
    .rst_n       (top_rst_out_n),
    .tap_start   (tap_start),
    .slice_start (slice_start),
    .bist_lock   (bist_lock),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_rbit   (bist_rbit),
    .bist_clear  (bist_clear),
    .top_fail    ({send_fail, ctx_fail}),
    .slice_done  (slice_done_q),
    .slice_fail  (slice_fail_q),
    .status_done (status_done),
    .status_fail (status_fail)
  );

  assign scan_out = '0;

  // ====================================================================
  // Port outputs
  // ====================================================================

  // Ready and valid outputs fall with the asynchronous reset assertion.
  // The core's take rst_n itself rather than the distributed reset, since
  // each port flop clears only on the first edge of the reset and stays low
  // until the core leaves it. rst_n then meets one gate by each port in every
  // mode.
  assign in_ready   = ingress_ready && rst_n;
  assign post_ready = post_ready_q && rst_n;
  assign out_valid  = out_valid_q && rst_n;
  assign rel_valid  = rel_valid_q && rst_n;
  assign rel_active = rel_active_q && rst_n;

  // AHB-Lite wants HREADYOUT high while HRESETn is low. From the release
  // until the synchronizer lets the slave out of reset it is low, so that
  // an address phase in the first cycle after the release waits for the
  // slave instead of being lost.
  assign ahb_hreadyout = !hresetn || (hreadyout_q && bus_rst_n);

endmodule
