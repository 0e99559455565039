// ======================================================================
// cfm_four_state_tb.v
// No unknown control output after reset, TCK idle
// ======================================================================

`timescale 1ns/1ps

module cfm_four_state_tb;

  localparam real CLK_PERIOD  = 1.176;
  localparam real HCLK_PERIOD = 2.0;

  // Resets are held 16 hclk cycles and released between clock edges
  localparam real CORE_RELEASE = 32.3;
  localparam real BUS_RELEASE  = 33.1;
  localparam real TAP_RELEASE  = 34.7;

  // Outputs are watched from the second edge after each release
  localparam integer SETTLE_EDGES  = 2;
  localparam integer WATCH_CYCLES  = 64;

  // ====================================================================
  // Ports
  // ====================================================================

  reg          clk;
  reg          rst_n;
  reg          in_valid;
  wire         in_ready;
  reg  [63:0]  in_header;
  reg  [255:0] in_data;
  reg          post_valid;
  wire         post_ready;
  reg  [127:0] post_step;
  wire         out_valid;
  reg          out_ready;
  wire [63:0]  out_header;
  wire [255:0] out_data;
  wire         rel_valid;
  wire [63:0]  rel_desc;
  reg          rel_credit;
  wire         rel_active;
  reg          hclk;
  reg          hresetn;
  reg          ahb_hsel;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  reg          ahb_hready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  reg          tck;
  reg          trst_n;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          scan_mode;
  reg          scan_en;
  reg  [5:0]   scan_in;
  wire [5:0]   scan_out;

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
  // Clocks and stimulus
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Every input is set in the NBA region of time 0, so that each process
  // of the design already waits on it. Payloads stay unknown throughout,
  // because no valid, select or transfer type asks for them.
  initial begin
    rst_n      <= 1'b0;
    hresetn    <= 1'b0;
    trst_n     <= 1'b0;
    tck        <= 1'b0;
    tms        <= 1'b1;
    tdi        <= 1'b0;
    scan_mode  <= 1'b0;
    scan_en    <= 1'b0;
    scan_in    <= 6'b0;
    in_valid   <= 1'b0;
    in_header  <= {64{1'bx}};
    in_data    <= {256{1'bx}};
    post_valid <= 1'b0;
    post_step  <= {128{1'bx}};
    out_ready  <= 1'b1;
    rel_credit <= 1'b0;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hready <= 1'b1;
    ahb_haddr  <= {12{1'bx}};
    ahb_hwrite <= 1'bx;
    ahb_hsize  <= 3'bxxx;
    ahb_hwdata <= {32{1'bx}};
  end

  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(BUS_RELEASE) hresetn = 1'b1;
  end

  initial begin
    #(TAP_RELEASE) trst_n = 1'b1;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  integer errors = 0;
  integer checks = 0;

  task expect_level(input [8*16-1:0] name, input value, input expected);
    begin
      checks = checks + 1;
      if (value !== expected) begin
        errors = errors + 1;
        if (errors <= 40)
          $display("FAIL %0.3f ns: %0s is %b, expected %b", $realtime, name, value, expected);
      end
    end
  endtask

  task expect_known(input [8*16-1:0] name, input value);
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 40)
          $display("FAIL %0.3f ns: %0s is %b, unknown", $realtime, name, value);
      end
    end
  endtask

  task expect_known_bus(input [8*16-1:0] name, input [5:0] value);
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors <= 40)
          $display("FAIL %0.3f ns: %0s is %b, unknown", $realtime, name, value);
      end
    end
  endtask

  // Reset asserted: the ready outputs are forced low before any clock
  // edge, and valid outputs and the release link stay low. HREADYOUT is
  // high while HRESETn is low, as AHB-Lite requires.
  task check_in_reset;
    begin
      expect_level("in_ready", in_ready, 1'b0);
      expect_level("post_ready", post_ready, 1'b0);
      expect_level("out_valid", out_valid, 1'b0);
      expect_level("rel_valid", rel_valid, 1'b0);
      expect_level("rel_active", rel_active, 1'b0);
      expect_level("ahb_hreadyout", ahb_hreadyout, 1'b1);
      expect_known("tdo", tdo);
    end
  endtask

  task check_core_known;
    begin
      expect_known("in_ready", in_ready);
      expect_known("post_ready", post_ready);
      expect_known("out_valid", out_valid);
      expect_known("rel_valid", rel_valid);
      expect_known("rel_active", rel_active);
      expect_known_bus("scan_out", scan_out);
      expect_known("tdo", tdo);
    end
  endtask

  task check_bus_known;
    begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  endtask

  integer cycle;

  // Core domain
  initial begin
    #(CLK_PERIOD / 8);
    check_in_reset;
    while ($realtime < CORE_RELEASE - CLK_PERIOD) begin
      @(negedge clk);
      check_in_reset;
      expect_known("ahb_hresp", ahb_hresp);
    end

    wait (rst_n === 1'b1);
    repeat (SETTLE_EDGES) @(posedge clk);
    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_core_known;
    end

    // Values after reset
    expect_level("in_ready", in_ready, 1'b1);
    expect_level("post_ready", post_ready, 1'b1);
    expect_level("out_valid", out_valid, 1'b0);
    expect_level("rel_valid", rel_valid, 1'b0);
    expect_level("rel_active", rel_active, 1'b1);
    expect_level("ahb_hreadyout", ahb_hreadyout, 1'b1);
    expect_level("ahb_hresp", ahb_hresp, 1'b0);
    expect_known("tdo", tdo);
    expect_known_bus("scan_out", scan_out);

    $display("four-state: %0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // Bus domain
  integer bus_cycle;

  initial begin
    wait (hresetn === 1'b1);
    repeat (SETTLE_EDGES) @(posedge hclk);
    for (bus_cycle = 0; bus_cycle < WATCH_CYCLES / 2; bus_cycle = bus_cycle + 1) begin
      @(negedge hclk);
      check_bus_known;
    end
  end

  // Watchdog
  initial begin
    #(10000.0);
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
