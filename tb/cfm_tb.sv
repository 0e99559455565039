// ======================================================================
// cfm_tb.sv
// Self-checking top-level testbench of cfm_top
// ======================================================================

module cfm_tb;

  import cfm_ref_pkg::*;
  import cfm_stimulus_pkg::*;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  real  clk_period  = 1.176;
  real  hclk_period = 2.0;
  real  tck_period  = 20.0;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n  = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #(1.9);
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic         in_valid     = 1'b0;
  wire          in_ready;
  logic [63:0]  in_header    = '0;
  logic [255:0] in_data      = '0;
  logic         post_valid   = 1'b0;
  wire          post_ready;
  logic [127:0] post_step    = '0;
  wire          out_valid;
  logic         out_ready    = 1'b0;
  wire  [63:0]  out_header;
  wire  [255:0] out_data;
  wire          rel_valid;
  wire  [63:0]  rel_desc;
  logic         rel_credit   = 1'b0;
  wire          rel_active;
  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = 2'b00;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'b010;
  logic [31:0]  ahb_hwdata   = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         tms          = 1'b1;
  logic         tdi          = 1'b0;
  wire          tdo;
  logic         scan_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [5:0]   scan_in      = '0;
  wire  [5:0]   scan_out;

  // One slave on the bus, so its own ready closes each transfer
  assign ahb_hready = ahb_hreadyout;

  cfm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_header     (in_header),
    .in_data       (in_data),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_step     (post_step),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_header    (out_header),
    .out_data      (out_data),
    .rel_valid     (rel_valid),
    .rel_desc      (rel_desc),
    .rel_credit    (rel_credit),
    .rel_active    (rel_active),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  cfm_reference model = new();
  cfm_stimulus  stim  = new(model);

  string  test_name           = "workload";
  string  current_test        = "";
  bit     verbose             = 1'b0;
  bit     bench_ready         = 1'b0;
  longint cycle               = 0;
  realtime clk_rise_ns        = 0.0;
  longint max_cycles          = 400000;
  int     max_errors          = 20;

  // Port drivers
  bit     ingress_enable      = 1'b1;
  bit     post_enable         = 1'b1;
  int     ingress_gap_percent = 0;
  int     post_gap_percent    = 0;
  longint ingress_accepted    = 0;
  longint posts_accepted      = 0;

  // Collect mode: beats and descriptors are kept for a directed case to
  // judge, where a race allows more than one outcome
  bit           collecting    = 1'b0;
  logic [63:0]  collected_headers[$];
  logic [255:0] collected_data[$];
  logic [63:0]  collected_descriptors[$];
  int           idle_cycles   = 0;

  // A CMD write abandoned by hresetn may or may not have reached the
  // core, so its cancel is taken into the model when its first SPILL_LINE
  // shows
  bit           optional_cancel_armed = 1'b0;
  logic [47:0]  optional_cancel_key   = '0;

  // Output side
  int     out_ready_percent   = 100;
  int     out_stall_permille  = 0;
  int     out_stall_longest   = 40;
  int     out_stall_left      = 0;
  bit     out_block           = 1'b0;
  int     out_pass            = 0;
  bit     out_hold            = 1'b0;
  logic [63:0]  out_hold_header = '0;
  logic [255:0] out_hold_data   = '0;
  longint spills_observed     = 0;
  longint steps_observed      = 0;
  int     quiet_cycles        = 0;

  // Transmit scheduler
  int     scheduler_entries   = 16;
  int     scheduler_free      = 16;
  int     scheduler_delay_min = 1;
  int     scheduler_delay_max = 6;
  bit     scheduler_frozen    = 1'b0;
  longint scheduler_busy[$];
  int     block_credits       = 0;

  // Port closure. The core leaves reset on this rising edge of clk after
  // rst_n rises, or at once in scan_mode.
  localparam int CORE_RELEASE_EDGE = 3;

  int     release_edges       = 100;
  int     hclk_release_edges  = 100;
  bit     bist_started        = 1'b0;
  bit     bist_closed         = 1'b0;
  bit     checking            = 1'b1;

  // Throughput window
  bit     measure_armed       = 1'b0;
  bit     measuring           = 1'b0;
  longint measure_target      = 0;
  longint measure_beats       = 0;
  longint measure_cycles      = 0;
  longint measure_idle        = 0;
  longint measure_out         = 0;
  realtime measure_start_ns   = 0.0;
  realtime measure_end_ns     = 0.0;

  function automatic void fail(input string text);
    model.fail(text);
  endfunction

  // ====================================================================
  // Core clock: monitors and drivers
  // ====================================================================

  always @(posedge clk) begin
    bit closed;
    int delay;

    cycle = cycle + 1;
    clk_rise_ns = $realtime;

    // Reset and BIST closure
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges = release_edges + 1;
    end
    closed = !rst_n || release_edges <= (scan_mode ? 0 : CORE_RELEASE_EDGE);
    if (closed && cycle > 2) begin
      if (in_ready) begin
        fail("in_ready high while the core is in reset");
      end
      if (post_ready) begin
        fail("post_ready high while the core is in reset");
      end
      if (out_valid) begin
        fail("out_valid high while the core is in reset");
      end
      if (rel_valid) begin
        fail("rel_valid high while the core is in reset");
      end
      if (rel_active) begin
        fail("rel_active high while the core is in reset");
      end
    end
    if (bist_closed && in_valid && in_ready) begin
      fail("ingress accepted a beat after BIST started");
    end
    if (bist_closed && post_valid && post_ready) begin
      fail("post port accepted a post after BIST started");
    end

    // Ingress transfer
    if (measuring) begin
      measure_cycles = measure_cycles + 1;
      if (!in_valid) begin
        measure_idle = measure_idle + 1;
      end
    end else if (measure_armed && in_valid) begin
      measuring = 1'b1;
      measure_armed = 1'b0;
      measure_cycles = 1;
      measure_start_ns = $realtime;
    end
    if (in_valid && in_ready) begin
      ingress_accepted = ingress_accepted + 1;
      if (measuring) begin
        measure_beats = measure_beats + 1;
        if (measure_beats >= measure_target) begin
          measuring = 1'b0;
          measure_end_ns = $realtime;
        end
      end
      if (checking) begin
        model.fragment(in_header, in_data);
      end
      if (stim.ingress_queue.size() != 0) begin
        void'(stim.ingress_queue.pop_front());
      end
    end

    // Post transfer
    if (post_valid && post_ready) begin
      posts_accepted = posts_accepted + 1;
      if (checking) begin
        model.post(post_step);
      end
      if (stim.post_queue.size() != 0) begin
        stim.post_accepted_at[stim.post_queue[0].serial] = cycle;
        void'(stim.post_queue.pop_front());
      end
    end

    // Output transfer and the hold rule
    if (out_hold && rst_n && !bist_started) begin
      if (!out_valid) begin
        fail($sformatf("out_valid fell before %s was accepted", cfm_fields::beat_text(out_hold_header)));
      end else if (out_header != out_hold_header || out_data != out_hold_data) begin
        fail($sformatf("output beat changed before acceptance: %s became %s",
                       cfm_fields::beat_text(out_hold_header), cfm_fields::beat_text(out_header)));
      end
    end
    if (out_valid && out_ready) begin
      if (measuring) begin
        measure_out = measure_out + 1;
      end
      if (out_pass > 0) begin
        out_pass = out_pass - 1;
      end
      if (verbose) begin
        $display("%0d out %s", cycle, cfm_fields::beat_text(out_header));
      end
      if (out_header[63:60] == KIND_SPILL_FRAG) begin
        spills_observed = spills_observed + 1;
      end
      if (out_header[63:60] == KIND_RESULT && out_header[36]) begin
        steps_observed = steps_observed + 1;
      end
      if (collecting) begin
        collected_headers.push_back(out_header);
        collected_data.push_back(out_data);
      end
      if (checking && optional_cancel_armed && out_header[63:60] == KIND_SPILL_LINE
          && out_header[47:0] == optional_cancel_key && out_header[56:55] == 2'(CAUSE_CANCELLED)) begin
        model.command(COMMAND_CANCEL, optional_cancel_key);
        optional_cancel_armed = 1'b0;
      end
      if (checking) begin
        model.output_beat(out_header, out_data);
        if (out_header[63:60] == KIND_RESULT && out_header[36] && model.tag_key.exists(out_header[31:0])) begin
          stim.unload_set(model.tag_key[out_header[31:0]]);
        end
      end
    end
    out_hold = out_valid && !out_ready && rst_n;
    out_hold_header = out_header;
    out_hold_data = out_data;
    quiet_cycles = model.quiet() ? quiet_cycles + 1 : 0;
    idle_cycles = (out_valid || rel_valid || stim.ingress_queue.size() != 0) ? 0 : idle_cycles + 1;

    // Release link and credits
    if (rel_valid) begin
      if (block_credits == 0) begin
        fail($sformatf("descriptor %016h left while the block held no credit", rel_desc));
      end else begin
        block_credits = block_credits - 1;
      end
      if (collecting) begin
        collected_descriptors.push_back(rel_desc);
      end
      if (checking) begin
        model.descriptor(rel_desc);
      end
      delay = $urandom_range(scheduler_delay_max, scheduler_delay_min);
      scheduler_busy.push_back(cycle + longint'(delay));
    end
    if (rel_credit) begin
      block_credits = block_credits + 1;
    end
    while (scheduler_busy.size() != 0 && scheduler_busy[0] <= cycle) begin
      void'(scheduler_busy.pop_front());
      scheduler_free = scheduler_free + 1;
    end

    // Scheduler: credits are cancelled while the link is inactive and
    // granted for every free entry once it is active
    if (!rel_active) begin
      scheduler_free = scheduler_free + block_credits;
      block_credits = 0;
      rel_credit <= 1'b0;
    end else if (scheduler_free > 0 && !scheduler_frozen && rst_n) begin
      scheduler_free = scheduler_free - 1;
      rel_credit <= 1'b1;
    end else begin
      rel_credit <= 1'b0;
    end

    // Ingress driver
    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (stim.ingress_queue.size() != 0 && ingress_enable && stim.ingress_queue[0].gap > 0) begin
      stim.ingress_queue[0].gap = stim.ingress_queue[0].gap - 1;
      in_valid <= 1'b0;
    end else if (stim.ingress_queue.size() != 0 && ingress_enable
                 && stim.guard_open(stim.ingress_queue[0].guard, cycle)
                 && $urandom_range(99) >= ingress_gap_percent) begin
      in_valid <= 1'b1;
      in_header <= stim.ingress_queue[0].header;
      in_data <= stim.ingress_queue[0].data;
    end else begin
      in_valid <= 1'b0;
      in_header <= {$urandom(), $urandom()};
      in_data <= stim.random_bits();
    end

    // Post driver
    if (post_valid && !post_ready) begin
      post_valid <= 1'b1;
    end else if (stim.post_queue.size() != 0 && post_enable && ingress_accepted >= stim.post_queue[0].after_beats
                 && stim.post_queue[0].delay > 0) begin
      stim.post_queue[0].delay = stim.post_queue[0].delay - 1;
      post_valid <= 1'b0;
    end else if (stim.post_queue.size() != 0 && post_enable && ingress_accepted >= stim.post_queue[0].after_beats
                 && $urandom_range(99) >= post_gap_percent) begin
      post_valid <= 1'b1;
      post_step <= stim.post_queue[0].step;
    end else begin
      post_valid <= 1'b0;
      post_step <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // Output ready
    if (out_block) begin
      out_ready <= (out_pass > 0);
    end else if (out_stall_left > 0) begin
      out_stall_left = out_stall_left - 1;
      out_ready <= 1'b0;
    end else if (out_stall_permille > 0 && $urandom_range(999) < out_stall_permille) begin
      out_stall_left = $urandom_range(out_stall_longest, 1);
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) < out_ready_percent);
    end

    // Watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_now();
    end
    if (model.errors > max_errors) begin
      finish_now();
    end
  end

  // ====================================================================
  // AHB-Lite clock: reset closure
  // ====================================================================

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_release_edges = 0;
    end else if (hclk_release_edges < 1000) begin
      hclk_release_edges = hclk_release_edges + 1;
    end
    if (!hresetn && !ahb_hreadyout && $realtime > 10.0) begin
      fail("ahb_hreadyout low while hresetn is low");
    end
    if (hresetn && hclk_release_edges <= 2 && ahb_hreadyout && $realtime > 10.0) begin
      fail("ahb_hreadyout high before the AHB-Lite slave left reset");
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  function automatic void finish_now();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, model.errors);
    end
    $finish;
  endfunction

  // ====================================================================
  // Waiting
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ingress(input int limit);
    int waited;
    waited = 0;
    while (stim.ingress_queue.size() != 0 && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("ingress left %0d beats untaken for %0d cycles", stim.ingress_queue.size(), limit));
    end
  endtask

  task automatic wait_posts(input int limit);
    int waited;
    waited = 0;
    while (stim.post_queue.size() != 0 && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("post port left %0d posts untaken for %0d cycles", stim.post_queue.size(), limit));
    end
  endtask

  // Everything offered has been taken and has had time to act
  task automatic settle();
    wait_posts(20000);
    wait_ingress(20000);
    wait_cycles(stim.post_lead);
  endtask

  // Beats taken and acted on, while a post may be waiting
  task automatic settle_beats();
    wait_ingress(20000);
    wait_cycles(stim.post_lead);
  endtask

  // Everything expected has come out, and nothing more for 64 cycles
  task automatic drain(input int limit);
    int waited;
    wait_ingress(limit);
    waited = 0;
    while (quiet_cycles < 64 && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("test %s: output did not drain within %0d cycles", test_name, limit));
      model.report_pending();
      finish_now();
    end
  endtask

  // Every scheduler entry is back in the block as a credit
  task automatic wait_credits_settled(input int limit);
    int waited;
    waited = 0;
    while (!(scheduler_busy.size() == 0 && scheduler_free <= 0 && !rel_credit) && !scheduler_frozen
           && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      fail("credits did not settle");
    end
    wait_cycles(8);
  endtask

  // Entries of the transmit scheduler; credits already in the block stay
  function automatic void set_scheduler_entries(input int entries);
    scheduler_free = scheduler_free + entries - scheduler_entries;
    scheduler_entries = entries;
  endfunction

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_rdata_of[int];
  bit           ahb_error_of[int];
  bit           ahb_abandoned_of[int];
  int           ahb_tickets  = 0;
  int           ahb_finished = 0;
  event         ahb_kick;

  // One transfer at a time: an address phase, then a data phase. An
  // ERROR response must take two cycles. hresetn abandons the transfer.
  // Signals change on the falling edge: Verilator resumes a process
  // waiting on a rising edge, and commits what it assigns, before the
  // design's flops of that edge sample their inputs.
  initial begin : ahb_master
    ahb_request_t request;
    int           waited;
    int           waits;
    bit           error_first;
    bit           abandoned;
    forever begin
      while (ahb_requests.size() == 0) begin
        @(ahb_kick);
      end
      request = ahb_requests.pop_front();
      abandoned = 1'b0;
      ahb_rdata_of[ahb_finished] = '0;
      ahb_error_of[ahb_finished] = 1'b0;

      // Address phase
      @(negedge hclk);
      ahb_hsel <= 1'b1;
      ahb_haddr <= request.address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= request.write;
      ahb_hsize <= request.size;
      waited = 0;
      do begin
        @(posedge hclk);
        waited++;
        if (!hresetn || waited > 4000) begin
          abandoned = 1'b1;
        end
      end while (!ahb_hready && !abandoned);
      @(negedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= request.wdata;

      // Data phase
      error_first = 1'b0;
      waited = 0;
      waits = 0;
      while (!abandoned) begin
        @(posedge hclk);
        waited++;
        if (!hresetn || waited > 4000) begin
          abandoned = 1'b1;
        end else if (ahb_hreadyout) begin
          ahb_rdata_of[ahb_finished] = ahb_hrdata;
          ahb_error_of[ahb_finished] = ahb_hresp;
          break;
        end else begin
          waits++;
          error_first = error_first | ahb_hresp;
        end
      end
      if (hresetn && waited > 4000) begin
        fail($sformatf("AHB-Lite transfer at %03h never completed", request.address));
      end
      if (!abandoned && ahb_error_of[ahb_finished] && !error_first) begin
        fail($sformatf("AHB-Lite ERROR at %03h came without its first cycle with hreadyout low", request.address));
      end
      if (!abandoned && waits == 0) begin
        fail($sformatf("AHB-Lite transfer at %03h completed with no wait state", request.address));
      end
      if (!abandoned && !ahb_error_of[ahb_finished] && error_first) begin
        fail($sformatf("AHB-Lite transfer at %03h raised hresp and then completed OKAY", request.address));
      end
      ahb_abandoned_of[ahb_finished] = abandoned;
      ahb_finished = ahb_finished + 1;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit abandoned);
    int ticket;
    ticket = ahb_tickets;
    ahb_tickets = ahb_tickets + 1;
    ahb_requests.push_back('{write, address, wdata, size});
    ->ahb_kick;
    wait (ahb_finished > ticket);
    rdata = ahb_rdata_of[ticket];
    error = ahb_error_of[ticket];
    abandoned = ahb_abandoned_of[ticket];
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    ahb_transfer(1'b1, address, value, 3'b010, rdata, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("write of %08h to register %03h failed (error %0d, abandoned %0d)", value, address, error,
                     abandoned));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit abandoned;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, value, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("read of register %03h failed (error %0d, abandoned %0d)", address, error, abandoned));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  // Firmware view of the tables
  task automatic table_write(input logic [11:0] index_register, input int index, input logic [63:0] value);
    register_write(index_register, 32'(index));
    register_write(index_register + 12'h4, value[31:0]);
    register_write(index_register + 12'h8, value[63:32]);
    register_write(index_register + 12'hC, 32'h1);
  endtask

  task automatic table_read(input logic [11:0] index_register, input int index, output logic [63:0] value);
    register_write(index_register, 32'(index));
    register_write(index_register + 12'hC, 32'h0);
    register_read(index_register + 12'h4, value[31:0]);
    register_read(index_register + 12'h8, value[63:32]);
  endtask

  task automatic context_write(input int index, input logic [63:0] value);
    table_write(REG_CTX_INDEX, index, value);
    model.write_context(index, value);
  endtask

  task automatic send_write(input int index, input logic [63:0] value);
    table_write(REG_SEND_INDEX, index, value);
    model.write_send(index, value);
  endtask

  // Cancel or release, applied to the model once the core holds it
  task automatic command(input int kind, input logic [47:0] key);
    logic [31:0] status;
    int          polls;
    register_write(REG_CMD_KEY_LO, key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, key[47:32]});
    register_write(REG_CMD, 32'(kind));
    if (checking) begin
      model.command(kind, key);
    end
    polls = 0;
    status = 32'h2;
    while (status[1] && polls < 200) begin
      register_read(REG_STATUS, status);
      polls++;
    end
    if (status[1]) begin
      fail("STATUS kept command pending set");
    end
    wait_cycles(stim.post_lead);
  endtask

  // STATUS with no command pending and the core out of reset: bit 2 shows
  // a post waiting in a slice
  task automatic check_status_waiting(input bit waiting, input string when);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (status !== {29'h0, waiting, 2'b00}) begin
      fail($sformatf("STATUS reads %08h %s, expected %08h", status, when, {29'h0, waiting, 2'b00}));
    end
  endtask

  // Every counter against the model, with the block at rest
  task automatic check_counters();
    wait_credits_settled(4000);
    register_expect(REG_SPILL_COUNT, model.spill_count, "SPILL_COUNT");
    register_expect(REG_EVICT_COUNT, model.evict_count, "EVICT_COUNT");
    register_expect(REG_REJECT_COUNT, model.reject_count, "REJECT_COUNT");
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT");
    register_expect(REG_DONE_COUNT, model.done_count, "DONE_COUNT");
    register_expect(REG_CREDITS, 32'(block_credits), "CREDITS");
  endtask

  // SPILL_COUNT and DONE_COUNT count beats as out accepts them, so a read
  // in traffic lies between the counts seen before and after the access
  task automatic check_counter_window(input logic [11:0] address, input string name);
    longint      low;
    longint      high;
    logic [31:0] value;
    low = (address == REG_SPILL_COUNT) ? spills_observed : steps_observed;
    register_read(address, value);
    high = (address == REG_SPILL_COUNT) ? spills_observed : steps_observed;
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s reads %0d in traffic, outside %0d to %0d", name, value, low, high));
    end
  endtask

  // ====================================================================
  // TAP
  // ====================================================================

  // TMS and TDI change after the falling edge, TDO is taken at the rising
  // edge that acts on them
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_moves(input int count, input logic [7:0] path);
    bit unused;
    for (int i = 0; i < count; i++) begin
      tap_step(path[i], 1'b0, unused);
    end
  endtask

  // From Shift-xR: shifts count bits, then Exit1, Update, Run-Test/Idle
  task automatic tap_shift(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_moves(2, 8'b01);
  endtask

  // From Run-Test/Idle: Select-DR, Select-IR, Capture-IR, Shift-IR
  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_moves(4, 8'b0011);
    tap_shift(4, {60'h0, code}, captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
    end
  endtask

  // From Run-Test/Idle: Select-DR, Capture-DR, Shift-DR
  task automatic tap_data(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_moves(3, 8'b001);
    tap_shift(count, data_in, data_out);
  endtask

  // trst_n with TMS high, then TMS 0,1,0,0 from the first rising edge
  // after trst_n rises, straight into IDCODE
  task automatic tap_reset_and_idcode();
    logic [63:0] captured;
    @(negedge tck);
    tms = 1'b1;
    #(tck_period * 0.1);
    trst_n = 1'b0;
    repeat (5) @(posedge tck);
    @(negedge tck);
    #(tck_period * 0.1);
    trst_n = 1'b1;
    #(tck_period * 0.1);
    tms = 1'b0;
    @(posedge tck);
    tap_moves(3, 8'b001);
    tap_shift(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n reads %08h, expected %08h", captured[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass();
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {$urandom(), $urandom()};
    tap_instruction(IR_BYPASS);
    tap_data(24, pattern, captured);
    if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) begin
      fail($sformatf("BYPASS shifted %06h for %06h", captured[23:0], pattern[23:0]));
    end
  endtask

  // IDCODE shifted in two halves through Pause-DR, BYPASS loaded through
  // Pause-IR, Test-Logic-Reset by TMS from Select-IR, and a capture that
  // skips Shift-DR on its way from Update-DR back to Select-DR
  task automatic tap_walk();
    logic [63:0] captured;
    bit          value;
    captured = '0;
    tap_instruction(IR_IDCODE);
    tap_moves(3, 8'b001);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, value);
      captured[i] = value;
    end
    tap_moves(4, 8'b0100);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, value);
      captured[i] = value;
    end
    tap_moves(2, 8'b01);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE shifted through Pause-DR reads %08h", captured[31:0]));
    end

    tap_moves(4, 8'b0011);
    tap_step(1'b0, 1'b1, value);
    tap_step(1'b1, 1'b1, value);
    tap_moves(4, 8'b0100);
    tap_step(1'b0, 1'b1, value);
    tap_step(1'b1, 1'b1, value);
    tap_moves(2, 8'b01);
    tap_data(8, 64'hA5, captured);
    if (captured[7:0] != 8'h4A) begin
      fail($sformatf("BYPASS loaded through Pause-IR shifted %02h for a5", captured[7:0]));
    end

    tap_moves(4, 8'b0111);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS reads %08h", captured[31:0]));
    end
    tap_moves(5, 8'b11011);
    tap_moves(1, 8'b0);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after a capture without shift reads %08h", captured[31:0]));
    end
  endtask

  task automatic tap_read_status(output logic [20:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(21, 64'h0, captured);
    status = captured[20:0];
  endtask

  // ====================================================================
  // Resets and tables
  // ====================================================================

  // Asserted between edges, so that no edge sees it half applied
  task automatic core_reset(input int hold_cycles, input int phase_percent = -1);
    @(posedge clk);
    if (phase_percent < 0) begin
      #(clk_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    end else begin
      #(clk_period * phase_percent / 100.0);
    end
    rst_n = 1'b0;
    if (rel_credit) begin
      rel_credit = 1'b0;
      scheduler_free = scheduler_free + 1;
    end
    model.clear_core();
    bist_started = 1'b0;
    bist_closed = 1'b0;
    checking = 1'b1;
    out_hold = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  // The resets fall just after time 0, so that every asynchronous clear
  // sees an edge whatever state the flops start in
  task automatic power_up();
    #(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (6) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    register_expect(REG_ID, AHB_ID_VALUE, "ID");
    register_expect(REG_STATUS, 32'h0, "STATUS");
  endtask

  // Enabled communicators carry traffic, disabled ones spill
  task automatic setup_contexts(input int enabled, input int disabled);
    int comm;
    stim.traffic_comms.delete();
    stim.disabled_comms.delete();
    while (stim.traffic_comms.size() + stim.disabled_comms.size() < enabled + disabled) begin
      comm = $urandom_range(255);
      if (!model.context_known[comm]) begin
        if (stim.traffic_comms.size() < enabled) begin
          context_write(comm, {$urandom(), $urandom() | 32'h1});
          stim.traffic_comms.push_back(comm);
        end else begin
          context_write(comm, {$urandom(), $urandom() & ~32'h1});
          stim.disabled_comms.push_back(comm);
        end
      end
    end
  endtask

  // A window of send entries, across the wrap at 1023 when first is high
  task automatic setup_sends(input int first, input int size);
    stim.send_first = first;
    stim.send_size = size;
    for (int i = 0; i < size; i++) begin
      send_write((first + i) % SEND_ENTRIES, {$urandom(), $urandom()});
    end
  endtask

  // ====================================================================
  // Test: workload
  // ====================================================================

  // Sustained FP32 reduction: 8-fragment 2-operand steps on random keys,
  // posts six steps ahead, one beat offered every cycle
  task automatic test_workload();
    step_plan_t plans[$];
    step_plan_t burst[$];
    int         first_serial;
    int         steps;
    int         ahead;
    longint     base;
    longint     results_before;
    longint     first_out;
    longint     last_out;
    longint     out_beats;
    real        figure;
    real        out_rate;

    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 600;
    end
    setup_contexts(6, 0);
    setup_sends(1012, 24);
    check_latency();
    for (int i = 0; i < steps; i++) begin
      plans.push_back(stim.plan_step(stim.new_key(-1, -1, -1), 8, 2, 1'b0, -1));
    end

    ahead = 6;
    first_serial = stim.post_serial;
    for (int i = 0; i < ahead && i < steps; i++) begin
      void'(stim.push_plan(plans[i]));
    end
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    base = ingress_accepted;
    for (int i = 0; i < steps; i++) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, first_serial + i);
    end
    measure_target = longint'(steps) * 16;
    measure_beats = 0;
    measure_out = 0;
    measure_armed = 1'b1;
    for (int i = ahead; i < steps; i++) begin
      while (ingress_accepted - base < longint'(i - ahead) * 16) begin
        @(posedge clk);
      end
      void'(stim.push_plan(plans[i]));
    end
    wait_ingress(steps * 40);
    drain(20000);

    figure = 1000.0 * real'(measure_beats) / real'(measure_cycles);
    $display("workload: %0d beats in %0d cycles, %0d cycles without a beat offered", measure_beats,
             measure_cycles, measure_idle);
    $display("FIGURE ingress_beats_per_kcycle %0.1f", figure);
    $display("FIGURE sustained_start_ns %0.1f", measure_start_ns);
    $display("FIGURE sustained_end_ns %0.1f", measure_end_ns);

    // Out rate in the same window. No output rate is specified, so the
    // need is derived: 8 RESULT beats for every 16 beats taken, at the
    // goal of 990 ingress beats per kcycle, is 495 per kcycle.
    out_rate = 1000.0 * real'(measure_out) / real'(measure_cycles);
    $display("workload: %0d out beats in the window, %0.1f per kcycle", measure_out, out_rate);
    if (out_rate < 495.0) begin
      fail($sformatf("out port carried %0.1f beats per kcycle in the workload, below the 495 it needs", out_rate));
    end

    // Completion-dense burst: two-line single-operand steps, posted ahead
    // and evenly over the slices. Every beat leaves at once as a RESULT and
    // every second one completes a step with one send, so the out port
    // must carry one beat per cycle for the slices' queues not to fill.
    // Three idle cycles among the 128 beats are allowed.
    for (int i = 0; i < 64; i++) begin
      burst.push_back(stim.plan_step(stim.new_key(i % 4, -1, -1), 2, 1, i[3], 1));
      void'(stim.push_plan(burst[i]));
    end
    wait_posts(4000);
    wait_cycles(stim.post_lead);
    results_before = model.results_seen;
    foreach (burst[i]) begin
      stim.push_step_fragments(burst[i], ORDER_LINES, -1);
    end
    first_out = -1;
    last_out = 0;
    out_beats = 0;
    while (model.results_seen < results_before + 128 && cycle < max_cycles) begin
      @(posedge clk);
      if (out_valid && out_ready) begin
        if (first_out < 0) begin
          first_out = cycle;
        end
        last_out = cycle;
        out_beats++;
      end
    end
    $display("workload: completion-dense burst, %0d out beats in %0d cycles", out_beats, last_out - first_out + 1);
    if (out_beats != 128 || last_out - first_out + 1 > 131) begin
      fail($sformatf("out port carried the completion-dense burst of 128 beats as %0d beats in %0d cycles",
                     out_beats, last_out - first_out + 1));
    end
    drain(20000);
    check_counters();
  endtask

  // Edges from the ingress transfer of a posted single-operand fragment to
  // the edge that raises out_valid, with nothing else in the block, and
  // the same for a fragment of a disabled communicator
  localparam int RESULT_LATENCY = 12;
  localparam int SPILL_LATENCY  = 6;

  // Edges from the next ingress transfer to the edge that raises out_valid
  task automatic out_latency(output int latency);
    int edges;
    int accepted;
    int shown;

    edges = 0;
    accepted = -1;
    shown = -1;
    while (shown < 0 && edges < 200) begin
      @(posedge clk);
      edges++;
      if (in_valid && in_ready) begin
        accepted = edges;
      end else if (accepted >= 0 && out_valid) begin
        shown = edges - 1;
      end
    end
    latency = (accepted < 0 || shown < 0) ? -1 : shown - accepted;
  endtask

  task automatic check_latency();
    step_plan_t plan;
    int         serial;
    int         latency;

    out_ready_percent = 100;
    plan = stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, 0);
    serial = stim.push_plan(plan);
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    drain(2000);
    stim.push_step_fragments(plan, ORDER_LINES, serial);
    out_latency(latency);
    $display("latency: fragment accepted to out_valid in %0d edges", latency);
    if (latency != RESULT_LATENCY) begin
      fail($sformatf("out_valid rose %0d edges after the fragment's ingress transfer, expected %0d",
                     latency, RESULT_LATENCY));
    end
  endtask

  task automatic check_spill_latency();
    int latency;

    out_ready_percent = 100;
    drain(2000);
    stim.push_random_fragment(stim.new_key(-1, -1, stim.disabled_comms[0]), 0, 1'b0, -1);
    out_latency(latency);
    $display("latency: spilled fragment accepted to out_valid in %0d edges", latency);
    if (latency != SPILL_LATENCY) begin
      fail($sformatf("out_valid rose %0d edges after the spilled fragment's ingress transfer, expected %0d",
                     latency, SPILL_LATENCY));
    end
  endtask

  // ====================================================================
  // Test: bf16
  // ====================================================================

  task automatic test_bf16();
    step_plan_t plan;
    int         serial;
    setup_contexts(5, 0);
    setup_sends(200, 20);
    out_ready_percent = 70;
    ingress_gap_percent = 10;
    for (int i = 0; i < 160; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), $urandom_range(8, 1), $urandom_range(4, 1),
                            ($urandom_range(3) != 0), -1);
      serial = stim.push_plan(plan);
      stim.push_step_fragments(plan, $urandom_range(2), serial);
    end
    wait_ingress(60000);
    drain(20000);
    check_counters();
    test_corners();
  endtask

  // Adder corner cases in every slice, format and value position. Each
  // value position meets every kind twice for each operand count, with
  // the operands of a line back to back in half of the steps.
  task automatic test_corners();
    step_plan_t   plan;
    int           serial;
    logic [255:0] beats[$];
    logic [255:0] line_beats[$];

    ingress_gap_percent = 0;
    out_ready_percent = 90;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int format = 0; format < 2; format++) begin
        for (int operands = 2; operands <= 3; operands++) begin
          for (int part = 0; part < 4; part++) begin
            plan = stim.plan_step(stim.idle_key(slice), 8, operands, format[0], -1);
            serial = stim.push_plan(plan);
            line_beats.delete();
            for (int line = 0; line < 8; line++) begin
              stim.corner_line(format[0], part * 8 + line, operands, beats);
              foreach (beats[j]) begin
                line_beats.push_back(beats[j]);
              end
            end
            if (part[0] == 1'b0) begin
              foreach (line_beats[i]) begin
                stim.push_fragment(plan.key, i / operands, format[0], line_beats[i], serial);
              end
            end else begin
              for (int j = 0; j < operands; j++) begin
                for (int line = 0; line < 8; line++) begin
                  stim.push_fragment(plan.key, line, format[0], line_beats[line * operands + j], serial);
                end
              end
            end
          end
        end
      end
    end
    wait_ingress(60000);
    drain(20000);
    check_counters();
  endtask

  // ====================================================================
  // Test: early arrivals, surplus, formats, duplicate posts, races
  // ====================================================================

  // Posts offered back to back to idle slices. Past the four that the
  // post path holds, the port takes one every POST_SPACING cycles.
  localparam int POST_SPACING = 6;

  task automatic check_post_rate();
    step_plan_t plans[$];
    int         serials[$];
    longint     span;

    for (int i = 0; i < 12; i++) begin
      plans.push_back(stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, -1));
      serials.push_back(stim.push_plan(plans[i]));
    end
    wait_posts(2000);
    span = stim.post_accepted_at[serials[11]] - stim.post_accepted_at[serials[6]];
    $display("post rate: posts 7 to 12 taken in %0d cycles", span);
    if (span != 5 * POST_SPACING) begin
      fail($sformatf("post port took posts 7 to 12 in %0d cycles, expected %0d", span, 5 * POST_SPACING));
    end
    wait_cycles(stim.post_lead);
    foreach (plans[i]) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    settle();
    drain(20000);
  endtask

  task automatic test_early();
    step_plan_t plan;
    step_plan_t plans[$];
    int         parked[8];
    int         serial;
    int         count;
    bit         format;

    setup_contexts(5, 0);
    setup_sends(500, 16);
    check_post_rate();
    out_ready_percent = 80;

    // Whole steps before their posts, both formats
    for (int i = 0; i < 12; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), $urandom_range(8, 1), $urandom_range(4, 1), i[0], -1);
      plans.push_back(plan);
      stim.push_step_fragments(plan, $urandom_range(2), -1);
    end
    settle();
    foreach (plans[i]) begin
      void'(stim.push_plan(plans[i]));
    end
    settle();
    drain(20000);

    // Part of each step early, the rest after the post
    for (int i = 0; i < 12; i++) begin
      format = i[1];
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 8, $urandom_range(4, 2), format, -1);
      for (int offset = 0; offset < 8; offset++) begin
        parked[offset] = $urandom_range(plan.operands);
        for (int j = 0; j < parked[offset]; j++) begin
          stim.push_random_fragment(plan.key, offset, format, -1);
        end
      end
      settle();
      void'(stim.push_plan(plan));
      settle();
      for (int offset = 7; offset >= 0; offset--) begin
        for (int j = parked[offset]; j < plan.operands; j++) begin
          stim.push_random_fragment(plan.key, offset, format, -1);
        end
      end
    end
    settle();
    drain(20000);

    // Every line but one full when the post arrives. The full lines leave
    // without last, and the short line carries it once its operands come.
    for (int short_line = 0; short_line < 8; short_line++) begin
      format = short_line[0];
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 8, $urandom_range(4, 2), format, -1);
      for (int offset = 0; offset < 8; offset++) begin
        count = (offset == short_line) ? $urandom_range(plan.operands - 1) : plan.operands;
        for (int j = 0; j < count; j++) begin
          stim.push_random_fragment(plan.key, offset, format, -1);
        end
      end
      settle();
      void'(stim.push_plan(plan));
      settle();
      drain(5000);
      for (int j = model.entries[plan.key].line_count[short_line]; j < plan.operands; j++) begin
        stim.push_random_fragment(plan.key, short_line, format, -1);
      end
    end
    settle();
    drain(20000);

    // Surplus operands and lines above the post's count
    for (int i = 0; i < 6; i++) begin
      format = i[0];
      plan = stim.plan_step(stim.new_key(-1, -1, -1), $urandom_range(6, 2), $urandom_range(3, 1), format, -1);
      for (int offset = 0; offset < 8; offset++) begin
        for (int j = 0; j < plan.operands + $urandom_range(2); j++) begin
          stim.push_random_fragment(plan.key, offset, format, -1);
        end
      end
      settle();
      void'(stim.push_plan(plan));
      settle();
    end
    drain(20000);

    // Count saturation and a post of the other format
    for (int i = 0; i < 4; i++) begin
      format = i[0];
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 4, 2, !format, -1);
      for (int j = 0; j < 9; j++) begin
        stim.push_random_fragment(plan.key, 1, format, -1);
      end
      stim.push_random_fragment(plan.key, 3, format, -1);
      stim.push_random_fragment(plan.key, 6, format, -1);
      settle();
      void'(stim.push_plan(plan));
      settle();
      stim.push_step_fragments(plan, ORDER_OPERANDS, -1);
    end
    settle();
    drain(20000);

    // Fragments of the other format, past the count, after the line left
    for (int i = 0; i < 6; i++) begin
      format = i[0];
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 3, 2, format, -1);
      stim.push_random_fragment(plan.key, 0, format, -1);
      stim.push_random_fragment(plan.key, 0, !format, -1);
      settle();
      void'(stim.push_plan(plan));
      settle();
      stim.push_random_fragment(plan.key, 0, format, -1);
      stim.push_random_fragment(plan.key, 0, format, -1);
      stim.push_random_fragment(plan.key, 5, format, -1);
      stim.push_random_fragment(plan.key, 1, !format, -1);
      stim.push_random_fragment(plan.key, 1, format, -1);
      stim.push_random_fragment(plan.key, 1, format, -1);
      stim.push_random_fragment(plan.key, 2, format, -1);
      stim.push_random_fragment(plan.key, 2, format, -1);
    end
    settle();
    drain(20000);

    // Single operands, posted ahead and early
    for (int i = 0; i < 6; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), $urandom_range(8, 1), 1, i[0], -1);
      if (i < 3) begin
        serial = stim.push_plan(plan);
        stim.push_step_fragments(plan, ORDER_SHUFFLED, serial);
      end else begin
        stim.push_step_fragments(plan, ORDER_SHUFFLED, -1);
        settle();
        void'(stim.push_plan(plan));
      end
      settle();
    end
    drain(20000);

    // The second post of a posted key is rejected; a post after the step
    // completed starts a new one
    for (int i = 0; i < 4; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 2, 2, i[0], -1);
      void'(stim.push_plan(plan));
      settle();
      void'(stim.push_post(cfm_fields::post_word(plan.key, 5, 3, !plan.format, stim.fresh_tag(), 0, 0)));
      settle();
      stim.push_step_fragments(plan, ORDER_LINES, -1);
      settle();
      drain(20000);
      plan.tag = stim.fresh_tag();
      void'(stim.push_plan(plan));
      settle();
      stim.push_step_fragments(plan, ORDER_OPERANDS, -1);
      settle();
    end
    drain(20000);

    // A post and its fragments offered together. Lines complete in offset
    // order, so either arrival order gives the same beats.
    for (int i = 0; i < 8; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), $urandom_range(8, 2), $urandom_range(3, 1), i[0], -1);
      void'(stim.push_plan(plan));
      stim.push_step_fragments(plan, i[1] ? ORDER_OPERANDS : ORDER_LINES, -1);
      wait_cycles($urandom_range(30));
    end
    settle();
    drain(20000);
    check_counters();
  endtask

  // ====================================================================
  // Test: set and slot exhaustion, eviction, waiting posts
  // ====================================================================

  // A post that waits moves into its slice's waiting register, so the
  // path stays open: every post behind it is taken and completes while it
  // waits, in its own slice too, and STATUS bit 2 shows the wait.
  task automatic check_posts_pass(input string resource, ref step_plan_t behind[$], ref int behind_serials[$]);
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    $display("post port took all %0d posts offered behind a post waiting for %s", behind.size(), resource);
    if (!model.post_waiting() || model.path_blocked()) begin
      fail($sformatf("model expected one post to wait for %s, in a waiting register", resource));
    end
    check_status_waiting(1'b1, $sformatf("while a post waits for %s", resource));
    foreach (behind[i]) begin
      stim.push_step_fragments(behind[i], ORDER_LINES, -1);
    end
    behind.delete();
    behind_serials.delete();
    settle();
    drain(10000);
    check_status_waiting(1'b1, $sformatf("after the posts behind a post waiting for %s completed", resource));
  endtask

  // Both ways of a set hold posted steps, so a third post there waits.
  // The slice must still take a first operand every cycle, so 128 of them
  // for posted lines are taken back to back at the ingress.
  task automatic check_flow_past_waiting_post(input int slice);
    step_plan_t  blockers[$];
    step_plan_t  lines[$];
    step_plan_t  waiting;
    logic [47:0] key;
    int          set;

    key = stim.idle_key(slice);
    set = cfm_layout::set_of(key);
    stim.avoid_slice = slice;
    stim.avoid_set = set;
    blockers.push_back(stim.plan_step(key, 1, 2, 1'b0, -1));
    blockers.push_back(stim.plan_step(stim.new_key(slice, set, -1), 1, 2, 1'b1, -1));
    for (int i = 0; i < 16; i++) begin
      lines.push_back(stim.plan_step(stim.idle_key(slice), 8, 2, 1'($urandom_range(1)), -1));
    end
    foreach (blockers[i]) begin
      void'(stim.push_plan(blockers[i]));
    end
    foreach (lines[i]) begin
      void'(stim.push_plan(lines[i]));
    end
    settle();
    waiting = stim.plan_step(stim.new_key(slice, set, -1), 2, 1, 1'b0, -1);
    void'(stim.push_plan(waiting));
    wait_cycles(60);
    if (!model.post_waiting()) begin
      fail($sformatf("model expected the post on slice %0d to wait for a way", slice));
    end

    // First operands of every line
    foreach (lines[i]) begin
      for (int offset = 0; offset < 8; offset++) begin
        stim.push_random_fragment(lines[i].key, offset, lines[i].format, -1);
      end
    end
    measure_target = 128;
    measure_beats = 0;
    measure_armed = 1'b1;
    wait_ingress(2000);
    $display("slice %0d took %0d first operands in %0d cycles past a waiting post", slice, measure_beats,
             measure_cycles);
    if (measure_beats != 128 || measure_cycles != 128) begin
      fail($sformatf("slice %0d took %0d first operands in %0d cycles past a waiting post, expected 128 in 128",
                     slice, measure_beats, measure_cycles));
    end

    // Second operands, then a blocker completes and the post goes on
    foreach (lines[i]) begin
      for (int offset = 0; offset < 8; offset++) begin
        stim.push_random_fragment(lines[i].key, offset, lines[i].format, -1);
      end
    end
    stim.push_step_fragments(blockers[0], ORDER_LINES, -1);
    settle();
    drain(20000);
    wait_cycles(stim.post_lead);
    stim.push_step_fragments(waiting, ORDER_LINES, -1);
    stim.push_step_fragments(blockers[1], ORDER_LINES, -1);
    settle();
    drain(20000);
    stim.avoid_slice = -1;
    stim.avoid_set = -1;
  endtask

  task automatic test_exhaust();
    step_plan_t  plan;
    step_plan_t  survivor_plan;
    step_plan_t  late_plan;
    step_plan_t  behind[$];
    int          behind_serials[$];
    step_plan_t  posted[$];
    logic [47:0] first_key;
    logic [47:0] second_key;
    logic [47:0] third_key;
    logic [47:0] evicted_key;
    logic [47:0] keys[$];
    bit          formats[$];
    bit          set_taken[int];
    int          slice;
    int          set;
    int          count;

    setup_contexts(4, 0);
    setup_sends(40, 16);
    out_ready_percent = 90;

    // Both ways of one set parked, a third early key spills
    slice = $urandom_range(3);
    set = $urandom_range(255);
    stim.avoid_slice = slice;
    stim.avoid_set = set;
    first_key = stim.new_key(slice, set, -1);
    second_key = stim.new_key(slice, set, -1);
    third_key = stim.new_key(slice, set, -1);
    stim.push_random_fragment(first_key, 0, 1'b0, -1);
    stim.push_random_fragment(first_key, 1, 1'b0, -1);
    stim.push_random_fragment(second_key, 0, 1'b0, -1);
    settle();
    stim.push_random_fragment(third_key, 0, 1'b0, -1);
    stim.push_random_fragment(third_key, 2, 1'b1, -1);
    settle();
    drain(5000);

    // A post of a new key evicts one of them, way 0 first
    plan = stim.plan_step(stim.new_key(slice, set, -1), 2, 1, 1'b0, 3);
    void'(stim.push_plan(plan));
    settle();
    drain(5000);

    // The survivor's post hits its parked step and keeps its lines
    if (model.entries.exists(first_key)) begin
      survivor_plan = stim.plan_step(first_key, 8, 2, 1'b0, 2);
      evicted_key = second_key;
    end else begin
      survivor_plan = stim.plan_step(second_key, 8, 2, 1'b0, 2);
      evicted_key = first_key;
    end
    void'(stim.push_plan(survivor_plan));
    settle();
    drain(5000);

    // Steps elsewhere are posted; then the third key's post waits for a
    // way while the posts behind it pass
    stim.queue_posted_steps(6, 1'b1, 2);
    wait_posts(2000);
    late_plan = stim.plan_step(third_key, 1, 1, 1'b0, 1);
    void'(stim.push_plan(late_plan));
    for (int i = 0; i < 40; i++) begin
      behind.push_back(stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, 1));
      behind_serials.push_back(stim.push_plan(behind[i]));
    end
    check_posts_pass("a way", behind, behind_serials);

    // Fragments flow meanwhile; the third key's own fragment finds no way
    stim.push_random_fragment(third_key, 0, 1'b0, -1);
    settle_beats();
    drain(10000);

    // The new step completes, its way frees and the waiting post goes on
    stim.push_step_fragments(plan, ORDER_LINES, -1);
    wait_posts(2000);
    settle();
    drain(5000);
    check_status_waiting(1'b0, "after the post waiting for a way went in");
    stim.push_step_fragments(late_plan, ORDER_LINES, -1);
    foreach (behind[i]) begin
      stim.push_step_fragments(behind[i], ORDER_LINES, -1);
    end
    for (int offset = 0; offset < 8; offset++) begin
      count = model.entries.exists(survivor_plan.key) ? model.entries[survivor_plan.key].line_count[offset] : 0;
      for (int j = count; j < 2; j++) begin
        stim.push_random_fragment(survivor_plan.key, offset, 1'b0, -1);
      end
    end
    settle();
    drain(5000);
    stim.push_random_fragment(evicted_key, 3, 1'b0, -1);
    settle();
    drain(5000);

    // The evicted key parks again. Its post and operands complete it, so
    // that no step of this slice is left for a later test to find.
    if (model.entries.exists(evicted_key) && model.entries[evicted_key].state == STATE_PARKED) begin
      plan = stim.plan_step(evicted_key, 4, 1, 1'b0, 1);
      void'(stim.push_plan(plan));
      settle();
      drain(5000);
      for (int offset = 0; offset < 3; offset++) begin
        stim.push_random_fragment(evicted_key, offset, 1'b0, -1);
      end
      settle();
      drain(5000);
    end

    // All 32 slots of a slice parked, then further early keys spill
    slice = (slice + 1) % 4;
    stim.avoid_slice = slice;
    stim.avoid_set = -1;
    for (int i = 0; i < 32; i++) begin
      do begin
        set = $urandom_range(255);
      end while (set_taken.exists(set) || model.set_used[slice][set] != 0);
      set_taken[set] = 1'b1;
      keys.push_back(stim.new_key(slice, set, -1));
      formats.push_back(1'($urandom_range(1)));
      stim.push_random_fragment(keys[i], $urandom_range(7), formats[i], -1);
      stim.push_random_fragment(keys[i], $urandom_range(7), formats[i], -1);
    end
    settle();
    drain(10000);
    stim.push_random_fragment(stim.new_key(slice, -1, -1), 0, 1'b0, -1);
    stim.push_random_fragment(stim.new_key(slice, -1, -1), 4, 1'b1, -1);
    stim.push_random_fragment(stim.new_key(slice, set, -1), 1, 1'b0, -1);
    settle();
    drain(5000);

    // A post with no free slot evicts the parked step in the lowest slot
    do begin
      set = $urandom_range(255);
    end while (set_taken.exists(set));
    plan = stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'b0, 1);
    void'(stim.push_plan(plan));
    settle();
    drain(5000);
    stim.push_step_fragments(plan, ORDER_LINES, -1);
    settle();
    drain(5000);

    // Posts for the parked keys hit them; lines already full leave
    foreach (keys[i]) begin
      if (model.entries.exists(keys[i])) begin
        plan = stim.plan_step(keys[i], 8, 1, formats[i], $urandom_range(2));
        void'(stim.push_plan(plan));
        posted.push_back(plan);
      end
    end
    settle();
    drain(10000);
    foreach (posted[i]) begin
      if (model.entries.exists(posted[i].key)) begin
        for (int offset = 0; offset < posted[i].fragments; offset++) begin
          if (!model.entries[posted[i].key].line_left[offset]) begin
            stim.push_random_fragment(posted[i].key, offset, posted[i].format, -1);
          end
        end
      end
    end
    settle();
    drain(10000);

    // 32 posted steps fill a slice, so the next post there waits. Every
    // key takes a set of its own, because a third post to one set would
    // wait for a way, and no completing slot would free it.
    slice = (slice + 1) % 4;
    stim.avoid_slice = slice;
    posted.delete();
    behind.delete();
    behind_serials.delete();
    for (int i = 0; i < 32; i++) begin
      plan = stim.plan_step(stim.idle_key(slice), 2, 2, 1'($urandom_range(1)), $urandom_range(2));
      void'(stim.push_plan(plan));
      posted.push_back(plan);
    end
    settle();
    drain(5000);
    stim.queue_posted_steps(4, 1'b1, 2);
    wait_posts(2000);
    plan = stim.plan_step(stim.idle_key(slice), 1, 1, 1'b0, 1);
    if (model.set_used[slice][cfm_layout::set_of(plan.key)] >= 2) begin
      fail("the post meant to wait for a slot has no free way");
    end
    void'(stim.push_plan(plan));
    for (int i = 0; i < 40; i++) begin
      behind.push_back(stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b1, 1));
      behind_serials.push_back(stim.push_plan(behind[i]));
    end
    check_posts_pass("a slot", behind, behind_serials);

    // A new key spills NO_SLOT, hits keep combining, other slices flow
    stim.push_random_fragment(stim.idle_key(slice), 0, 1'b0, -1);
    for (int i = 0; i < 8; i++) begin
      stim.push_random_fragment(posted[i].key, 0, posted[i].format, -1);
      stim.push_random_fragment(posted[i].key, 1, posted[i].format, -1);
    end
    settle_beats();
    drain(10000);
    if (!model.post_waiting()) begin
      fail("model expected the post to wait while every slot is posted");
    end

    // One step completes, its slot frees, the waiting post goes on
    stim.push_random_fragment(posted[0].key, 0, posted[0].format, -1);
    stim.push_random_fragment(posted[0].key, 1, posted[0].format, -1);
    wait_posts(2000);
    settle();
    drain(10000);
    check_status_waiting(1'b0, "after the post waiting for a slot went in");
    stim.push_step_fragments(plan, ORDER_LINES, -1);
    foreach (behind[i]) begin
      stim.push_step_fragments(behind[i], ORDER_LINES, -1);
    end
    for (int i = 1; i < 32; i++) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int j = (i < 8) ? 1 : 0; j < 2; j++) begin
          stim.push_random_fragment(posted[i].key, offset, posted[i].format, -1);
        end
      end
    end
    settle();
    drain(20000);
    stim.avoid_slice = -1;

    // Fragments flow at full rate past a waiting post, on every slice
    for (int i = 0; i < 4; i++) begin
      check_flow_past_waiting_post(i);
    end
    check_counters();
  endtask

  // ====================================================================
  // Test: cancel, release and a post waiting on a cancelled entry
  // ====================================================================

  task automatic test_cancel();
    step_plan_t  plan_a;
    step_plan_t  plan_b;
    step_plan_t  plan_c;
    step_plan_t  plan;
    step_plan_t  behind[$];
    int          behind_serials[$];
    logic [47:0] parked_x;
    logic [47:0] parked_y;
    int          slice;
    int          set;
    int          serial;

    setup_contexts(4, 0);
    setup_sends(700, 20);
    out_ready_percent = 85;

    // Two parked keys fill the set; early operands of A and B spill
    slice = $urandom_range(3);
    set = $urandom_range(255);
    stim.avoid_slice = slice;
    stim.avoid_set = set;
    parked_x = stim.new_key(slice, set, -1);
    parked_y = stim.new_key(slice, set, -1);
    plan_a = stim.plan_step(stim.new_key(slice, set, -1), 4, 2, 1'b0, 3);
    plan_b = stim.plan_step(stim.new_key(slice, set, -1), 2, 2, 1'b1, 2);
    plan_c = stim.plan_step(stim.new_key(slice, set, -1), 3, 2, 1'b0, 4);
    stim.push_random_fragment(parked_x, 0, 1'b0, -1);
    stim.push_random_fragment(parked_y, 2, 1'b1, -1);
    stim.push_random_fragment(parked_y, 2, 1'b1, -1);
    settle();
    stim.push_random_fragment(plan_a.key, 0, 1'b0, -1);
    stim.push_random_fragment(plan_a.key, 1, 1'b0, -1);
    stim.push_random_fragment(plan_b.key, 0, 1'b1, -1);
    settle();
    drain(5000);

    // Posts of A and B evict the parked steps
    void'(stim.push_plan(plan_a));
    settle();
    drain(5000);
    stim.push_random_fragment(plan_b.key, 1, 1'b1, -1);
    settle();
    void'(stim.push_plan(plan_b));
    settle();
    drain(5000);

    // A holds a partial line and a finished one
    stim.push_random_fragment(plan_a.key, 2, 1'b0, -1);
    stim.push_random_fragment(plan_a.key, 3, 1'b0, -1);
    stim.push_random_fragment(plan_a.key, 3, 1'b0, -1);
    settle();
    drain(5000);

    // Steps elsewhere are posted; then C waits for a way, posts behind it pass
    stim.queue_posted_steps(4, 1'b1, 3);
    wait_posts(2000);
    void'(stim.push_plan(plan_c));
    for (int i = 0; i < 40; i++) begin
      behind.push_back(stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, 1));
      behind_serials.push_back(stim.push_plan(behind[i]));
    end
    check_posts_pass("a way", behind, behind_serials);

    // Fragments flow meanwhile; C's own fragment finds the set full
    stim.push_random_fragment(plan_c.key, 0, 1'b0, -1);
    settle_beats();
    drain(10000);

    // Cancel A: its partial line spills, the entry still holds the way
    command(COMMAND_CANCEL, plan_a.key);
    drain(5000);
    stim.push_random_fragment(plan_a.key, 0, 1'b0, -1);
    settle_beats();
    drain(5000);
    if (!model.post_waiting()) begin
      fail("model expected C to wait for the way held by the cancelled entry of A");
    end
    check_status_waiting(1'b1, "while C waits for a way held by a cancelled entry");

    // Release A: C takes the way
    command(COMMAND_RELEASE, plan_a.key);
    wait_posts(2000);
    settle();
    drain(5000);
    check_status_waiting(1'b0, "after C took the way of the released entry");
    stim.push_step_fragments(plan_c, ORDER_LINES, -1);
    foreach (behind[i]) begin
      stim.push_step_fragments(behind[i], ORDER_LINES, -1);
    end
    settle();
    drain(10000);
    stim.push_random_fragment(plan_a.key, 1, 1'b0, -1);
    settle();
    drain(5000);

    // B: cancel with no line held, commands that miss, release
    command(COMMAND_RELEASE, plan_b.key);
    command(COMMAND_CANCEL, plan_b.key);
    command(COMMAND_CANCEL, plan_b.key);
    command(COMMAND_RELEASE, plan_b.key);
    command(COMMAND_RELEASE, plan_b.key);
    command(COMMAND_CANCEL, stim.new_key(slice, (set + 1) % 256, -1));
    drain(5000);
    stim.avoid_slice = -1;

    // A post of a cancelled key is rejected; after release it posts anew
    for (int i = 0; i < 4; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 4, 2, i[0], -1);
      void'(stim.push_plan(plan));
      settle();
      stim.push_random_fragment(plan.key, 0, plan.format, -1);
      stim.push_random_fragment(plan.key, 0, plan.format, -1);
      stim.push_random_fragment(plan.key, 1, plan.format, -1);
      settle();
      drain(5000);
      command(COMMAND_CANCEL, plan.key);
      drain(5000);
      plan.tag = stim.fresh_tag();
      void'(stim.push_plan(plan));
      settle();
      stim.push_random_fragment(plan.key, 2, plan.format, -1);
      settle();
      drain(5000);
      command(COMMAND_RELEASE, plan.key);
      plan.tag = stim.fresh_tag();
      serial = stim.push_plan(plan);
      stim.push_step_fragments(plan, ORDER_OPERANDS, serial);
      settle();
      drain(5000);
    end

    // Cancels among traffic on other keys
    stim.queue_posted_steps(20, 1'b1, 3);
    for (int i = 0; i < 3; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 3, 3, 1'b0, -1);
      void'(stim.push_plan(plan));
      wait_posts(2000);
      wait_cycles(stim.post_lead);
      stim.push_random_fragment(plan.key, 1, 1'b0, -1);
      wait_ingress(5000);
      wait_cycles(stim.post_lead);
      command(COMMAND_CANCEL, plan.key);
      command(COMMAND_RELEASE, plan.key);
    end
    settle();
    drain(20000);
    check_counters();

    for (int slice = 0; slice < SLICES; slice++) begin
      slot_cycle(slice);
    end
    check_counters();
  endtask

  // A command that the model takes as soon as the CMD write completes, for
  // keys that carry no traffic meanwhile
  task automatic quick_command(input int kind, input logic [47:0] key);
    register_write(REG_CMD_KEY_LO, key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, key[47:32]});
    register_write(REG_CMD, 32'(kind));
    model.command(kind, key);
  endtask

  // Every free slot of a slice is parked, the lower half posted, the
  // lowest parked slot above them evicted, and every step cancelled. The
  // slots must all come free: as many new early keys park again, and
  // complete when posted. Duplicate posts and a post of a cancelled key
  // are rejected on the way.
  task automatic slot_cycle(input int slice);
    logic [47:0] keys[$];
    logic [47:0] fresh[$];
    bit          formats[$];
    logic [47:0] first_key;
    logic [47:0] second_key;
    step_plan_t  plan;
    int          free;
    int          half;

    // Rejected posts in a set whose two ways hold a posted step and then a
    // cancelled one, so the post finds neither a free nor a parked way
    stim.set_reserved.delete();
    first_key = stim.idle_key(slice);
    second_key = stim.new_key(slice, cfm_layout::set_of(first_key), -1);
    void'(stim.push_post(cfm_fields::post_word(first_key, 2, 1, 1'b0, stim.fresh_tag(), 0, 0)));
    void'(stim.push_post(cfm_fields::post_word(second_key, 2, 1, 1'b1, stim.fresh_tag(), 0, 0)));
    void'(stim.push_post(cfm_fields::post_word(first_key, 1, 2, 1'b1, stim.fresh_tag(), 0, 0)));
    settle();
    quick_command(COMMAND_CANCEL, second_key);
    void'(stim.push_post(cfm_fields::post_word(second_key, 1, 1, 1'b1, stim.fresh_tag(), 0, 0)));
    settle();
    quick_command(COMMAND_CANCEL, first_key);
    quick_command(COMMAND_RELEASE, first_key);
    quick_command(COMMAND_RELEASE, second_key);
    drain(2000);

    free = SLOTS - model.slots_used[slice];
    half = free / 2;
    $display("slot cycle in slice %0d over %0d free slots", slice, free);
    stim.set_reserved.delete();
    for (int i = 0; i < free; i++) begin
      keys.push_back(stim.idle_key(slice));
      formats.push_back(1'($urandom_range(1)));
      stim.push_random_fragment(keys[i], 0, formats[i], -1);
    end
    settle();
    drain(10000);

    // Posted steps take the lower slots, parked ones stay above
    for (int i = 0; i < half; i++) begin
      void'(stim.push_post(cfm_fields::post_word(keys[i], 2, 2, formats[i], stim.fresh_tag(), 0, 0)));
    end
    void'(stim.push_post(cfm_fields::post_word(keys[0], 1, 1, formats[0], stim.fresh_tag(), 0, 0)));
    settle();
    drain(10000);

    // No slot is free, so this post evicts the parked step above them
    plan = stim.plan_step(stim.idle_key(slice), 1, 1, 1'b0, 0);
    void'(stim.push_plan(plan));
    settle();
    drain(10000);
    if (free == SLOTS && model.entries.exists(keys[half])) begin
      fail($sformatf("model did not evict the parked step in slot %0d of slice %0d", half, slice));
    end

    // Cancel every step: posted with a partial line, posted with none, parked
    keys.push_back(plan.key);
    foreach (keys[i]) begin
      if (model.entries.exists(keys[i])) begin
        quick_command(COMMAND_CANCEL, keys[i]);
      end
    end
    drain(10000);
    void'(stim.push_post(cfm_fields::post_word(keys[1], 1, 1, formats[1], stim.fresh_tag(), 0, 0)));
    settle();
    quick_command(COMMAND_RELEASE, keys[0]);
    quick_command(COMMAND_RELEASE, plan.key);
    drain(10000);

    // All slots free again: early keys park in every one of them
    stim.set_reserved.delete();
    free = SLOTS - model.slots_used[slice];
    for (int i = 0; i < free; i++) begin
      fresh.push_back(stim.idle_key(slice));
      stim.push_random_fragment(fresh[i], 0, 1'b1, -1);
    end
    settle();
    drain(10000);
    if (model.slots_used[slice] != SLOTS) begin
      fail($sformatf("model holds %0d steps in slice %0d after the early keys", model.slots_used[slice], slice));
    end
    foreach (fresh[i]) begin
      void'(stim.push_post(cfm_fields::post_word(fresh[i], 1, 1, 1'b1, stim.fresh_tag(), 0, 0)));
    end
    settle();
    drain(10000);

    // Release the cancelled entries, so that the slice ends empty
    foreach (keys[i]) begin
      if (model.entries.exists(keys[i]) && model.entries[keys[i]].state == STATE_CANCELLED) begin
        quick_command(COMMAND_RELEASE, keys[i]);
      end
    end
    drain(10000);
  endtask

  // ====================================================================
  // Test: release order under back-pressure and credit starvation
  // ====================================================================

  task automatic test_backpressure();
    logic [31:0] credits;

    setup_contexts(5, 1);
    setup_sends(300, 40);
    check_spill_latency();
    ingress_gap_percent = 20;

    // Long output stalls while steps complete
    out_ready_percent = 60;
    out_stall_permille = 30;
    out_stall_longest = 60;
    stim.queue_posted_steps(50, 1'b1, 2);
    settle();

    // Two scheduler entries, slow to free
    set_scheduler_entries(2);
    scheduler_delay_min = 20;
    scheduler_delay_max = 40;
    stim.queue_posted_steps(40, 1'b1, 2);
    settle();
    drain(40000);

    // No credits returned for a while: the block uses up what it holds
    // and its records queue up, which may hold back the data output too
    scheduler_frozen = 1'b1;
    stim.queue_posted_steps(30, 1'b1, 3);
    while (block_credits != 0) begin
      @(posedge clk);
    end
    wait_cycles(300);
    register_read(REG_CREDITS, credits);
    if (credits[4:0] != 5'd0) begin
      fail($sformatf("CREDITS reads %0d while the block holds none", credits[4:0]));
    end
    scheduler_frozen = 1'b0;
    set_scheduler_entries(16);
    scheduler_delay_min = 1;
    scheduler_delay_max = 3;
    out_stall_permille = 0;
    out_ready_percent = 100;
    drain(40000);
    check_counters();

    // Fragments of a disabled communicator back to back while out is held:
    // the spill path fills up and no beat is lost
    ingress_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      out_block = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 16; i++) begin
        stim.push_random_fragment(stim.new_key(-1, -1, stim.disabled_comms[0]), $urandom_range(7),
                                  1'($urandom_range(1)), -1);
      end
      wait_cycles(80 + round * 20);
      out_block = 1'b0;
      drain(5000);
    end
    check_counters();

    for (int slice = 0; slice < SLICES; slice++) begin
      queue_refill(slice);
    end
    check_counters();
  endtask

  // A slice input queue filled to the brim behind a held output, then let
  // go by nine beats at a time, 28 times over, so that it fills up again
  // at a different place each time. The beats spill on a cancelled key
  // with their own data.
  task automatic queue_refill(input int slice);
    logic [47:0] key;

    stim.set_reserved.delete();
    key = stim.idle_key(slice);
    void'(stim.push_post(cfm_fields::post_word(key, 1, 1, 1'b0, stim.fresh_tag(), 0, 0)));
    settle();
    quick_command(COMMAND_CANCEL, key);
    drain(2000);

    ingress_gap_percent = 0;
    out_block = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 300; i++) begin
      stim.push_random_fragment(key, $urandom_range(7), 1'($urandom_range(1)), -1);
    end
    for (int round = 0; round < 28; round++) begin
      wait_cycles(40);
      out_pass = 9;
    end
    wait_cycles(40);
    out_pass = 0;
    out_block = 1'b0;
    drain(5000);
    quick_command(COMMAND_RELEASE, key);
  endtask

  // ====================================================================
  // Test: AHB-Lite during traffic
  // ====================================================================

  task automatic test_ahb();
    logic [63:0] value;
    logic [63:0] written;
    logic [31:0] word;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    int          spare_comm;
    int          index;
    step_plan_t  plan;
    int          serial;

    setup_contexts(5, 2);
    setup_sends(900, 24);
    out_ready_percent = 90;
    ingress_gap_percent = 5;

    // Traffic runs while firmware works
    stim.queue_posted_steps(120, 1'b1, 3);
    for (int i = 0; i < 30; i++) begin
      stim.push_random_fragment(stim.new_key(-1, -1, stim.disabled_comms[i % 2]), $urandom_range(7),
                                1'($urandom_range(1)), -1);
    end

    // Identity, status and unused addresses
    register_expect(REG_ID, AHB_ID_VALUE, "ID");
    register_expect(REG_STATUS, 32'h0, "STATUS");
    register_expect(12'h100, 32'h0, "unused address 100");
    register_write(12'h104, 32'hDEAD_BEEF);
    register_expect(12'h104, 32'h0, "unused address 104 after a write");
    register_write(REG_CMD_KEY_LO, 32'h1234_5678);
    register_write(REG_CMD_KEY_HI, 32'h0000_9ABC);
    register_expect(REG_CMD_KEY_LO, 32'h1234_5678, "CMD_KEY_LO");
    register_read(REG_CMD_KEY_HI, word);
    if (word[15:0] != 16'h9ABC) begin
      fail($sformatf("CMD_KEY_HI reads %08h", word));
    end

    // The low address bits are ignored; the command registers read zero
    register_expect(REG_ID | 12'h3, AHB_ID_VALUE, "ID at byte 3");
    register_write(REG_CMD_KEY_LO | 12'h2, 32'hCAFE_0042);
    register_expect(REG_CMD_KEY_LO | 12'h1, 32'hCAFE_0042, "CMD_KEY_LO written at byte 2, read at byte 1");
    register_write(REG_CMD_KEY_LO, 32'h1234_5678);
    register_expect(REG_CMD, 32'h0, "CMD");
    register_expect(REG_CTX_CMD, 32'h0, "CTX_CMD");
    register_expect(REG_SEND_CMD, 32'h0, "SEND_CMD");

    // Every size other than a word ends in ERROR
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_transfer(1'b0, (size[0] ? REG_ID : REG_SPILL_COUNT), 32'h0, 3'(size), rdata, error, abandoned);
        if (!error) begin
          fail($sformatf("read of size %0d completed without ERROR", size));
        end
        ahb_transfer(1'b1, REG_CMD_KEY_LO, 32'hFFFF_FFFF, 3'(size), rdata, error, abandoned);
        if (!error) begin
          fail($sformatf("write of size %0d completed without ERROR", size));
        end
      end
    end
    register_expect(REG_CMD_KEY_LO, 32'h1234_5678, "CMD_KEY_LO after writes of the wrong size");

    // Context entries of idle communicators, written and read back
    for (int i = 0; i < 6; i++) begin
      do begin
        spare_comm = $urandom_range(255);
      end while (model.context_known[spare_comm]);
      written = {$urandom(), $urandom()};
      context_write(spare_comm, written);
      table_read(REG_CTX_INDEX, spare_comm, value);
      if (value != written) begin
        fail($sformatf("context entry %0d reads %016h, expected %016h", spare_comm, value, written));
      end
      check_counter_window(REG_SPILL_COUNT, "SPILL_COUNT");
      check_counter_window(REG_DONE_COUNT, "DONE_COUNT");
    end

    // A communicator disabled, used, then enabled while idle
    spare_comm = stim.disabled_comms[0];
    wait_ingress(20000);
    wait_cycles(stim.post_lead);
    for (int i = 0; i < 4; i++) begin
      stim.push_random_fragment(stim.new_key(-1, -1, spare_comm), 0, 1'b0, -1);
    end
    wait_ingress(2000);
    wait_cycles(stim.post_lead);
    context_write(spare_comm, {$urandom(), $urandom() | 32'h1});
    stim.traffic_comms.push_back(spare_comm);
    plan = stim.plan_step(stim.new_key(-1, -1, spare_comm), 2, 2, 1'b1, -1);
    serial = stim.push_plan(plan);
    stim.push_step_fragments(plan, ORDER_LINES, serial);
    stim.queue_posted_steps(60, 1'b1, 3);

    // Send entries outside the live window
    for (int i = 0; i < 6; i++) begin
      index = 10 + i * 97;
      written = {$urandom(), $urandom()};
      send_write(index, written);
      table_read(REG_SEND_INDEX, index, value);
      if (value != written) begin
        fail($sformatf("send entry %0d reads %016h, expected %016h", index, value, written));
      end
      check_counter_window(REG_SPILL_COUNT, "SPILL_COUNT");
      check_counter_window(REG_DONE_COUNT, "DONE_COUNT");
    end
    register_read(REG_SEND_INDEX, word);
    if (word[9:0] != 10'(index)) begin
      fail($sformatf("SEND_INDEX reads %08h, expected %0d", word, index));
    end

    // Reads of other entries right after a write return their own data
    send_write(960, {$urandom(), $urandom()});
    for (int i = 0; i < 6; i++) begin
      index = 10 + i * 97;
      table_read(REG_SEND_INDEX, index, value);
      if (value != model.send_table[index]) begin
        fail($sformatf("send entry %0d reads %016h after a write of entry 960, expected %016h", index, value,
                       model.send_table[index]));
      end
      if (i == 2) begin
        send_write(961, {$urandom(), $urandom()});
      end
    end

    // Steps listing the new entries
    for (int i = 0; i < 6; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 2, 1, 1'b0, 1);
      plan.send_base = 10 + i * 97;
      serial = stim.push_plan(plan);
      stim.push_step_fragments(plan, ORDER_LINES, serial);
    end
    settle();
    drain(20000);
    check_counters();
  endtask

  // ====================================================================
  // Test: core reset in mid-traffic
  // ====================================================================

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;
    bit          abandoned;
    step_plan_t  plan;
    step_plan_t  early;

    setup_contexts(5, 0);
    setup_sends(100, 24);
    out_ready_percent = 80;

    for (int round = 0; round < 2; round++) begin
      register_write(REG_CMD_KEY_LO, $urandom() | 32'h1);
      register_write(REG_CMD_KEY_HI, 32'h0000_8001);
      stim.queue_posted_steps(60, 1'b1, 2);
      wait_cycles(400 + round * 150);
      if (round == 1) begin
        out_ready_percent = 20;
      end

      // Reset among beats. New requests are offered while it lasts, so
      // the first cycle after it ends already carries them.
      fork
        core_reset(30);
        begin
          wait_cycles(2);
          stim.trim_queues(in_valid, post_valid);
          out_ready_percent = 80;
          plan = stim.plan_step(stim.new_key(-1, -1, -1), 2, 1, 1'b0, 2);
          early = stim.plan_step(stim.new_key(-1, -1, -1), 1, 2, 1'b1, 1);
          void'(stim.push_plan(plan));
          stim.push_random_fragment(early.key, 0, 1'b1, -1);
        end
        begin
          wait_cycles(8);
          register_read(REG_STATUS, status);
          if (!status[0]) begin
            fail("STATUS does not show the core in reset");
          end
          ahb_transfer(1'b0, REG_DONE_COUNT, 32'h0, 3'b010, rdata, error, abandoned);
          if (!error) begin
            fail("core register read during core reset completed without ERROR");
          end
        end
      join

      // A core register read from the first AHB-Lite cycle after it
      ahb_transfer(1'b0, REG_SPILL_COUNT, 32'h0, 3'b010, rdata, error, abandoned);
      if (!error && rdata != 0) begin
        fail($sformatf("SPILL_COUNT reads %0d right after the core reset", rdata));
      end

      // Read/write core registers are cleared by the core reset
      register_expect(REG_CMD_KEY_LO, 32'h0, "CMD_KEY_LO after the core reset");
      register_expect(REG_CMD_KEY_HI, 32'h0, "CMD_KEY_HI after the core reset");
      register_expect(REG_CTX_INDEX, 32'h0, "CTX_INDEX after the core reset");
      register_expect(REG_CTX_DATA_LO, 32'h0, "CTX_DATA_LO after the core reset");
      register_expect(REG_CTX_DATA_HI, 32'h0, "CTX_DATA_HI after the core reset");
      register_expect(REG_SEND_INDEX, 32'h0, "SEND_INDEX after the core reset");
      register_expect(REG_SEND_DATA_LO, 32'h0, "SEND_DATA_LO after the core reset");
      register_expect(REG_SEND_DATA_HI, 32'h0, "SEND_DATA_HI after the core reset");
      settle();
      stim.push_step_fragments(plan, ORDER_LINES, -1);
      void'(stim.push_plan(early));
      settle();
      stim.push_random_fragment(early.key, 0, 1'b1, -1);
      settle();
      drain(20000);
      check_counters();
    end

    // A core register read caught in its wait state by the core reset. The
    // reset falls within 1.5 ns of hreadyout falling, so the decode cycle
    // still sees the core out of reset and the request is already raised.
    fork
      ahb_transfer(1'b0, REG_DONE_COUNT, 32'h0, 3'b010, rdata, error, abandoned);
      begin
        @(negedge ahb_hreadyout);
        core_reset(30, 20);
      end
    join
    if (!error) begin
      fail("core register read caught in its wait by the core reset completed without ERROR");
    end
    stim.queue_posted_steps(20, 1'b1, 2);
    settle();
    drain(20000);
    check_counters();
  endtask

  // ====================================================================
  // Test: core reset release
  // ====================================================================

  // Edges from the release of rst_n to the first post and ingress
  // transfers, with both offered from early in the reset. The post ready
  // register opens on the edge after the core leaves reset. The ingress
  // ready waits one edge more for the slices' frag_ready and one for the
  // return stages, so it pins the release of the slices as well.
  localparam int FIRST_POST_AFTER_RELEASE    = 2;
  localparam int FIRST_INGRESS_AFTER_RELEASE = 4;

  // One core reset among beats: every port closes with the assertion, and
  // nothing is taken before the expected edge after the release
  task automatic release_round(input int hold_cycles, input int release_edge);
    logic [4:0] ports_before;
    logic [4:0] ports_after;
    step_plan_t plan;
    int         edges;
    int         ingress_edge;
    int         post_edge;

    ports_before = '0;
    ingress_edge = -1;
    post_edge = -1;
    fork
      core_reset(hold_cycles);

      // Port levels up to the assertion and just after it
      begin
        while (rst_n) begin
          ports_before = {in_ready, post_ready, out_valid, rel_valid, rel_active};
          #(clk_period / 16);
        end
        #(0.001);
        ports_after = {in_ready, post_ready, out_valid, rel_valid, rel_active};
        if (!ports_before[0]) begin
          fail("rel_active was low before the core reset");
        end
        if (ports_after != 5'b0) begin
          fail($sformatf("in_ready, post_ready, out_valid, rel_valid, rel_active read %05b with rst_n low",
                         ports_after));
        end
      end

      // A fresh step offered through the reset
      begin
        wait_cycles(2);
        stim.trim_queues(in_valid, post_valid);
        plan = stim.plan_step(stim.new_key(-1, -1, -1), 2, 1, 1'b0, 1);
        void'(stim.push_plan(plan));
        stim.push_step_fragments(plan, ORDER_LINES, -1);
      end

      // First transfers after the release
      begin
        @(posedge rst_n);
        edges = 0;
        while ((ingress_edge < 0 || post_edge < 0) && edges < 64) begin
          @(posedge clk);
          edges++;
          if (ingress_edge < 0 && !in_valid) begin
            fail($sformatf("no beat offered on edge %0d after the release", edges));
          end
          if (post_edge < 0 && !post_valid) begin
            fail($sformatf("no post offered on edge %0d after the release", edges));
          end
          if (ingress_edge < 0 && in_valid && in_ready) begin
            ingress_edge = edges;
          end
          if (post_edge < 0 && post_valid && post_ready) begin
            post_edge = edges;
          end
        end
      end
    join

    $display("reset release: first ingress transfer on edge %0d, first post on edge %0d, scan_mode %0d",
             ingress_edge, post_edge, scan_mode);
    if (post_edge != release_edge + FIRST_POST_AFTER_RELEASE) begin
      fail($sformatf("first post transfer on edge %0d after the release, expected %0d", post_edge,
                     release_edge + FIRST_POST_AFTER_RELEASE));
    end
    if (ingress_edge != release_edge + FIRST_INGRESS_AFTER_RELEASE) begin
      fail($sformatf("first ingress transfer on edge %0d after the release, expected %0d", ingress_edge,
                     release_edge + FIRST_INGRESS_AFTER_RELEASE));
    end
    settle();
    drain(20000);
    check_counters();
  endtask

  task automatic test_reset_release();
    setup_contexts(5, 0);
    setup_sends(200, 24);
    out_ready_percent = 70;

    // Functional mode, at several reset lengths
    for (int round = 0; round < 3; round++) begin
      stim.queue_posted_steps(40, 1'b1, 2);
      wait_cycles(300 + round * 70);
      release_round(7 + round * 9, CORE_RELEASE_EDGE);
    end

    // scan_mode with scan_en low, changed only while the core is idle and
    // out of reset
    @(negedge clk);
    scan_mode = 1'b1;
    for (int round = 0; round < 2; round++) begin
      stim.queue_posted_steps(40, 1'b1, 2);
      wait_cycles(300 + round * 70);
      release_round(7 + round * 9, 0);
    end
    @(negedge clk);
    scan_mode = 1'b0;

    // Traffic after the return to functional mode
    stim.queue_posted_steps(30, 1'b1, 2);
    settle();
    drain(20000);
    check_counters();
  endtask

  // ====================================================================
  // Test: AHB-Lite reset in mid-traffic
  // ====================================================================

  task automatic test_reset_ahb();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] staged;
    bit          error;
    bit          abandoned;

    setup_contexts(5, 0);
    setup_sends(600, 24);
    out_ready_percent = 85;
    stim.queue_posted_steps(100, 1'b1, 2);

    // A read cut by hresetn in its data phase
    register_write(REG_CTX_DATA_LO, 32'h1111_2222);
    fork
      ahb_transfer(1'b0, REG_DONE_COUNT, 32'h0, 3'b010, rdata, error, abandoned);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b0;
      end
    join
    repeat (6) @(posedge hclk);
    #(hclk_period * 0.4);
    hresetn = 1'b1;

    // Accesses from the first cycle after the reset ends
    register_expect(REG_ID, AHB_ID_VALUE, "ID right after hresetn");
    register_expect(REG_STATUS, 32'h0, "STATUS after hresetn");
    check_counter_window(REG_DONE_COUNT, "DONE_COUNT");

    // A write cut by hresetn lands whole or not at all
    register_read(REG_CTX_DATA_LO, previous);
    staged = $urandom();
    fork
      ahb_transfer(1'b1, REG_CTX_DATA_LO, staged, 3'b010, rdata, error, abandoned);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(hclk_period * 0.6);
        hresetn = 1'b0;
      end
    join
    repeat (5) @(posedge hclk);
    #(hclk_period * 0.5);
    hresetn = 1'b1;
    register_read(REG_CTX_DATA_LO, rdata);
    if (rdata != previous && rdata != staged) begin
      fail($sformatf("CTX_DATA_LO reads %08h after a write cut by hresetn, expected %08h or %08h", rdata,
                     previous, staged));
    end

    check_hreadyout_reset();

    stim.queue_posted_steps(40, 1'b1, 2);
    settle();
    drain(20000);
    check_counters();
  endtask

  // HREADYOUT through hresetn. A core read is cut in its wait state, and
  // ahb_hreadyout rises with the assertion and stays high. hresetn rises on
  // the falling edge at which a read of ID starts its address phase, and
  // ahb_hreadyout stays low until the slave leaves reset on the second
  // rising edge, so the read waits for the slave and completes.
  task automatic check_hreadyout_reset();
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;

    fork
      ahb_transfer(1'b0, REG_DONE_COUNT, 32'h0, 3'b010, rdata, error, abandoned);
      begin
        @(negedge ahb_hreadyout);
        #(hclk_period * 0.2);
        hresetn = 1'b0;
        #(0.01);
        if (!ahb_hreadyout) begin
          fail("ahb_hreadyout stayed low when hresetn fell in a wait state");
        end
      end
    join
    for (int i = 0; i < 4; i++) begin
      @(negedge hclk);
      if (!ahb_hreadyout) begin
        fail("ahb_hreadyout low while hresetn is low");
      end
    end

    fork
      begin
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'b010, rdata, error, abandoned);
        if (error || abandoned || rdata != AHB_ID_VALUE) begin
          fail($sformatf("read of ID from the first cycle after hresetn gave %08h (error %0d, abandoned %0d)", rdata,
                         error, abandoned));
        end
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        #(0.01);
        if (ahb_hreadyout) begin
          fail("ahb_hreadyout high as hresetn rose");
        end
        @(posedge hclk);
        #(0.01);
        if (ahb_hreadyout) begin
          fail("ahb_hreadyout high one hclk edge after hresetn rose");
        end
        @(posedge hclk);
        #(0.01);
        if (!ahb_hreadyout) begin
          fail("ahb_hreadyout low two hclk edges after hresetn rose");
        end
      end
    join
  endtask

  // ====================================================================
  // Test: TAP reset in mid-traffic, then BIST in mid-traffic
  // ====================================================================

  task automatic test_bist();
    logic [63:0] captured;
    logic [20:0] status;
    int          polls;
    step_plan_t  plan;

    setup_contexts(5, 0);
    setup_sends(800, 24);
    out_ready_percent = 90;

    // trst_n alone in traffic, IDCODE from the first rising edge after
    stim.queue_posted_steps(80, 1'b1, 2);
    wait_cycles(300);
    tap_reset_and_idcode();
    tap_check_bypass();
    tap_walk();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (captured[0] != 1'b0) begin
      fail("MBIST_CTRL start bit set after trst_n");
    end
    tap_read_status(status);
    if (status != 21'h0) begin
      fail($sformatf("MBIST_STATUS reads %06h before any run", status));
    end
    settle();
    drain(20000);
    check_counters();

    // BIST starts with beats inside the block and at both ports
    stim.queue_posted_steps(60, 1'b1, 2);
    tap_instruction(IR_MBIST_CTRL);
    wait_cycles(250);
    tap_moves(3, 8'b001);
    tap_step(1'b1, 1'b1, captured[0]);
    tap_moves(1, 8'b1);

    // Update-DR takes the start bit on this falling edge
    bist_started = 1'b1;
    checking = 1'b0;
    model.forget_tables();
    model.tolerate_unknown_context = 1'b1;
    tap_moves(1, 8'b0);
    bist_closed = 1'b1;

    // The ports stay closed to beats offered during the run. A fragment
    // still held at the port passes after the core reset and reads a
    // context entry that BIST overwrote.
    stim.trim_queues(in_valid, post_valid);
    for (int i = 0; i < 4; i++) begin
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, 0);
      void'(stim.push_plan(plan));
      plan = stim.plan_step(stim.new_key(-1, -1, -1), 1, 1, 1'b0, 0);
      stim.push_random_fragment(plan.key, 0, 1'b0, -1);
    end

    // Table accesses during the run complete, with undefined data
    wait_cycles(100);
    table_read(REG_CTX_INDEX, stim.traffic_comms[0], captured);

    // trst_n during the run leaves it running
    wait_cycles(500);
    tap_reset_and_idcode();
    polls = 0;
    status = '0;
    while (!status[0] && polls < 200) begin
      tap_read_status(status);
      polls++;
    end
    if (!status[0]) begin
      fail("MBIST_STATUS never showed done");
    end
    if (status[1] || status[20:2] != 19'h0) begin
      fail($sformatf("MBIST_STATUS shows a fail: %06h", status));
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (captured[0] != 1'b0) begin
      fail("MBIST_CTRL start bit survived trst_n");
    end

    // A second run with no core reset between, started again by a new
    // rising edge while it is in its second element. The new start clears
    // done, and the run starts afresh and passes.
    tap_data(1, 64'h1, captured);
    wait_cycles(200);
    tap_data(1, 64'h0, captured);
    tap_data(1, 64'h1, captured);
    tap_read_status(status);
    if (status[0]) begin
      fail("MBIST_STATUS done did not clear at a new start");
    end
    polls = 0;
    while (!status[0] && polls < 200) begin
      tap_read_status(status);
      polls++;
    end
    if (!status[0]) begin
      fail("MBIST_STATUS never showed done after a restarted run");
    end
    if (status[1] || status[20:2] != 19'h0) begin
      fail($sformatf("MBIST_STATUS shows a fail after a restarted run: %06h", status));
    end

    // Capture-DR straight to Exit1-DR and Update-DR writes the captured
    // start bit back, so the run is not restarted
    tap_instruction(IR_MBIST_CTRL);
    tap_moves(5, 8'b01101);
    tap_data(1, 64'h1, captured);
    if (captured[0] != 1'b1) begin
      fail("MBIST_CTRL start bit lost by an update without shift");
    end
    tap_read_status(status);
    if (status != 21'h1) begin
      fail($sformatf("MBIST_STATUS reads %06h after an update without shift, expected done alone", status));
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);

    // Ports stay closed after the run until the core reset
    wait_cycles(100);
    if (!in_valid || !post_valid) begin
      fail("testbench offered no beat at the ports closed by BIST");
    end
    stim.trim_queues(in_valid, post_valid);

    // Core reset clears the status and reopens the ports. The start bit
    // rises while the core is in reset, and so starts nothing.
    fork
      core_reset(400);
      begin
        wait_cycles(10);
        tap_instruction(IR_MBIST_CTRL);
        tap_data(1, 64'h1, captured);
      end
    join
    wait_cycles(20);
    tap_read_status(status);
    if (status[0]) begin
      fail("MBIST_STATUS done survived the core reset");
    end
    setup_contexts(5, 0);
    model.tolerate_unknown_context = 1'b0;
    setup_sends(800, 24);
    stim.queue_posted_steps(60, 1'b1, 3);
    settle();
    drain(20000);
    check_counters();
    tap_read_status(status);
    if (status != 21'h0) begin
      fail($sformatf("a start bit high at the end of the core reset started a run: MBIST_STATUS %06h", status));
    end

    // Test-Logic-Reset by TMS clears the start bit
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h1, captured);
    if (captured[0] != 1'b1) begin
      fail("MBIST_CTRL does not read back the start bit");
    end
    tap_moves(5, 8'b11111);
    tap_moves(1, 8'b0);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (captured[0] != 1'b0) begin
      fail("MBIST_CTRL start bit survived Test-Logic-Reset by TMS");
    end
    stim.queue_posted_steps(20, 1'b1, 3);
    settle();
    drain(20000);
    check_status_across_reset();
  endtask

  // MBIST_STATUS across a core reset. After each run, which passes, a core
  // reset lands at a different lead before the Capture-DR of a status read,
  // from inside the capture cycle to before the two TCK edges of the done
  // synchronizer. Every read must give done with the run's fail bits, or
  // zero, and the read after the reset zero.
  task automatic check_status_across_reset();
    real         leads[4] = '{0.1, 0.9, 1.7, 2.4};
    logic [63:0] captured;
    logic [20:0] status;
    int          polls;
    bit          seen_done;
    bit          seen_zero;

    seen_done = 1'b0;
    seen_zero = 1'b0;
    foreach (leads[i]) begin
      tap_instruction(IR_MBIST_CTRL);
      tap_data(1, 64'h0, captured);
      bist_started = 1'b1;
      checking = 1'b0;
      model.forget_tables();
      model.tolerate_unknown_context = 1'b1;
      tap_data(1, 64'h1, captured);
      polls = 0;
      status = '0;
      while (!status[0] && polls < 200) begin
        tap_read_status(status);
        polls++;
      end
      if (status != 21'h1) begin
        fail($sformatf("MBIST_STATUS reads %06h at the end of a run, expected done alone", status));
      end

      // Capture-DR acts on the third rising edge of the read
      tap_instruction(IR_MBIST_STATUS);
      fork
        tap_data(21, 64'h0, captured);
        begin
          @(negedge tck);
          #(tck_period * (2.5 - leads[i]));
          core_reset(20, 50);
        end
      join
      status = captured[20:0];
      if (verbose) begin
        $display("core reset %0.1f TCK before Capture-DR: MBIST_STATUS %06h", leads[i], status);
      end
      if (status == 21'h1) begin
        seen_done = 1'b1;
      end else if (status == 21'h0) begin
        seen_zero = 1'b1;
      end else begin
        fail($sformatf("MBIST_STATUS captured %06h with a core reset %0.1f TCK ahead, expected 000001 or 000000",
                       status, leads[i]));
      end
      tap_read_status(status);
      if (status != 21'h0) begin
        fail($sformatf("MBIST_STATUS reads %06h after the core reset", status));
      end
    end
    if (!seen_done || !seen_zero) begin
      fail("the core resets did not fall on both sides of the done synchronizer's lag");
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    model.tolerate_unknown_context = 1'b0;
  endtask

  // ====================================================================
  // Test: counterexamples of the protocol models
  // ====================================================================

  // The keys of the traces in tests/cases: comm 0x01, seq 0x0010, all on
  // slice 2, set 0xAB, except D on set 0x1E
  localparam logic [47:0] TRACE_A = 48'h0000_0000_1001;
  localparam logic [47:0] TRACE_B = 48'h0006_3300_1001;
  localparam logic [47:0] TRACE_C = 48'h000A_5500_1001;
  localparam logic [47:0] TRACE_D = 48'h0000_0100_1001;

  function automatic logic [255:0] constant_beat(input bit format, input logic [31:0] fp32, input logic [15:0] bf16);
    return format ? {16{bf16}} : {8{fp32}};
  endfunction

  function automatic logic [255:0] one(input bit format);
    return constant_beat(format, 32'h3F80_0000, 16'h3F80);
  endfunction

  function automatic logic [255:0] two(input bit format);
    return constant_beat(format, 32'h4000_0000, 16'h4000);
  endfunction

  function automatic logic [255:0] four(input bit format);
    return constant_beat(format, 32'h4080_0000, 16'h4080);
  endfunction

  // Waits until nothing has moved on out or the release link for a while
  task automatic wait_idle();
    wait_ingress(20000);
    while (idle_cycles < 80) begin
      @(posedge clk);
    end
  endtask

  // The collected beats must equal the expected ones, in any order
  function automatic bit collected_equal(input logic [63:0] headers[$], input logic [255:0] data[$]);
    logic [63:0]  left_headers[$];
    logic [255:0] left_data[$];
    bit           found;
    left_headers = collected_headers;
    left_data = collected_data;
    foreach (headers[i]) begin
      found = 1'b0;
      foreach (left_headers[j]) begin
        if (!found && left_headers[j] == headers[i] && left_data[j] == data[i]) begin
          left_headers.delete(j);
          left_data.delete(j);
          found = 1'b1;
        end
      end
      if (!found) begin
        return 1'b0;
      end
    end
    return left_headers.size() == 0;
  endfunction

  function automatic void show_collected(input string name);
    $display("%s: %0d beats and %0d descriptors collected", name, collected_headers.size(),
             collected_descriptors.size());
    foreach (collected_headers[i]) begin
      $display("  %s data %064h", cfm_fields::beat_text(collected_headers[i]), collected_data[i]);
    end
  endfunction

  function automatic void start_collecting();
    collected_headers.delete();
    collected_data.delete();
    collected_descriptors.delete();
    collecting = 1'b1;
    checking = 1'b0;
  endfunction

  // The beats of a judged case count in the model's counters as well
  function automatic void stop_collecting(input int evictions);
    foreach (collected_headers[i]) begin
      if (collected_headers[i][63:60] == KIND_SPILL_FRAG) begin
        model.spill_count++;
      end
      if (collected_headers[i][63:60] == KIND_RESULT && collected_headers[i][36]) begin
        model.done_count++;
      end
    end
    model.evict_count += evictions;
    collecting = 1'b0;
    checking = 1'b1;
  endfunction

  task automatic test_murphi();
    step_plan_t   plan;
    step_plan_t   extra;
    logic [127:0] step;
    logic [63:0]  headers[$];
    logic [255:0] data[$];
    logic [47:0]  keys[$];
    bit           set_taken[int];
    int           set;
    int           outcome[3];
    longint       base;

    setup_contexts(4, 0);
    if (!model.context_known[1]) begin
      context_write(1, 64'h1);
    end
    setup_sends(16, 16);
    stim.avoid_slice = 2;
    out_ready_percent = 100;

    // Three operands of one line back to back, with every spacing
    for (int format = 0; format < 2; format++) begin
      for (int gap = 0; gap < 16; gap++) begin
        void'(stim.push_post(cfm_fields::post_word(TRACE_A, 1, 3, format[0], 32'hA1, 0, 0)));
        settle();
        stim.push_fragment(TRACE_A, 0, format[0], one(format[0]), -1);
        stim.push_fragment(TRACE_A, 0, format[0], two(format[0]), -1, gap % 4);
        stim.push_fragment(TRACE_A, 0, format[0], four(format[0]), -1, gap / 4);
        drain(2000);
      end
    end

    // A fragment right behind the post of its key, from two cycles ahead
    // of the post to seven behind
    for (int lead = -2; lead <= 7; lead++) begin
      step = cfm_fields::post_word(TRACE_A, 1, 3, 1'b0, 32'hA1, 0, 0);
      if (lead < 0) begin
        stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
        void'(stim.push_post(step, ingress_accepted, -lead));
      end else begin
        void'(stim.push_post(step));
        stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1, lead);
      end
      settle();
      stim.push_fragment(TRACE_A, 0, 1'b0, two(1'b0), -1);
      stim.push_fragment(TRACE_A, 0, 1'b0, four(1'b0), -1);
      drain(2000);
    end

    // Release of a cancelled key: once after its last operand, once before
    for (int early = 0; early < 2; early++) begin
      stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_B, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_B, 0, 1'b0, one(1'b0), -1);
      settle();
      void'(stim.push_post(cfm_fields::post_word(TRACE_C, 1, 2, 1'b0, stim.fresh_tag(), 16, 0)));
      settle();
      stim.push_fragment(TRACE_C, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_C, 0, 1'b0, one(1'b0), -1);
      settle();
      void'(stim.push_post(cfm_fields::post_word(TRACE_A, 2, 1, 1'b0, stim.fresh_tag(), 18, 2)));
      settle();
      void'(stim.push_post(cfm_fields::post_word(TRACE_B, 1, 2, 1'b0, stim.fresh_tag(), 20, 1)));
      settle();
      drain(2000);
      command(COMMAND_CANCEL, TRACE_A);
      drain(2000);
      if (early == 0) begin
        stim.push_fragment(TRACE_A, 1, 1'b0, one(1'b0), -1);
        settle();
        drain(2000);
        command(COMMAND_RELEASE, TRACE_A);
      end else begin
        command(COMMAND_RELEASE, TRACE_A);
        stim.push_fragment(TRACE_A, 1, 1'b0, one(1'b0), -1);
        settle();
        plan = stim.plan_step(stim.new_key(2, 8'hAB, 1), 1, 1, 1'b0, 0);
        extra = stim.plan_step(stim.new_key(2, 8'hAB, 1), 1, 1, 1'b0, 0);
        void'(stim.push_plan(plan));
        settle();
        void'(stim.push_plan(extra));
        settle();
        drain(2000);
        stim.push_step_fragments(plan, ORDER_LINES, -1);
        stim.push_step_fragments(extra, ORDER_LINES, -1);
        settle();
      end
      drain(2000);
    end

    // A post into a set whose ways hold parked steps
    stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
    stim.push_fragment(TRACE_A, 1, 1'b0, one(1'b0), -1);
    stim.push_fragment(TRACE_B, 0, 1'b0, one(1'b0), -1);
    stim.push_fragment(TRACE_B, 0, 1'b0, one(1'b0), -1);
    stim.push_fragment(TRACE_C, 0, 1'b0, one(1'b0), -1);
    stim.push_fragment(TRACE_C, 0, 1'b0, one(1'b0), -1);
    settle();
    void'(stim.push_post(cfm_fields::post_word(TRACE_C, 1, 2, 1'b0, stim.fresh_tag(), 16, 0)));
    settle();
    void'(stim.push_post(cfm_fields::post_word(TRACE_A, 2, 1, 1'b0, stim.fresh_tag(), 16, 0)));
    settle();
    void'(stim.push_post(cfm_fields::post_word(TRACE_B, 1, 2, 1'b0, stim.fresh_tag(), 16, 0)));
    wait_posts(2000);
    drain(2000);
    if (!model.post_waiting()) begin
      fail("model expected the post of B to wait");
    end
    command(COMMAND_CANCEL, TRACE_C);
    if (!model.post_waiting()) begin
      fail("model expected the post of B to wait on the cancelled entry of C");
    end
    command(COMMAND_RELEASE, TRACE_C);
    command(COMMAND_CANCEL, TRACE_A);
    command(COMMAND_RELEASE, TRACE_A);
    command(COMMAND_CANCEL, TRACE_B);
    command(COMMAND_RELEASE, TRACE_B);
    drain(2000);

    // A line readout right behind a combining operand: post on a complete
    // parked line, d cycles after its last operand, and once offered with
    // the last operand
    for (int delay = -1; delay <= 8; delay++) begin
      base = ingress_accepted;
      stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_A, 0, 1'b0, two(1'b0), -1);
      stim.push_fragment(TRACE_A, 0, 1'b0, four(1'b0), -1);
      void'(stim.push_post(cfm_fields::post_word(TRACE_A, 1, 3, 1'b0, 32'hA1, 16, 1),
                           base + (delay < 0 ? 2 : 3), (delay < 0) ? 0 : delay));
      settle();
      drain(2000);
    end

    // Cancel of a posted step with a combine in flight. Where the command
    // falls among the operands is a race, so each allowed outcome passes.
    outcome = '{0, 0, 0};
    for (int lead = 0; lead <= 24; lead += 2) begin
      start_collecting();
      void'(stim.push_post(cfm_fields::post_word(TRACE_A, 1, 3, 1'b0, 32'hA1, 16, 1)));
      settle();
      wait_idle();
      register_write(REG_CMD_KEY_LO, TRACE_A[31:0]);
      register_write(REG_CMD_KEY_HI, 32'h0);
      fork
        begin
          wait_cycles(lead);
          stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
          stim.push_fragment(TRACE_A, 0, 1'b0, two(1'b0), -1);
        end
        register_write(REG_CMD, 32'(COMMAND_CANCEL));
      join
      wait_idle();
      stim.push_fragment(TRACE_A, 0, 1'b0, four(1'b0), -1);
      wait_idle();
      command(COMMAND_RELEASE, TRACE_A);
      wait_idle();
      headers.delete();
      data.delete();
      headers.push_back(cfm_fields::spill_fragment_header(cfm_fields::fragment_header(TRACE_A, 0, 1'b0),
                                                          REASON_CANCELLED));
      data.push_back(four(1'b0));
      headers.push_back(cfm_fields::spill_line_header(TRACE_A, 0, 1'b0, 2, CAUSE_CANCELLED));
      data.push_back(constant_beat(1'b0, 32'h4040_0000, 16'h0));
      if (collected_equal(headers, data)) begin
        outcome[0]++;
      end else begin
        headers[1] = cfm_fields::spill_line_header(TRACE_A, 0, 1'b0, 1, CAUSE_CANCELLED);
        data[1] = one(1'b0);
        headers.push_back(headers[0]);
        data.push_back(two(1'b0));
        if (collected_equal(headers, data)) begin
          outcome[1]++;
        end else begin
          headers.delete(1);
          data.delete(1);
          headers.push_back(headers[0]);
          data.push_back(one(1'b0));
          if (collected_equal(headers, data)) begin
            outcome[2]++;
          end else begin
            show_collected("cancel with a combine in flight");
            fail($sformatf("cancel with a combine in flight, fragments %0d cycles after the CMD write: beats match no allowed outcome",
                           lead));
          end
        end
      end
      if (collected_descriptors.size() != 0) begin
        fail("cancel with a combine in flight released a descriptor");
      end
      stop_collecting(0);
    end
    $display("cancel with a combine in flight: %0d after both operands, %0d after the first, %0d before both",
             outcome[0], outcome[1], outcome[2]);

    // Eviction of a parked step with a combine in flight, the post offered
    // with the operand or d cycles after it
    outcome = '{0, 0, 0};
    for (int delay = -1; delay <= 8; delay++) begin
      start_collecting();
      base = ingress_accepted;
      stim.push_fragment(TRACE_A, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_B, 0, 1'b0, one(1'b0), -1);
      stim.push_fragment(TRACE_A, 0, 1'b0, two(1'b0), -1);
      void'(stim.push_post(cfm_fields::post_word(TRACE_C, 1, 1, 1'b0, stim.fresh_tag(), 16, 0),
                           base + (delay < 0 ? 2 : 3), (delay < 0) ? 0 : delay));
      wait_posts(2000);
      wait_idle();
      command(COMMAND_CANCEL, TRACE_C);
      command(COMMAND_RELEASE, TRACE_C);
      command(COMMAND_CANCEL, TRACE_B);
      command(COMMAND_RELEASE, TRACE_B);
      wait_idle();
      headers.delete();
      data.delete();
      headers.push_back(cfm_fields::spill_line_header(TRACE_B, 0, 1'b0, 1, CAUSE_CANCELLED));
      data.push_back(one(1'b0));
      headers.push_back(cfm_fields::spill_line_header(TRACE_A, 0, 1'b0, 2, CAUSE_EVICTED));
      data.push_back(constant_beat(1'b0, 32'h4040_0000, 16'h0));
      if (collected_equal(headers, data)) begin
        outcome[0]++;
      end else begin
        headers[1] = cfm_fields::spill_line_header(TRACE_A, 0, 1'b0, 1, CAUSE_EVICTED);
        data[1] = one(1'b0);
        headers.push_back(cfm_fields::spill_fragment_header(cfm_fields::fragment_header(TRACE_A, 0, 1'b0),
                                                            REASON_NO_WAY));
        data.push_back(two(1'b0));
        if (collected_equal(headers, data)) begin
          outcome[1]++;
        end else begin
          show_collected("eviction with a combine in flight");
          fail($sformatf("eviction with a combine in flight, post %0d cycles after the operand: beats match no allowed outcome",
                         delay));
        end
      end
      stop_collecting(1);
    end
    $display("eviction with a combine in flight: %0d after the operand, %0d before it", outcome[0], outcome[1]);

    // Slots instead of ways: 32 parked steps fill slice 2, the first in
    // slot 0; a post on set 0x1E evicts it
    for (int i = 0; i < 32; i++) begin
      do begin
        set = $urandom_range(255);
      end while (set == 8'h1E || set_taken.exists(set) || model.set_used[2][set] != 0);
      set_taken[set] = 1'b1;
      keys.push_back(stim.new_key(2, set, 1));
      stim.push_fragment(keys[i], 0, 1'b0, one(1'b0), -1);
    end
    settle();
    stim.push_fragment(TRACE_D, 0, 1'b0, one(1'b0), -1);
    settle();
    void'(stim.push_post(cfm_fields::post_word(TRACE_D, 1, 1, 1'b0, stim.fresh_tag(), 16, 0)));
    settle();
    drain(2000);
    if (model.entries.exists(keys[0])) begin
      fail("model did not evict the first parked step");
    end
    stim.push_fragment(TRACE_D, 0, 1'b0, two(1'b0), -1);
    for (int i = 1; i < 32; i++) begin
      void'(stim.push_post(cfm_fields::post_word(keys[i], 1, 1, 1'b0, stim.fresh_tag(), 16, 1)));
    end
    settle();
    drain(5000);
    stim.avoid_slice = -1;
    check_counters();
  endtask

  // ====================================================================
  // Helpers of the mend cases
  // ====================================================================

  // As drain, but a test goes on after a miss, so that every part of it
  // shows its own failures
  task automatic drain_soft(input int limit);
    int waited;
    wait_ingress(limit);
    waited = 0;
    while (quiet_cycles < 64 && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("test %s: output did not drain within %0d cycles", current_test, limit));
      model.report_pending();
      model.forget_pending();
    end
  endtask

  // The rising edge of hclk that ends the address phase of a transfer to
  // this address
  task automatic wait_address_phase(input logic [11:0] address);
    do begin
      @(posedge hclk);
    end while (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_haddr == address && ahb_hready));
  endtask

  // A parked step of one line becomes a posted step of one line and one
  // operand, which completes at once, so its way and slot come free
  task automatic complete_parked(input logic [47:0] key);
    if (model.entries.exists(key) && model.entries[key].state == STATE_PARKED) begin
      void'(stim.push_post(cfm_fields::post_word(key, 1, 1, model.entries[key].format, stim.fresh_tag(), 0, 0)));
    end
  endtask

  // Every step that the model holds in the slice is completed: parked
  // steps of one line by a post, posted ones by their missing operands
  task automatic retire_slice(input int slice);
    step_entry entry;
    for (int i = 0; i < SLOTS; i++) begin
      if (model.slot_used[slice][i] && model.entries.exists(model.slot_key[slice][i])) begin
        entry = model.entries[model.slot_key[slice][i]];
        if (entry.state == STATE_PARKED) begin
          complete_parked(entry.key);
        end else if (entry.state == STATE_POSTED) begin
          for (int offset = 0; offset < entry.fragments; offset++) begin
            for (int j = entry.line_count[offset]; j < entry.operands && !entry.line_left[offset]; j++) begin
              stim.push_random_fragment(entry.key, offset, entry.format, -1);
            end
          end
        end
      end
    end
    settle();
    drain_soft(10000);
  endtask

  // Fragments of new keys in a set: the model decides which park. The
  // parked ones are then completed.
  task automatic probe_set(input int slice, input int set, input int count);
    logic [47:0] keys[$];
    for (int i = 0; i < count; i++) begin
      keys.push_back(stim.new_key(slice, set, -1));
      stim.push_random_fragment(keys[i], 0, 1'b0, -1);
    end
    settle();
    drain_soft(5000);
    $display("set %0d of slice %0d: %0d of %0d new keys parked", set, slice, model.set_used[slice][set], count);
    foreach (keys[i]) begin
      complete_parked(keys[i]);
    end
    settle();
    drain_soft(5000);
  endtask

  // A cancel or release issued by a CMD write alone, the key register
  // already holding the key
  task automatic command_again(input int kind, input logic [47:0] key);
    register_write(REG_CMD, 32'(kind));
    model.command(kind, key);
  endtask

  // ====================================================================
  // Test: a waiting post holds back no other post
  // ====================================================================

  // Posts A and B fill set X of a slice and W waits there. Post C, taken
  // behind W, is for another slice or another set of the same slice. Its
  // fragments complete it and its two sends are released while W waits,
  // and only then do A and B get their operands.
  task automatic waiting_round(input bit same_slice);
    step_plan_t  plan_a;
    step_plan_t  plan_b;
    step_plan_t  plan_w;
    step_plan_t  plan_c;
    logic [47:0] key_a;
    int          slice;
    int          set;
    int          other;
    int          waited;
    int unsigned descriptors_before;

    stim.set_reserved.delete();
    slice = $urandom_range(SLICES - 1);
    key_a = stim.idle_key(slice);
    set = cfm_layout::set_of(key_a);
    other = same_slice ? slice : (slice + 1 + $urandom_range(2)) % SLICES;
    plan_a = stim.plan_step(key_a, 1, 1, 1'b0, 1);
    plan_b = stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'b1, 1);
    plan_w = stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'b0, 1);
    plan_c = stim.plan_step(stim.idle_key(other), 2, 1, 1'($urandom_range(1)), 2);
    void'(stim.push_plan(plan_a));
    void'(stim.push_plan(plan_b));
    void'(stim.push_plan(plan_w));
    void'(stim.push_plan(plan_c));
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    if (!model.waiting_in(slice)) begin
      fail($sformatf("model expected W to wait in slice %0d", slice));
    end
    check_status_waiting(1'b1, "while W waits");

    // C completes with both sends while W waits
    descriptors_before = model.descriptors_seen;
    stim.push_step_fragments(plan_c, ORDER_LINES, -1);
    waited = 0;
    while (model.descriptors_seen < descriptors_before + 2 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (model.descriptors_seen < descriptors_before + 2) begin
      fail($sformatf("C (slice %0d, set %0d) released %0d of its 2 sends within 3000 cycles while W waited in set %0d of slice %0d",
                     other, cfm_layout::set_of(plan_c.key), model.descriptors_seen - descriptors_before, set, slice));
    end else begin
      $display("waiting post: C in slice %0d released its sends %0d cycles after its fragments were queued", other,
               waited);
    end
    check_status_waiting(1'b1, "while W waits, after C completed");

    // A and B complete, W takes a way and completes
    stim.push_step_fragments(plan_a, ORDER_LINES, -1);
    stim.push_step_fragments(plan_b, ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    if (model.post_waiting()) begin
      fail("model still holds W waiting after A and B completed");
    end
    check_status_waiting(1'b0, "after W went in");
    stim.push_step_fragments(plan_w, ORDER_LINES, -1);
    settle();
    drain_soft(5000);
  endtask

  // W waits in a set of one slice that A and B fill. Each round completes
  // a one-line step C of the slice, whose retire makes W fail again, and
  // offers a post F of another set of the slice 0 to 39 cycles after C's
  // operand is taken. F must go in whenever it arrives, so its operand,
  // sent once F has been taken, completes it.
  task automatic retry_meets_post();
    step_plan_t  plan_a;
    step_plan_t  plan_b;
    step_plan_t  plan_w;
    step_plan_t  plan_c;
    step_plan_t  plan_f;
    logic [47:0] key_a;
    int          slice;
    int          set;
    int          serial;
    int          waited;

    stim.set_reserved.delete();
    slice = $urandom_range(SLICES - 1);
    key_a = stim.idle_key(slice);
    set = cfm_layout::set_of(key_a);
    plan_a = stim.plan_step(key_a, 1, 1, 1'b0, 0);
    plan_b = stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'b0, 0);
    plan_w = stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'b0, 0);
    void'(stim.push_plan(plan_a));
    void'(stim.push_plan(plan_b));
    void'(stim.push_plan(plan_w));
    wait_posts(2000);
    wait_cycles(stim.post_lead);

    for (int delay = 0; delay < 40; delay++) begin
      plan_c = stim.plan_step(stim.idle_key(slice), 1, 1, 1'b0, 0);
      plan_f = stim.plan_step(stim.idle_key(slice), 1, 1, 1'b0, 0);
      void'(stim.push_plan(plan_c));
      wait_posts(2000);
      wait_cycles(stim.post_lead);
      if (!model.waiting_in(slice)) begin
        fail($sformatf("model expected W to wait in slice %0d", slice));
      end

      // C's operand, then F delay cycles after it is taken
      stim.push_random_fragment(plan_c.key, 0, 1'b0, -1);
      serial = stim.push_post(stim.plan_word(plan_f), ingress_accepted + 1, delay);
      waited = 0;
      while (!stim.post_accepted_at.exists(serial) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(stim.post_lead);
      stim.push_random_fragment(plan_f.key, 0, 1'b0, -1);
      settle_beats();
      drain_soft(3000);
    end
    check_status_waiting(1'b1, "after the posts that met W's retries");

    stim.push_step_fragments(plan_a, ORDER_LINES, -1);
    stim.push_step_fragments(plan_b, ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    stim.push_step_fragments(plan_w, ORDER_LINES, -1);
    settle();
    drain_soft(5000);
  endtask

  task automatic test_waiting_post();
    setup_contexts(4, 0);
    setup_sends(400, 16);
    out_ready_percent = 100;
    waiting_round(1'b0);
    waiting_round(1'b1);
    retry_meets_post();
    check_counters();
  endtask

  // ====================================================================
  // Test: commands that meet a post held in the block
  // ====================================================================

  // Posts A and B to set X of a slice, then waiting posts W1 and W2 there.
  // W1 waits in the slice's waiting register, and W2 in its post register,
  // which stops the top's post path. Returns the plans in order.
  task automatic fill_set_waiting(input int slice, input int waiting, ref step_plan_t plans[$]);
    logic [47:0] key;
    int          set;
    key = stim.idle_key(slice);
    set = cfm_layout::set_of(key);
    plans.delete();
    plans.push_back(stim.plan_step(key, 1, 1, 1'b0, 1));
    for (int i = 0; i < 1 + waiting; i++) begin
      plans.push_back(stim.plan_step(stim.new_key(slice, set, -1), 1, 1, 1'($urandom_range(1)), 1));
    end
    foreach (plans[i]) begin
      void'(stim.push_plan(plans[i]));
    end
  endtask

  // Two parked steps of new keys fill a set of a slice
  task automatic fill_set_parked(input int slice, ref logic [47:0] keys[$]);
    int set;
    keys.delete();
    keys.push_back(stim.idle_key(slice));
    set = cfm_layout::set_of(keys[0]);
    keys.push_back(stim.new_key(slice, set, -1));
    foreach (keys[i]) begin
      stim.push_random_fragment(keys[i], 0, 1'b0, -1);
    end
  endtask

  // With two posts waiting in slice s the port takes exactly the four
  // posts that the top's path holds, and the fifth stays offered
  task automatic check_path_full(input string when);
    wait_cycles(200);
    if (!model.path_blocked()) begin
      fail($sformatf("model expected the post path to stop %s", when));
    end
    if (stim.post_queue.size() != 1 || post_ready) begin
      fail($sformatf("post port left %0d posts untaken with post_ready %0d %s, expected 1 and 0", stim.post_queue.size(),
                     post_ready, when));
    end
    check_status_waiting(1'b1, when);
  endtask

  // The literal input. Only W waits, so K is decided at once, evicts
  // P1 and completes from its two fragments, and the cancel and release
  // that follow miss.
  task automatic held_single_waiting(input int slice, input int other);
    step_plan_t  plans[$];
    step_plan_t  plan_k;
    logic [47:0] parked[$];
    int          set_z;

    stim.set_reserved.delete();
    fill_set_waiting(slice, 1, plans);
    fill_set_parked(other, parked);
    set_z = cfm_layout::set_of(parked[0]);
    settle();
    plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 2, 1, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    settle();
    stim.push_step_fragments(plan_k, ORDER_LINES, -1);
    settle();
    drain_soft(5000);

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    command_again(COMMAND_RELEASE, plan_k.key);
    drain_soft(5000);

    // A completes, W goes in
    stim.push_step_fragments(plans[0], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    if (model.post_waiting()) begin
      fail("model still holds W waiting after A completed");
    end
    stim.push_step_fragments(plans[1], ORDER_LINES, -1);
    stim.push_step_fragments(plans[2], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the commands on K");
    probe_set(other, set_z, 3);
    retire_slice(other);
  endtask

  // K waits in the top's path behind W2. The cancel marks it there and
  // the release drops it, so K never reaches its slice: no miss, no
  // eviction, and set Z has both ways once P1 and P2 are done.
  task automatic held_in_path(input int slice, input int other, input int third);
    step_plan_t  plans[$];
    step_plan_t  fillers[$];
    step_plan_t  plan_k;
    logic [47:0] parked[$];
    int          set_z;

    stim.set_reserved.delete();
    fill_set_parked(other, parked);
    set_z = cfm_layout::set_of(parked[0]);
    settle();
    fill_set_waiting(slice, 2, plans);
    plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 2, 1, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    for (int i = 0; i < 4; i++) begin
      fillers.push_back(stim.plan_step(stim.idle_key(third), 1, 1, 1'b0, 1));
      void'(stim.push_plan(fillers[i]));
    end
    check_path_full("with K and three posts behind W2");

    // K's fragments find no entry and spill NO_WAY
    stim.push_step_fragments(plan_k, ORDER_LINES, -1);
    settle_beats();
    drain_soft(5000);

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the commands on K held in the path");

    // A completes: W1 goes in, W2 moves to the waiting register and the
    // path runs again
    stim.push_step_fragments(plans[0], ORDER_LINES, -1);
    wait_posts(2000);
    settle();
    drain_soft(5000);
    if (model.path_blocked() || !model.waiting_in(slice)) begin
      fail("model expected W2 alone to wait after A completed");
    end
    stim.push_step_fragments(plans[1], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    for (int i = 2; i < 4; i++) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    foreach (fillers[i]) begin
      stim.push_step_fragments(fillers[i], ORDER_LINES, -1);
    end
    settle();
    drain_soft(5000);
    check_status_waiting(1'b0, "after W1 and W2 went in");
    register_expect(REG_EVICT_COUNT, model.evict_count, "EVICT_COUNT after K was dropped in the path");

    // Set Z: P1 and P2 complete, then two new keys park and a third spills
    foreach (parked[i]) begin
      complete_parked(parked[i]);
    end
    settle();
    drain_soft(5000);
    probe_set(other, set_z, 3);

    // K posts anew and completes
    plan_k.tag = stim.fresh_tag();
    void'(stim.push_plan(plan_k));
    settle();
    stim.push_step_fragments(plan_k, ORDER_LINES, -1);
    settle();
    drain_soft(5000);
  endtask

  // K waits in its slice's waiting register, set Z holding two posted
  // steps. The cancel marks it there, it still finds no way, and the
  // release drops it.
  task automatic held_in_waiting_register(input int other);
    step_plan_t plans[$];
    step_plan_t plan_k;
    int         set_z;

    stim.set_reserved.delete();
    fill_set_waiting(other, 0, plans);
    set_z = cfm_layout::set_of(plans[0].key);
    plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 2, 1, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    if (!model.waiting_in(other)) begin
      fail("model expected K to wait in its slice");
    end
    stim.push_step_fragments(plan_k, ORDER_LINES, -1);
    settle_beats();
    drain_soft(5000);

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    if (!model.waiting_in(other)) begin
      fail("model expected the cancelled K to go on waiting for a way");
    end
    check_status_waiting(1'b1, "while the cancelled K waits");
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    check_status_waiting(1'b0, "after K was released from the waiting register");
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the commands on K waiting in its slice");

    // The posted steps complete, then two new keys park and a third spills
    foreach (plans[i]) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    settle();
    drain_soft(5000);
    probe_set(other, set_z, 3);
  endtask

  // W2 waits in the slice's post register and stops the path. A cancel
  // marks it there and the release drops it, so the path runs again.
  task automatic held_in_post_register(input int slice, input int third);
    step_plan_t plans[$];
    step_plan_t fillers[$];

    stim.set_reserved.delete();
    fill_set_waiting(slice, 2, plans);
    for (int i = 0; i < 5; i++) begin
      fillers.push_back(stim.plan_step(stim.idle_key(third), 1, 1, 1'b0, 1));
      void'(stim.push_plan(fillers[i]));
    end
    check_path_full("with four posts behind W2");
    register_write(REG_CMD_KEY_LO, plans[3].key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plans[3].key[47:32]});
    command_again(COMMAND_CANCEL, plans[3].key);
    wait_cycles(60);
    command_again(COMMAND_RELEASE, plans[3].key);
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the commands on W2");
    foreach (fillers[i]) begin
      stim.push_step_fragments(fillers[i], ORDER_LINES, -1);
    end
    stim.push_step_fragments(plans[0], ORDER_LINES, -1);
    stim.push_step_fragments(plans[1], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    check_status_waiting(1'b0, "after W2 was dropped and W1 went in");
    stim.push_step_fragments(plans[2], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
  endtask

  // K is cancelled in the path and goes in before its release, as a
  // cancelled post: it evicts P1 for a way and takes no slot, its
  // fragment spills CANCELLED, and the release frees the way.
  task automatic held_then_decided(input int slice, input int other);
    step_plan_t  plans[$];
    step_plan_t  plan_k;
    logic [47:0] parked[$];
    int          set_z;

    stim.set_reserved.delete();
    fill_set_parked(other, parked);
    set_z = cfm_layout::set_of(parked[0]);
    settle();
    fill_set_waiting(slice, 2, plans);
    plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 2, 1, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);

    // A and B complete, so W1 and W2 go in and K follows
    stim.push_step_fragments(plans[0], ORDER_LINES, -1);
    stim.push_step_fragments(plans[1], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    stim.push_random_fragment(plan_k.key, 0, 1'b0, -1);
    settle();
    drain_soft(5000);
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after K went in cancelled");
    stim.push_step_fragments(plans[2], ORDER_LINES, -1);
    stim.push_step_fragments(plans[3], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    foreach (parked[i]) begin
      complete_parked(parked[i]);
    end
    settle();
    drain_soft(5000);
    probe_set(other, set_z, 3);
  endtask

  // Slice s is stopped by W1 and W2 and the posts given here wait in the
  // top's path behind W2. Returns the plans of A, B, W1 and W2.
  task automatic hold_in_path(input int slice, input logic [127:0] held[$], ref step_plan_t plans[$]);
    fill_set_waiting(slice, 2, plans);
    foreach (held[i]) begin
      void'(stim.push_post(held[i]));
    end
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    if (!model.path_blocked()) begin
      fail("model expected the post path to stop behind W2");
    end
  endtask

  // A, B, W1 and W2 complete, so the path runs again
  task automatic release_path(ref step_plan_t plans[$]);
    stim.push_step_fragments(plans[0], ORDER_LINES, -1);
    stim.push_step_fragments(plans[1], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    stim.push_step_fragments(plans[2], ORDER_LINES, -1);
    stim.push_step_fragments(plans[3], ORDER_LINES, -1);
    settle();
    drain_soft(5000);
    check_status_waiting(1'b0, "after W1 and W2 went in");
  endtask

  // K is posted in its slice with one operand in line 0
  task automatic posted_with_line(input int other, output step_plan_t plan_k);
    plan_k = stim.plan_step(stim.idle_key(other), 2, 2, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    settle();
    stim.push_random_fragment(plan_k.key, 0, 1'b0, -1);
    settle();
    drain_soft(5000);
  endtask

  // A second post of K waits in the path while K is posted in its slice.
  // One cancel marks the held post and cancels the posted step, whose
  // line spills with cause 1. The held post then meets the cancelled
  // entry and is dropped: no miss and no reject.
  task automatic duplicate_cancelled(input int slice, input int other);
    step_plan_t    plans[$];
    step_plan_t    plan_k;
    logic [127:0]  held[$];
    int unsigned   rejects;

    stim.set_reserved.delete();
    posted_with_line(other, plan_k);
    held.push_back(cfm_fields::post_word(plan_k.key, 2, 2, 1'b0, stim.fresh_tag(), 0, 0));
    hold_in_path(slice, held, plans);

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    drain_soft(5000);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after one cancel of K held and posted");

    // Line 1 of K now spills CANCELLED
    stim.push_random_fragment(plan_k.key, 1, 1'b0, -1);
    settle_beats();
    drain_soft(5000);

    rejects = model.reject_count;
    release_path(plans);
    if (model.reject_count != rejects) begin
      fail("model rejected the cancelled second post of K");
    end
    register_expect(REG_REJECT_COUNT, model.reject_count, "REJECT_COUNT after the cancelled post met the cancelled K");

    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the release of K");
    probe_set(other, cfm_layout::set_of(plan_k.key), 3);
  endtask

  // As above, but the release comes while the second post is still held:
  // it frees K's cancelled entry and drops the post in the path, so a new
  // operand of K parks and the post never reaches the slice.
  task automatic duplicate_released(input int slice, input int other);
    step_plan_t    plans[$];
    step_plan_t    plan_k;
    logic [127:0]  held[$];

    stim.set_reserved.delete();
    posted_with_line(other, plan_k);
    held.push_back(cfm_fields::post_word(plan_k.key, 2, 2, 1'b0, stim.fresh_tag(), 0, 0));
    hold_in_path(slice, held, plans);

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    drain_soft(5000);
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the cancel and release of K");

    stim.push_random_fragment(plan_k.key, 0, 1'b0, -1);
    settle_beats();
    drain_soft(5000);
    release_path(plans);
    register_expect(REG_REJECT_COUNT, model.reject_count, "REJECT_COUNT after K was released in the path");

    // The operand parked as a new step of K, which a post completes
    complete_parked(plan_k.key);
    settle();
    drain_soft(5000);
    probe_set(other, cfm_layout::set_of(plan_k.key), 3);
  endtask

  // K's entry is already cancelled when two more posts of K wait in the
  // path. A second cancel marks both, although only the top acts, and
  // both are dropped at the cancelled entry.
  task automatic duplicates_on_cancelled(input int slice, input int other);
    step_plan_t    plans[$];
    step_plan_t    plan_k;
    logic [127:0]  held[$];

    stim.set_reserved.delete();
    posted_with_line(other, plan_k);
    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    drain_soft(5000);

    for (int i = 0; i < 2; i++) begin
      held.push_back(cfm_fields::post_word(plan_k.key, 1, 1, 1'(i), stim.fresh_tag(), 0, 0));
    end
    hold_in_path(slice, held, plans);
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the cancel of two held posts of K");

    release_path(plans);
    register_expect(REG_REJECT_COUNT, model.reject_count, "REJECT_COUNT after two cancelled posts met the cancelled K");
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(20);
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the release of K");
    probe_set(other, cfm_layout::set_of(plan_k.key), 3);
  endtask

  // K waits in the waiting register of its slice and a second post of K
  // in the post register behind it. One cancel marks both and one
  // release drops both, so the slice takes posts again.
  task automatic duplicate_in_slice(input int other, input int third);
    step_plan_t plans[$];
    step_plan_t fillers[$];
    step_plan_t plan_k;
    int         set_z;

    stim.set_reserved.delete();
    fill_set_waiting(other, 0, plans);
    set_z = cfm_layout::set_of(plans[0].key);
    plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 1, 1, 1'b0, 1);
    void'(stim.push_plan(plan_k));
    void'(stim.push_post(cfm_fields::post_word(plan_k.key, 1, 1, 1'b1, stim.fresh_tag(), 0, 0)));
    for (int i = 0; i < 2; i++) begin
      fillers.push_back(stim.plan_step(stim.idle_key(third), 1, 1, 1'b0, 1));
      void'(stim.push_plan(fillers[i]));
    end
    wait_posts(2000);
    wait_cycles(stim.post_lead);
    if (!model.path_blocked() || !model.waiting_in(other)) begin
      fail("model expected both posts of K to wait in their slice");
    end

    register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
    command_again(COMMAND_CANCEL, plan_k.key);
    wait_cycles(60);
    check_status_waiting(1'b1, "while both cancelled posts of K wait");
    command_again(COMMAND_RELEASE, plan_k.key);
    wait_cycles(60);
    check_status_waiting(1'b0, "after one release dropped both posts of K");
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after the commands on both posts of K");

    foreach (fillers[i]) begin
      stim.push_step_fragments(fillers[i], ORDER_LINES, -1);
    end
    foreach (plans[i]) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    settle();
    drain_soft(5000);
    register_expect(REG_REJECT_COUNT, model.reject_count, "REJECT_COUNT after both posts of K were dropped");
    probe_set(other, set_z, 3);
  endtask

  // K finds set Z of its slice full of posted steps and waits. It is
  // taken behind three posts to other slices, so it passes the top one
  // post every 6 cycles, and the cancel is written d cycles after K was
  // taken. Over the sweep the cancel meets K in the top's path, under
  // offer, in the slice's decision and in the waiting register. K was
  // taken before the cancel in every round, so the cancel marks it and
  // the release drops it.
  task automatic cancel_races_post(input int other);
    step_plan_t  plans[$];
    step_plan_t  ahead[$];
    logic [47:0] key_k;
    int          set_z;
    int          serial;

    stim.set_reserved.delete();
    fill_set_waiting(other, 0, plans);
    set_z = cfm_layout::set_of(plans[0].key);
    settle();
    key_k = stim.new_key(other, set_z, -1);
    register_write(REG_CMD_KEY_LO, key_k[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, key_k[47:32]});

    for (int delay = 0; delay < 16; delay++) begin
      ahead.delete();
      for (int i = 0; i < 3; i++) begin
        ahead.push_back(stim.plan_step(stim.idle_key((other + 1 + i) % SLICES), 1, 1, 1'b0, 1));
        void'(stim.push_plan(ahead[i]));
      end
      serial = stim.push_post(cfm_fields::post_word(key_k, 1, 1, 1'b0, stim.fresh_tag(), 0, 0));
      while (!stim.post_accepted_at.exists(serial)) begin
        @(posedge clk);
      end
      wait_cycles(delay);
      command_again(COMMAND_CANCEL, key_k);
      wait_cycles(60);
      if (!model.waiting_in(other)) begin
        fail("model expected the cancelled K to wait for a way");
      end
      command_again(COMMAND_RELEASE, key_k);
      wait_cycles(30);
      check_status_waiting(1'b0, $sformatf("after the release of K, cancel written %0d cycles after K was taken", delay));
      register_expect(REG_CMD_MISS_COUNT, model.miss_count,
                      $sformatf("CMD_MISS_COUNT, cancel written %0d cycles after K was taken", delay));
      foreach (ahead[i]) begin
        stim.push_step_fragments(ahead[i], ORDER_LINES, -1);
      end
      settle();
      drain_soft(5000);
      stim.set_reserved.delete();
    end
    foreach (plans[i]) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    settle();
    drain_soft(5000);
  endtask

  // K waits in its slice's waiting register behind posted steps A and B
  // of set Z, and is cancelled there. A's one operand is sent and the
  // release of K is written lead cycles later, so that over the rounds the
  // release reaches the slice before, with and after the retire of A that
  // unblocks K, and in some of them K's lookup follows the release's
  // through the pipeline and meets its drop. However they meet, K never
  // keeps a way: the release acts (no miss), STATUS bit 2 clears, and set
  // Z takes two new keys once B completes.
  localparam int RELEASE_LEAD_FIRST = 0;
  localparam int RELEASE_LEAD_LAST  = 9;

  task automatic release_meets_retire(input int other);
    step_plan_t plans[$];
    step_plan_t plan_k;
    int         set_z;

    for (int lead = RELEASE_LEAD_FIRST; lead <= RELEASE_LEAD_LAST; lead++) begin
      stim.set_reserved.delete();
      fill_set_waiting(other, 0, plans);
      set_z = cfm_layout::set_of(plans[0].key);
      plan_k = stim.plan_step(stim.new_key(other, set_z, -1), 1, 1, 1'b0, 1);
      void'(stim.push_plan(plan_k));
      wait_posts(2000);
      wait_cycles(stim.post_lead);
      register_write(REG_CMD_KEY_LO, plan_k.key[31:0]);
      register_write(REG_CMD_KEY_HI, {16'h0, plan_k.key[47:32]});
      command_again(COMMAND_CANCEL, plan_k.key);
      wait_cycles(60);
      if (!model.waiting_in(other)) begin
        fail("model expected the cancelled K to wait for a way");
      end

      @(negedge clk);
      stim.push_step_fragments(plans[0], ORDER_LINES, -1);
      repeat (lead) @(posedge clk);
      command_again(COMMAND_RELEASE, plan_k.key);
      settle();
      drain_soft(5000);
      check_status_waiting(1'b0, $sformatf("after K's release met A's retire at a lead of %0d cycles", lead));
      register_expect(REG_CMD_MISS_COUNT, model.miss_count,
                      $sformatf("CMD_MISS_COUNT after K's release met A's retire at a lead of %0d cycles", lead));

      stim.push_step_fragments(plans[1], ORDER_LINES, -1);
      settle();
      drain_soft(5000);
      probe_set(other, set_z, 3);
    end
  endtask

  // Each round of cancel_meets_lookup starts on an hclk edge that falls
  // 0.25 to 0.375 ns after a clk edge, so the CMD write crosses to clk on
  // the same edge of every round. Any 10 successive hclk edges fall at
  // phases less than 0.125 ns apart around the clk period, so such an edge
  // comes within 10 cycles.
  localparam real CANCEL_PHASE_NS = 0.25;
  localparam real PHASE_STEP_NS   = 0.125;

  task automatic wait_hclk_phase();
    realtime phase;
    int      edges;
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
      phase = $realtime - clk_rise_ns;
    end while ((phase < CANCEL_PHASE_NS || phase >= CANCEL_PHASE_NS + PHASE_STEP_NS) && edges < 64);
    if (edges >= 64) begin
      fail($sformatf("no hclk edge fell %0.3f ns after a clk edge within 64 cycles", CANCEL_PHASE_NS));
    end
  endtask

  // K finds set Z of slice s full of posted steps and waits. Each round
  // offers three posts of A and then K at the post port a swept number of
  // clk edges after its hclk edge, and writes the cancel 30 hclk cycles
  // after that edge. The posts of A are rejected, and hold K in the top's
  // path long enough that K is taken before the CMD write and still reaches
  // its slice as late as the cancel. K offered 35 edges into the round is
  // taken by its slice two edges before the cancel, so the cancel arrives
  // while K is in its lookup and finds K only once K has moved to the
  // waiting register. The sweep holds two edges either side. K was taken
  // before the cancel in every round, so the cancel marks it and the
  // release drops it.
  localparam int LOOKUP_EDGE_FIRST = 33;
  localparam int LOOKUP_EDGE_LAST  = 37;
  localparam int CANCEL_HCLK_EDGES = 30;

  task automatic cancel_meets_lookup(input int slice);
    step_plan_t  plans[$];
    logic [47:0] key_k;
    int          set_z;
    int          serial;

    stim.set_reserved.delete();
    fill_set_waiting(slice, 0, plans);
    set_z = cfm_layout::set_of(plans[0].key);
    settle();
    key_k = stim.new_key(slice, set_z, -1);
    register_write(REG_CMD_KEY_LO, key_k[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, key_k[47:32]});

    for (int offset = LOOKUP_EDGE_FIRST; offset <= LOOKUP_EDGE_LAST; offset++) begin
      wait_hclk_phase();
      fork
        begin
          repeat (offset) @(posedge clk);
          @(negedge clk);
          for (int i = 0; i < 3; i++) begin
            void'(stim.push_post(cfm_fields::post_word(plans[0].key, 1, 1, 1'b0, stim.fresh_tag(), 0, 0)));
          end
          serial = stim.push_post(cfm_fields::post_word(key_k, 1, 1, 1'b0, stim.fresh_tag(), 0, 0));
        end
        repeat (CANCEL_HCLK_EDGES) @(posedge hclk);
      join
      if (!stim.post_accepted_at.exists(serial)) begin
        fail($sformatf("K offered %0d clk edges into the round was not taken before the cancel", offset));
      end
      command_again(COMMAND_CANCEL, key_k);
      wait_cycles(30);
      command_again(COMMAND_RELEASE, key_k);
      wait_cycles(30);
      check_status_waiting(1'b0, $sformatf("after the release of K in slice %0d, offered %0d clk edges into the round",
                                           slice, offset));
      register_expect(REG_CMD_MISS_COUNT, model.miss_count,
                      $sformatf("CMD_MISS_COUNT, K in slice %0d offered %0d clk edges into the round", slice, offset));
    end

    foreach (plans[i]) begin
      stim.push_step_fragments(plans[i], ORDER_LINES, -1);
    end
    settle();
    drain_soft(5000);
  endtask

  task automatic test_cancel_held();
    int slice;
    int other;
    int third;
    int part;

    setup_contexts(4, 0);
    setup_sends(600, 16);
    out_ready_percent = 100;
    slice = $urandom_range(SLICES - 1);
    other = (slice + 1) % SLICES;
    third = (slice + 2) % SLICES;

    // +held=N runs part N alone
    if (!$value$plusargs("held=%d", part)) begin
      part = -1;
    end
    if (part < 0 || part == 0) begin
      held_single_waiting(slice, other);
    end
    if (part < 0 || part == 1) begin
      held_in_path(slice, other, third);
    end
    if (part < 0 || part == 2) begin
      held_in_waiting_register(other);
    end
    if (part < 0 || part == 3) begin
      held_in_post_register(slice, third);
    end
    if (part < 0 || part == 4) begin
      held_then_decided(slice, other);
    end
    if (part < 0 || part == 5) begin
      duplicate_cancelled(slice, other);
    end
    if (part < 0 || part == 6) begin
      duplicate_released(slice, other);
    end
    if (part < 0 || part == 7) begin
      duplicates_on_cancelled(slice, other);
    end
    if (part < 0 || part == 8) begin
      duplicate_in_slice(other, third);
    end
    if (part < 0 || part == 9) begin
      cancel_races_post(other);
    end
    if (part < 0 || part == 10) begin
      release_meets_retire(other);
    end
    if (part < 0 || part == 11) begin
      for (int s = 0; s < SLICES; s++) begin
        cancel_meets_lookup(s);
      end
    end
    check_counters();
  endtask

  // ====================================================================
  // Test: a cancel frees its slot at its decision
  // ====================================================================

  // The beats of a judged window are checked by the model once it has
  // been given the fragments in order, with the cancel placed after the
  // first decided_before of them
  task automatic replay_window(input logic [63:0] headers[$], input logic [255:0] data[$], input logic [47:0] key,
                               input int decided_before);
    collecting = 1'b0;
    checking = 1'b1;
    foreach (headers[i]) begin
      if (i == decided_before) begin
        model.command(COMMAND_CANCEL, key);
      end
      model.fragment(headers[i], data[i]);
    end
    if (decided_before >= headers.size()) begin
      model.command(COMMAND_CANCEL, key);
    end
    foreach (collected_headers[i]) begin
      model.output_beat(collected_headers[i], collected_data[i]);
    end
    foreach (collected_descriptors[i]) begin
      model.descriptor(collected_descriptors[i]);
    end
  endtask

  // Fragments of twelve new keys, one a cycle from two cycles after the
  // CMD write's address phase, around a cancel of P with every slot in use
  task automatic slot_free_window(input int slice, input logic [47:0] key);
    logic [63:0]  headers[$];
    logic [255:0] data[$];
    logic [47:0]  keys[$];
    int           decided_before;
    bit           line_seen;

    for (int i = 0; i < 12; i++) begin
      keys.push_back(stim.idle_key(slice));
      headers.push_back(cfm_fields::fragment_header(keys[i], 0, 1'b0));
      data.push_back(stim.random_beat(1'b0));
    end
    register_write(REG_CMD_KEY_LO, key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, key[47:32]});
    start_collecting();
    fork
      register_write(REG_CMD, 32'(COMMAND_CANCEL));
      begin
        wait_address_phase(REG_CMD);
        wait_cycles(2);
        foreach (keys[i]) begin
          stim.push_fragment(keys[i], 0, 1'b0, data[i], -1);
        end
      end
    join
    wait_idle();

    // Spills ahead of P's first line were decided before the cancel
    decided_before = 0;
    line_seen = 1'b0;
    foreach (collected_headers[i]) begin
      if (collected_headers[i][63:60] == KIND_SPILL_LINE && collected_headers[i][47:0] == key) begin
        line_seen = 1'b1;
      end else if (!line_seen && collected_headers[i][63:60] == KIND_SPILL_FRAG) begin
        decided_before++;
      end
    end
    $display("cancel slot: %0d of 12 new keys decided before the cancel", decided_before);
    if (!line_seen || decided_before >= 12) begin
      show_collected("cancel with every slot in use");
      fail("the twelve new keys did not straddle the cancel's decision");
    end
    replay_window(headers, data, key, decided_before);
    if (!model.quiet()) begin
      show_collected("cancel with every slot in use");
      model.report_pending();
      model.forget_pending();
    end
  endtask

  // Every slot of the slice is in use. Each round cancels a step and
  // posts a new key, which must take the freed slot. The post is timed
  // from the hclk edge that ends the CMD write's address phase. The
  // cancel is decided by the 12th clk edge after it, and the post on the
  // 6th edge after the port takes it, here the (13 + gap)th, so gaps 0 to
  // 8 place it on each of the nine edges after the cancel's latest
  // decision. The cancelled step is parked, or posted with 1, 4 or 8
  // lines, each holding one of its three operands, so that the slot is
  // freed in a decision that still has lines to walk. out_ready is held
  // low until the post has been decided, so the cancel's lines are still
  // in the slice when the post comes. An eviction leaves the slice with
  // a slot that the model does not know of, so later rounds of a failing
  // run judge less, and +slot_gap runs one gap alone.
  localparam int SLOT_POST_EDGE = 5;

  task automatic slot_post_rounds(input int slice, input logic [47:0] parked[$], input int only_gap);
    logic [47:0] target;
    step_plan_t  plan;
    int          lines[4] = '{1, 1, 4, 8};
    int          next;
    int          serial;
    int unsigned evictions;

    target = '0;
    for (int gap = 0; gap <= 8; gap++) begin
      if (only_gap >= 0 && gap != only_gap) begin
        continue;
      end
      for (int variant = 0; variant < 4; variant++) begin
        if (variant == 0) begin
          do begin
            target = parked.pop_front();
          end while (!(model.entries.exists(target) && model.entries[target].state == STATE_PARKED));
        end
        next = (variant + 1) % 4;
        plan = stim.plan_step(stim.idle_key(slice), lines[next], 3, 1'b0, 0);
        evictions = model.evict_count;
        out_block = 1'b1;
        out_pass = 0;
        register_write(REG_CMD_KEY_LO, target[31:0]);
        register_write(REG_CMD_KEY_HI, {16'h0, target[47:32]});
        fork
          register_write(REG_CMD, 32'(COMMAND_CANCEL));
          begin
            wait_address_phase(REG_CMD);
            model.command(COMMAND_CANCEL, target);
            repeat (SLOT_POST_EDGE + gap) @(posedge clk);
            @(negedge clk);
            serial = stim.push_plan(plan);
          end
        join
        wait_posts(2000);
        wait_cycles(stim.post_lead);
        out_block = 1'b0;
        if (next != 0) begin
          for (int offset = 0; offset < plan.fragments; offset++) begin
            stim.push_random_fragment(plan.key, offset, 1'b0, serial);
          end
        end
        settle();
        drain_soft(5000);
        if (model.evict_count != evictions) begin
          fail("model evicted a step for a post that should take a freed slot");
        end
        quick_command(COMMAND_RELEASE, target);
        target = plan.key;
      end
      register_expect(REG_EVICT_COUNT, model.evict_count, $sformatf("EVICT_COUNT after posts %0d cycles behind cancels",
                                                                    gap));
    end
  endtask

  // Slots 0 to 15 hold parked steps, P is posted in slot 16 and the other
  // slots are parked. Out is held low, eight RESULT beats of another slice
  // fill the top's output path and two NO_SLOT spills the slice's return
  // stage, so that P's two lines, once decided, stay in the slice's output
  // queue and its retire waits. A cancel of P
  // then marks the entry cancelled and keeps the slot, so a new key
  // spills NO_SLOT. P still completes with both sends, and its retire
  // frees the slot, where the next new key parks.
  task automatic cancel_after_last_line(input int slice);
    step_plan_t  plan_p;
    step_plan_t  plan_f;
    logic [47:0] keys[$];
    logic [47:0] late;
    int          other;

    stim.set_reserved.delete();
    other = (slice + 1) % SLICES;
    if (model.slots_used[slice] != 0) begin
      fail($sformatf("model holds %0d steps in slice %0d before the cancel after the last line", model.slots_used[slice],
                     slice));
      return;
    end
    for (int i = 0; i < 16; i++) begin
      keys.push_back(stim.idle_key(slice));
      stim.push_random_fragment(keys[i], 0, 1'b0, -1);
    end
    settle();
    plan_p = stim.plan_step(stim.idle_key(slice), 2, 1, 1'b0, 2);
    plan_f = stim.plan_step(stim.idle_key(other), 8, 1, 1'b0, 0);
    void'(stim.push_plan(plan_p));
    void'(stim.push_plan(plan_f));
    settle();
    for (int i = 16; i < SLOTS - 1; i++) begin
      keys.push_back(stim.idle_key(slice));
      stim.push_random_fragment(keys[i], 0, 1'b0, -1);
    end
    settle();
    drain_soft(5000);
    if (!model.entries.exists(plan_p.key) || model.entries[plan_p.key].slot != 16
        || model.slots_used[slice] != SLOTS) begin
      fail($sformatf("model did not place P in slot 16 of a full slice %0d", slice));
      return;
    end

    // P's lines are decided behind the other slice's beats
    out_block = 1'b1;
    out_pass = 0;
    model.retire_held[plan_p.key] = 1'b1;
    stim.push_step_fragments(plan_f, ORDER_LINES, -1);
    settle_beats();
    wait_cycles(30);
    for (int i = 0; i < 2; i++) begin
      stim.push_random_fragment(stim.idle_key(slice), 0, 1'b0, -1);
    end
    settle_beats();
    wait_cycles(30);
    stim.push_step_fragments(plan_p, ORDER_LINES, -1);
    settle_beats();
    wait_cycles(30);

    // Cancel, then a new key while the retire waits
    quick_command(COMMAND_CANCEL, plan_p.key);
    wait_cycles(40);
    late = stim.idle_key(slice);
    stim.push_random_fragment(late, 0, 1'b0, -1);
    settle_beats();
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, "CMD_MISS_COUNT after a cancel of P after its last line");
    out_block = 1'b0;
    drain_soft(5000);
    model.retire(plan_p.key);

    // The entry stays cancelled, and slot 16 takes the next new key
    stim.push_random_fragment(plan_p.key, 1, 1'b0, -1);
    late = stim.idle_key(slice);
    stim.push_random_fragment(late, 0, 1'b0, -1);
    settle();
    drain_soft(5000);
    if (!model.entries.exists(late) || model.entries[late].slot != 16) begin
      fail("model did not park the new key in P's slot after P's retire");
    end
    quick_command(COMMAND_RELEASE, plan_p.key);
    retire_slice(slice);
  endtask

  // Slot 0 holds a posted step and slots 1 to 31 parked ones. Slot 1 is
  // freed by completing its step, then a cancel of the parked step in
  // slot 5 frees a slot above the lowest free one. The next two new keys
  // take slots 1 and 5 in that order, so a post that finds no free slot
  // evicts the first of them.
  task automatic cancel_above_free(input int slice);
    step_plan_t  plan_z;
    step_plan_t  plan_e;
    logic [47:0] keys[$];
    logic [47:0] first;
    logic [47:0] second;

    stim.set_reserved.delete();
    if (model.slots_used[slice] != 0) begin
      fail($sformatf("model holds %0d steps in slice %0d before the cancel above the lowest free slot",
                     model.slots_used[slice], slice));
      return;
    end
    plan_z = stim.plan_step(stim.idle_key(slice), 1, 2, 1'b0, 0);
    void'(stim.push_plan(plan_z));
    settle();
    stim.push_random_fragment(plan_z.key, 0, 1'b0, -1);
    for (int i = 1; i < SLOTS; i++) begin
      keys.push_back(stim.idle_key(slice));
      stim.push_random_fragment(keys[i - 1], 0, 1'b0, -1);
    end
    settle();
    drain_soft(5000);
    complete_parked(keys[0]);
    settle();
    drain_soft(5000);
    quick_command(COMMAND_CANCEL, keys[4]);
    wait_cycles(40);
    first = stim.idle_key(slice);
    second = stim.idle_key(slice);
    stim.push_random_fragment(first, 0, 1'b0, -1);
    stim.push_random_fragment(second, 0, 1'b0, -1);
    settle();
    drain_soft(5000);
    if (!model.entries.exists(first) || model.entries[first].slot != 1
        || !model.entries.exists(second) || model.entries[second].slot != 5) begin
      fail("model did not park the two new keys in slots 1 and 5");
    end

    // The post evicts the step in slot 1
    plan_e = stim.plan_step(stim.idle_key(slice), 1, 1, 1'b0, 0);
    void'(stim.push_plan(plan_e));
    settle();
    drain_soft(5000);
    register_expect(REG_EVICT_COUNT, model.evict_count, "EVICT_COUNT after the post that found no free slot");
    stim.push_random_fragment(plan_e.key, 0, 1'b0, -1);
    stim.push_random_fragment(plan_z.key, 0, 1'b0, -1);
    settle();
    drain_soft(5000);
    quick_command(COMMAND_RELEASE, keys[4]);
    retire_slice(slice);
  endtask

  task automatic test_cancel_slot();
    step_plan_t  plan_p;
    logic [47:0] parked[$];
    int          slice;
    int          serial;
    int          only_gap;

    // +slot_gap=N runs the post rounds of gap N alone
    if (!$value$plusargs("slot_gap=%d", only_gap)) begin
      only_gap = -1;
    end
    setup_contexts(4, 0);
    setup_sends(300, 16);
    out_ready_percent = 100;
    slice = $urandom_range(SLICES - 1);
    stim.avoid_slice = slice;
    stim.avoid_set = -1;
    stim.set_reserved.delete();

    // 31 parked steps of one line, and P posted with one operand on each
    // of its eight lines
    for (int i = 0; i < SLOTS - 1 - model.slots_used[slice]; i++) begin
      parked.push_back(stim.idle_key(slice));
      stim.push_random_fragment(parked[i], 0, 1'b0, -1);
    end
    plan_p = stim.plan_step(stim.idle_key(slice), 8, 3, 1'b0, 0);
    serial = stim.push_plan(plan_p);
    for (int offset = 0; offset < 8; offset++) begin
      stim.push_random_fragment(plan_p.key, offset, 1'b0, serial);
    end
    settle();
    drain(5000);
    if (model.slots_used[slice] != SLOTS) begin
      fail($sformatf("model holds %0d steps in slice %0d, expected every slot in use", model.slots_used[slice], slice));
    end

    if (only_gap < 0) begin
      slot_free_window(slice, plan_p.key);
      quick_command(COMMAND_RELEASE, plan_p.key);
    end
    slot_post_rounds(slice, parked, only_gap);
    retire_slice(slice);
    if (only_gap < 0) begin
      cancel_after_last_line(slice);
      cancel_above_free(slice);
    end
    stim.avoid_slice = -1;
    check_counters();
  endtask

  // ====================================================================
  // Test: an access from the first cycle after hresetn
  // ====================================================================

  // Four posted steps of eight lines in one slice hold one of their three
  // operands on every line, and the fourth is cancelled. With out held
  // low, 300 fragments of the fourth stop the slice. Cancels of the first
  // and second key are then held in the slice and in the command
  // register, and hresetn falls for hold cycles during the CMD write that
  // cancels the third. A write or read of CMD_KEY_LO starts in the first
  // cycle after the release, and out_ready rises 40 cycles later.
  //
  // Where hresetn falls decides the cancel's outcome. Once the write waits
  // in the core behind the held commands it must be carried out. In its
  // address phase, or in the first cycle of its data phase, before the
  // slave raises its request to the core, it must be dropped.
  //
  // In the edge rounds the slave is idle when the CMD write starts, so it
  // raises its request on the first edge of the data phase, and hresetn
  // falls 0.3 cycles after the data_edge-th hclk edge past the end of the
  // address phase. At edge 0 the request must never rise and the write must be
  // dropped. The two-flop synchronizer and the core's idle state take the
  // request within 2 hclk cycles of its rise, so either outcome is allowed
  // at edges 1 and 2, and from edge 3 on the write must be carried out.
  localparam int BUS_RESET_ADDRESS_PHASE = 0;
  localparam int BUS_RESET_DATA_PHASE    = 1;
  localparam int BUS_RESET_REQUEST_HELD  = 2;
  localparam int BUS_RESET_EDGE          = 3;

  localparam int BUS_RESET_EDGE_FREE_FIRST = 1;
  localparam int BUS_RESET_EDGE_FREE_LAST  = 2;

  task automatic reset_access_round(input int hold, input bit write, input int reset_point, input int data_edge = 0);
    step_plan_t  plans[$];
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          abandoned;
    bit          access_error;
    bit          access_abandoned;
    bit          carried_out;
    bit          must_carry;
    bit          must_drop;
    string       access;
    string       reset_name;
    string       outcome;
    int          slice;
    int          serial;

    stim.set_reserved.delete();
    slice = $urandom_range(SLICES - 1);
    for (int i = 0; i < 4; i++) begin
      plans.push_back(stim.plan_step(stim.idle_key(slice), 8, 3, 1'b0, 0));
      serial = stim.push_plan(plans[i]);
      for (int offset = 0; offset < 8; offset++) begin
        stim.push_random_fragment(plans[i].key, offset, 1'b0, serial);
      end
    end
    settle();
    drain(5000);
    command(COMMAND_CANCEL, plans[3].key);
    drain(5000);

    out_block = 1'b1;
    out_pass = 0;
    wait_cycles(4);
    for (int i = 0; i < 300; i++) begin
      stim.push_random_fragment(plans[3].key, $urandom_range(7), 1'($urandom_range(1)), -1);
    end
    wait_cycles(200);

    for (int i = 0; i < 2; i++) begin
      register_write(REG_CMD_KEY_LO, plans[i].key[31:0]);
      register_write(REG_CMD_KEY_HI, {16'h0, plans[i].key[47:32]});
      command_again(COMMAND_CANCEL, plans[i].key);
    end
    register_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS reads %08h with two cancels issued to a stopped slice, expected a command pending", status));
    end
    register_write(REG_CMD_KEY_LO, plans[2].key[31:0]);
    register_write(REG_CMD_KEY_HI, {16'h0, plans[2].key[47:32]});

    // The acknowledge of the last write falls and passes the slave's
    // synchronizer before the CMD write starts
    if (reset_point == BUS_RESET_EDGE) begin
      repeat (8) @(posedge hclk);
    end
    optional_cancel_key = plans[2].key;
    optional_cancel_armed = 1'b1;
    value = write ? 32'h6BF3_E5A1 : plans[2].key[31:0];
    access = "read";
    if (write) begin
      access = "write";
    end
    case (reset_point)
      BUS_RESET_ADDRESS_PHASE: reset_name = "in the CMD write's address phase";
      BUS_RESET_DATA_PHASE:    reset_name = "in the CMD write's first data cycle";
      BUS_RESET_EDGE:          reset_name = $sformatf("%0d hclk edges into the CMD write's data phase", data_edge);
      default:                 reset_name = "with the CMD write held in the core";
    endcase

    fork
      begin
        ahb_transfer(1'b1, REG_CMD, 32'(COMMAND_CANCEL), 3'b010, rdata, error, abandoned);
        if (!abandoned) begin
          fail("the third CMD write completed before the bus reset, so no command was held");
        end
      end
      begin
        case (reset_point)
          BUS_RESET_ADDRESS_PHASE: begin
            wait (ahb_hsel && ahb_htrans == 2'b10 && ahb_haddr == REG_CMD);
          end
          BUS_RESET_DATA_PHASE: begin
            wait_address_phase(REG_CMD);
          end
          BUS_RESET_EDGE: begin
            wait_address_phase(REG_CMD);
            repeat (data_edge) @(posedge hclk);
          end
          default: begin
            repeat (12) @(posedge hclk);
          end
        endcase
        #(hclk_period * 0.3);
        hresetn = 1'b0;
        repeat (hold) @(posedge hclk);
        ahb_transfer(write, REG_CMD_KEY_LO, 32'h6BF3_E5A1, 3'b010, rdata, access_error, access_abandoned);
      end

      // The access starts its address phase on the falling edge that
      // releases hresetn
      begin
        wait (!hresetn);
        repeat (hold) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (40) @(posedge hclk);
        out_block = 1'b0;
      end
    join
    if (access_error || access_abandoned) begin
      fail($sformatf("%s of CMD_KEY_LO from the first cycle after a bus reset of %0d cycles failed (error %0d, abandoned %0d)",
                     access, hold, access_error, access_abandoned));
    end
    if (write) begin
      register_read(REG_CMD_KEY_LO, rdata);
    end
    $display("bus reset of %0d cycles: %s of CMD_KEY_LO from the first cycle after it, CMD_KEY_LO reads %08h", hold,
             access, rdata);
    if (rdata !== value) begin
      fail($sformatf("CMD_KEY_LO reads %08h after a %s from the first cycle after a bus reset of %0d cycles, expected %08h",
                     rdata, access, hold, value));
    end

    // The held commands run; the third key is cancelled or still posted
    drain_soft(10000);
    carried_out = !optional_cancel_armed;
    optional_cancel_armed = 1'b0;
    outcome = "was dropped";
    if (carried_out) begin
      outcome = "was carried out";
    end
    $display("bus reset of %0d cycles %s: the abandoned cancel %s", hold, reset_name, outcome);
    must_carry = reset_point == BUS_RESET_REQUEST_HELD
                 || (reset_point == BUS_RESET_EDGE && data_edge > BUS_RESET_EDGE_FREE_LAST);
    must_drop = reset_point == BUS_RESET_ADDRESS_PHASE || reset_point == BUS_RESET_DATA_PHASE
                || (reset_point == BUS_RESET_EDGE && data_edge < BUS_RESET_EDGE_FREE_FIRST);
    if (must_carry && !carried_out) begin
      fail($sformatf("the CMD write abandoned by a bus reset of %0d cycles %s was dropped, but it had reached the core",
                     hold, reset_name));
    end
    if (must_drop && carried_out) begin
      fail($sformatf("the CMD write abandoned by a bus reset of %0d cycles %s was carried out, but its request was never raised",
                     hold, reset_name));
    end
    register_expect(REG_CMD_MISS_COUNT, model.miss_count, $sformatf("CMD_MISS_COUNT after a bus reset %s", reset_name));
    for (int i = 0; i < 4; i++) begin
      if (model.entries.exists(plans[i].key) && model.entries[plans[i].key].state == STATE_CANCELLED) begin
        command(COMMAND_RELEASE, plans[i].key);
      end
    end
    retire_slice(slice);
  endtask

  task automatic test_ahb_after_reset();
    setup_contexts(4, 0);
    setup_sends(100, 16);
    out_ready_percent = 100;
    for (int hold = 4; hold <= 9; hold++) begin
      reset_access_round(hold, hold[0] == 1'b0, BUS_RESET_REQUEST_HELD);
    end
    reset_access_round(4, 1'b1, BUS_RESET_ADDRESS_PHASE);
    reset_access_round(5, 1'b0, BUS_RESET_ADDRESS_PHASE);
    reset_access_round(6, 1'b1, BUS_RESET_DATA_PHASE);
    reset_access_round(7, 1'b0, BUS_RESET_DATA_PHASE);
    for (int data_edge = 0; data_edge <= 3; data_edge++) begin
      reset_access_round(4 + data_edge, data_edge[0] == 1'b0, BUS_RESET_EDGE, data_edge);
    end
    check_counters();
  endtask

  // ====================================================================
  // Test: table writes under a split core reset
  // ====================================================================

  // The core reset reaches one unit, or one group of the register block's
  // registers, a clk edge before the others, as a reset tree with skew
  // across an edge would deliver it. The bound holds act from between the
  // two edges.
  task automatic split_core_reset(input int early_unit);
    #(clk_period * 0.3);
    split_hold[early_unit] = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    if (rel_credit) begin
      rel_credit = 1'b0;
      scheduler_free = scheduler_free + 1;
    end
    model.clear_core();
    out_hold = 1'b0;
    repeat (10) @(posedge clk);
    split_hold[early_unit] = 1'b0;
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_open();
    logic [31:0] status;
    int          polls;
    wait_cycles(12);
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < 50) begin
      register_read(REG_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail("STATUS still shows the core in reset");
    end
  endtask

  // Entries on both sides of the written one, and the entries of row 0
  // where a write with reset index and data would land. The write of the
  // last entry is caught d clk cycles after the first hclk edge of its
  // command's data phase, which is where its request to the core rises,
  // so that each d falls on one clk edge of the write.
  task automatic split_sweep(input bit send_table, input int early_unit, input int last_delay);
    int          entries[4];
    logic [63:0] value;
    logic [63:0] written;
    logic [63:0] previous;
    logic [11:0] index_register;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    int          seen_old;
    int          seen_new;
    string       table_name;

    table_name = "context";
    if (send_table) begin
      table_name = "send";
    end
    entries = send_table ? '{12'h000, 12'h001, 12'h154, 12'h155} : '{12'h000, 12'h001, 12'h054, 12'h055};
    index_register = send_table ? REG_SEND_INDEX : REG_CTX_INDEX;
    foreach (entries[i]) begin
      value = {$urandom(), $urandom()};
      if (send_table) begin
        send_write(entries[i], value);
      end else begin
        context_write(entries[i], value);
      end
    end
    seen_old = 0;
    seen_new = 0;
    for (int delay = 0; delay <= last_delay; delay++) begin
      previous = send_table ? model.send_table[entries[3]] : model.context_table[entries[3]];
      written = {$urandom(), $urandom()};
      register_write(index_register, 32'(entries[3]));
      register_write(index_register + 12'h4, written[31:0]);
      register_write(index_register + 12'h8, written[63:32]);
      fork
        ahb_transfer(1'b1, index_register + 12'hC, 32'h1, 3'b010, rdata, error, abandoned);
        begin
          wait_address_phase(index_register + 12'hC);
          @(posedge hclk);
          repeat (delay) @(posedge clk);
          split_core_reset(early_unit);
        end
      join
      wait_core_open();

      foreach (entries[i]) begin
        table_read(index_register, entries[i], value);
        if (verbose) begin
          $display("split core reset at delay %0d: entry %03h reads %016h", delay, entries[i], value);
        end
        if (i == 3 && value == written) begin
          seen_new++;
          if (send_table) begin
            model.write_send(entries[i], value);
          end else begin
            model.write_context(entries[i], value);
          end
        end else if (i == 3 && value == previous) begin
          seen_old++;
        end else if (value != (send_table ? model.send_table[entries[i]] : model.context_table[entries[i]])) begin
          fail($sformatf("%s entry %03h reads %016h after a core reset reached %s one edge early, %0d cycles into a write of entry %03h; expected %016h",
                         table_name, entries[i], value, split_unit_name(early_unit), delay,
                         entries[3], send_table ? model.send_table[entries[i]] : model.context_table[entries[i]]));
          table_write(index_register, entries[i],
                      send_table ? model.send_table[entries[i]] : model.context_table[entries[i]]);
        end
      end
    end
    $display("split core reset, %s table, %s early: the caught write took effect %0d times and was dropped %0d times",
             table_name, split_unit_name(early_unit), seen_new, seen_old);
    if (seen_new == 0 || seen_old == 0) begin
      fail("the split core resets did not fall on both sides of the table write");
    end
  endtask

  task automatic test_reset_split();
    if (split_units_found != SPLIT_UNITS) begin
      fail($sformatf("found %0d of the %0d units whose reset input the split core reset holds, so the case can't run",
                     split_units_found, SPLIT_UNITS));
      return;
    end
    split_sweep(1'b1, SPLIT_REGS, 10);
    split_sweep(1'b1, SPLIT_RELEASE, 10);
    split_sweep(1'b0, SPLIT_REGS, 10);
    split_sweep(1'b0, SPLIT_INGRESS, 10);

    // Skew inside the register block, between the registers that name the
    // write and those that launch it
    for (int table_kind = 0; table_kind < 2; table_kind++) begin
      split_sweep(1'(table_kind), SPLIT_REGS_INDEX, 10);
      split_sweep(1'(table_kind), SPLIT_REGS_DATA, 10);
      split_sweep(1'(table_kind), SPLIT_REGS_CONTROL, 10);
    end
    check_counters();
  endtask

  // ====================================================================
  // End of each test
  // ====================================================================

  // A test leaves nothing behind. Every beat and descriptor that the model
  // expects has come, the model holds no step, held post or held retire,
  // and the block is at rest, with STATUS and the counters as the model
  // gives them.
  task automatic check_test_end(input string name);
    string kinds[3] = '{"parked", "posted", "cancelled"};
    int    steps;
    int    waiting;

    wait_posts(20000);
    drain(20000);

    // Model
    steps = 0;
    foreach (model.entries[key]) begin
      if (steps == 0) begin
        fail($sformatf("test %s left %0d steps in the model, first %012h %s in slice %0d", name, model.entries.size(),
                       key, kinds[model.entries[key].state], cfm_layout::slice_of(key)));
      end
      steps++;
    end
    waiting = model.blocked_posts.size();
    for (int s = 0; s < SLICES; s++) begin
      waiting += model.waiting_full[s];
    end
    if (waiting != 0) begin
      fail($sformatf("test %s left %0d posts waiting in the model", name, waiting));
    end
    if (model.retire_held.size() != 0) begin
      fail($sformatf("test %s left %0d retires held in the model", name, model.retire_held.size()));
    end
    if (model.unknown_headers.size() != 0) begin
      fail($sformatf("test %s left %0d fragments of overwritten contexts unmatched", name,
                     model.unknown_headers.size()));
    end
    if (optional_cancel_armed || collecting || !checking) begin
      fail($sformatf("test %s ended with an optional cancel armed (%0d), collecting (%0d) or the model off (%0d)",
                     name, optional_cancel_armed, collecting, !checking));
    end
    if (ahb_requests.size() != 0 || ahb_finished != ahb_tickets) begin
      fail($sformatf("test %s left %0d AHB-Lite transfers unfinished", name, ahb_tickets - ahb_finished));
    end

    // Block
    wait_cycles(8);
    if (out_valid || rel_valid) begin
      fail($sformatf("test %s ended with out_valid %0d and rel_valid %0d", name, out_valid, rel_valid));
    end
    if (!post_ready || (!in_ready && !bist_closed)) begin
      fail($sformatf("test %s ended with post_ready %0d and in_ready %0d", name, post_ready, in_ready));
    end
    check_status_waiting(1'b0, $sformatf("at the end of test %s", name));
    check_counters();
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic finish_test();
    drain(20000);
    model.report_pending();
    $display("test %s: %0d results, %0d spilled fragments, %0d spilled lines, %0d descriptors", test_name,
             model.results_seen, model.spills_seen, model.lines_seen, model.descriptors_seen);
    finish_now();
  endtask

  initial begin
    int seed;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    stim.next_tag = $urandom();
    power_up();
    bench_ready = 1'b1;
  end

  // +test takes one name or several joined by commas, run in that order.
  // One process for each test keeps each one's code apart.
  string test_names[] = '{"workload", "bf16", "early", "exhaust", "waiting_post", "cancel", "cancel_held",
                          "cancel_slot", "backpressure", "ahb", "reset_core", "reset_release", "reset_ahb",
                          "ahb_after_reset", "reset_split", "bist", "murphi"};
  int    test_list[$];
  int    current_number = -1;

  initial begin
    int    first;
    string name;
    bit    known;
    wait (bench_ready);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        name = test_name.substr(first, i - 1);
        first = i + 1;
        known = 1'b0;
        foreach (test_names[j]) begin
          if (test_names[j] == name) begin
            test_list.push_back(j);
            known = 1'b1;
          end
        end
        if (!known) begin
          fail($sformatf("unknown test %s", name));
          finish_now();
        end
      end
    end
    foreach (test_list[i]) begin
      current_test = test_names[test_list[i]];
      current_number = test_list[i];
      wait (current_number < 0);
      check_test_end(current_test);
    end
    finish_test();
  end

  initial begin
    wait (current_number == 0);
    if (current_number == 0) begin
      test_workload();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 1);
    if (current_number == 1) begin
      test_bf16();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 2);
    if (current_number == 2) begin
      test_early();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 3);
    if (current_number == 3) begin
      test_exhaust();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 4);
    if (current_number == 4) begin
      test_waiting_post();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 5);
    if (current_number == 5) begin
      test_cancel();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 6);
    if (current_number == 6) begin
      test_cancel_held();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 7);
    if (current_number == 7) begin
      test_cancel_slot();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 8);
    if (current_number == 8) begin
      test_backpressure();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 9);
    if (current_number == 9) begin
      test_ahb();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 10);
    if (current_number == 10) begin
      test_reset_core();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 11);
    if (current_number == 11) begin
      test_reset_release();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 12);
    if (current_number == 12) begin
      test_reset_ahb();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 13);
    if (current_number == 13) begin
      test_ahb_after_reset();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 14);
    if (current_number == 14) begin
      test_reset_split();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 15);
    if (current_number == 15) begin
      test_bist();
      current_number = -1;
    end
  end

  initial begin
    wait (current_number == 16);
    if (current_number == 16) begin
      test_murphi();
      current_number = -1;
    end
  end

endmodule
