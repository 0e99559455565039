// ======================================================================
// cfm_slice_tb.sv
// Slice-level testbench of the memory BIST pins
// ======================================================================

module cfm_slice_tb;

  import cfm_pkg::*;

  // ====================================================================
  // Clock and reset
  // ====================================================================

  real  clk_period = 1.176;
  logic clk        = 1'b0;
  logic rst_n      = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic                    mbist_start = 1'b0;
  wire                     mbist_done;
  wire  [SLICE_MACROS-1:0] mbist_fail;
  wire                     frag_ready;
  wire                     post_ready;
  wire                     post_waiting;
  wire                     cfg_ready;
  wire                     cfg_evict;
  wire                     cfg_reject;
  wire                     cfg_miss;
  wire                     res_valid;
  wire  [HEADER_W-1:0]     res_header;
  wire  [DATA_W-1:0]       res_data;
  wire                     done_valid;
  wire  [9:0]              done_base;
  wire  [3:0]              done_count;
  wire  [7:0]              scan_out;

  cfm_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_valid     (1'b0),
    .frag_ready     (frag_ready),
    .frag_set       (8'd0),
    .frag_header    ({HEADER_W{1'b0}}),
    .frag_data      ({DATA_W{1'b0}}),
    .post_valid     (1'b0),
    .post_ready     (post_ready),
    .post_set       (8'd0),
    .post_step      ({STEP_W{1'b0}}),
    .post_cancelled (1'b0),
    .post_waiting   (post_waiting),
    .cfg_valid      (1'b0),
    .cfg_ready      (cfg_ready),
    .cfg_set        (8'd0),
    .cfg_key        ({KEY_W{1'b0}}),
    .cfg_op         (1'b0),
    .cfg_held       (1'b0),
    .cfg_evict      (cfg_evict),
    .cfg_reject     (cfg_reject),
    .cfg_miss       (cfg_miss),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_header     (res_header),
    .res_data       (res_data),
    .done_valid     (done_valid),
    .done_base      (done_base),
    .done_count     (done_count),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Checking
  // ====================================================================

  localparam int OPERATIONS = 2560;
  localparam int LATENCY    = 8;

  string  test_name  = "bist";
  int     errors     = 0;
  longint cycle      = 0;
  longint max_cycles = 40000;
  bit     powered    = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_now();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // The macro models are fault-free, so no fail flag may rise
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (powered && mbist_fail != '0) begin
      fail($sformatf("mbist_fail reads %b on fault-free macros", mbist_fail));
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_now();
    end
  end

  // ====================================================================
  // Steps
  // ====================================================================

  // Inputs change on the falling edge, away from the design's edge
  task automatic reset_slice(input int hold_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_start(input bit value);
    @(negedge clk);
    mbist_start = value;
  endtask

  // Done must stay low for the given number of cycles
  task automatic expect_idle(input int count, input string text);
    repeat (count) begin
      @(negedge clk);
      if (mbist_done) begin
        fail($sformatf("mbist_done high %s", text));
        return;
      end
    end
  endtask

  // Done must rise within the run's length and latency after the start
  // edge, counting the cycles already waited
  task automatic expect_run(input int already, input string text);
    int waited;
    waited = already;
    while (!mbist_done && waited < OPERATIONS + LATENCY) begin
      @(negedge clk);
      waited++;
    end
    if (!mbist_done) begin
      fail($sformatf("mbist_done did not rise within %0d cycles %s", OPERATIONS + LATENCY, text));
    end else if (waited < OPERATIONS) begin
      fail($sformatf("mbist_done rose %0d cycles %s, before the %0d operations", waited, text, OPERATIONS));
    end else begin
      $display("%s: done after %0d cycles", text, waited);
    end
  endtask

  // Done holds while nothing starts a run
  task automatic expect_held(input int count, input string text);
    repeat (count) begin
      @(negedge clk);
      if (!mbist_done) begin
        fail($sformatf("mbist_done fell %s", text));
        return;
      end
    end
  endtask

  // ====================================================================
  // Test: BIST done flag
  // ====================================================================

  task automatic test_bist();

    // Power-up: done low from the end of the reset
    reset_slice(8);
    powered = 1'b1;
    expect_idle(20, "after the power-up reset");

    // One run, then done holds
    set_start(1'b1);
    expect_run(0, "first run");
    expect_held(200, "with the start level still high");

    // The core reset clears done, and a start still high when it ends
    // starts nothing
    reset_slice(6);
    expect_idle(OPERATIONS + 4 * LATENCY, "after a core reset that followed a finished run");

    // A new rising edge runs again
    set_start(1'b0);
    expect_idle(4, "with the start level low");
    set_start(1'b1);
    expect_run(0, "run after the core reset");

    // A rising edge after a finished run clears done and runs afresh
    set_start(1'b0);
    expect_held(4, "when the start level fell");
    set_start(1'b1);
    expect_idle(OPERATIONS - LATENCY, "after a new start edge");
    expect_run(OPERATIONS - LATENCY, "second run without a core reset");

    // A rising edge in mid-run restarts the whole run
    set_start(1'b0);
    set_start(1'b1);
    expect_idle(1000, "in a run");
    set_start(1'b0);
    set_start(1'b1);
    expect_idle(OPERATIONS - LATENCY, "after a restart in mid-run");
    expect_run(OPERATIONS - LATENCY, "restarted run");

    // A core reset in mid-run ends it with done low
    set_start(1'b0);
    set_start(1'b1);
    expect_idle(700, "in a run");
    reset_slice(5);
    expect_idle(OPERATIONS + 4 * LATENCY, "after a core reset in mid-run");
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    if (test_name == "bist") begin
      test_bist();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_now();
  end

endmodule
