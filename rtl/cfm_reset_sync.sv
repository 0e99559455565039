// ======================================================================
// cfm_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ======================================================================

module cfm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic second_d;
  logic second_qn;

  // The kit flop stores the inverse of D on QN. SETN low forces QN to 0,
  // so both stages read as an asserted reset until two edges after release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (first_qn)
  );

  assign second_d = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (second_d),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_qn)
  );

  // Scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : second_qn;

endmodule
