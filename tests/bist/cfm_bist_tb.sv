// ======================================================================
// cfm_bist_tb.sv
// March C- through the TAP on the final netlists
// ======================================================================

`timescale 1ps/1ps

module cfm_bist_tb;

  `include "cfm_top_ports.vh"
  `include "tap_table.vh"

  localparam integer CLK_PERIOD   = 1176;
  localparam integer HCLK_PERIOD  = 2000;
  localparam integer TCK_PERIOD   = 20000;
  localparam integer STATUS_POLLS = 40;

  logic [63:0] captured;
  logic [20:0] status;
  integer      polls;
  integer      errors;
  time         started;

  // ====================================================================
  // Clocks, asynchronous to each other
  // ====================================================================

  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    tck  = 1'b0;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ====================================================================
  // TAP access
  // ====================================================================

  // TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic tap_reset();
    logic seen;
    repeat (5) tap_cycle(1'b1, 1'b0, seen);
    tap_cycle(1'b0, 1'b0, seen);
  endtask

  // From Run-Test/Idle through one register scan back to Run-Test/Idle,
  // least significant bit first
  task automatic tap_scan(input logic instruction, input integer length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic seen;
    tap_cycle(1'b1, 1'b0, seen);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, seen);
    end
    tap_cycle(1'b0, 1'b0, seen);
    tap_cycle(1'b0, 1'b0, seen);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
    tap_cycle(1'b1, 1'b0, seen);
    tap_cycle(1'b0, 1'b0, seen);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("BIST bench: %s", message);
      errors++;
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    errors = 0;
    inputs_low();
    ahb_hready = 1'b1;
    out_ready  = 1'b1;
    tms        = 1'b1;

    // Every reset held for several cycles of its clock, TMS high while
    // trst_n rises
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge tck);
    tap_reset();

    // IDCODE after Test-Logic-Reset, the instruction capture and BYPASS
    tap_scan(1'b0, DR_IDCODE, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE,
          $sformatf("IDCODE reads %08h, the table gives %08h", captured[31:0], IDCODE_VALUE));
    tap_scan(1'b1, IR_LENGTH, 64'(IR_BYPASS), captured);
    check(captured[IR_LENGTH-1:0] == IR_LENGTH'(1), $sformatf("Capture-IR gives %b", captured[IR_LENGTH-1:0]));
    tap_scan(1'b0, 8, 64'hb2, captured);
    check(captured[7:0] == 8'h64, $sformatf("BYPASS returns %02h for b2", captured[7:0]));

    // Start bit written to 0, then to 1
    tap_scan(1'b1, IR_LENGTH, 64'(IR_MBIST_CTRL), captured);
    tap_scan(1'b0, DR_MBIST_CTRL, 64'h0, captured);
    tap_scan(1'b0, DR_MBIST_CTRL, 64'h1, captured);
    started = $time;

    // Status until done
    tap_scan(1'b1, IR_LENGTH, 64'(IR_MBIST_STATUS), captured);
    status = '0;
    polls = 0;
    while (!status[0] && polls < STATUS_POLLS) begin
      tap_scan(1'b0, DR_MBIST_STATUS, 64'h0, captured);
      status = captured[20:0];
      polls++;
    end
    $display("MBIST_STATUS %06h after %0d polls, %0d ns after the start: done %0d, fail %0d", status, polls,
             ($time - started) / 1000, status[0], status[1]);
    for (int b = 2; b < DR_MBIST_STATUS; b++) begin
      if (status[b]) begin
        $display("MBIST_STATUS bit %0d names %s", b, status_macro(b));
      end
    end
    check(status[0], "MBIST_STATUS never showed done");
    check(status[1] == (status[20:2] != 0), "the fail bit disagrees with the macro bits");
    tap_scan(1'b0, DR_MBIST_STATUS, 64'h0, captured);
    check(captured[20:0] == status, "MBIST_STATUS changed after done");

    if (errors == 0 && status[0] && !status[1]) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
    end
    $finish;
  end

endmodule
