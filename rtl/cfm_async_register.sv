// ======================================================================
// cfm_async_register.sv
// Register cleared asynchronously through kit flops
// ======================================================================

module cfm_async_register #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] d_inverted;

  // The kit flop stores the inverse of D on QN. RESETN low forces QN to 1
  // and SETN low forces it to 0, so the reset value picks the pin.
  assign d_inverted = ~d;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_one
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d_inverted[i]),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (q[i])
      );
    end else begin : g_zero
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d_inverted[i]),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (q[i])
      );
    end
  end

endmodule
