// ======================================================================
// cfm_top_command.sv
// Cancel and release command register to the slices
// ======================================================================

module cfm_top_command
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // From the registers
  input  logic                issue,
  input  logic [KEY_W-1:0]    key,
  input  logic                op,
  output logic                pending,

  // Compare with the posts held in the post path
  output logic                check,
  input  logic                hit,

  // To the slices
  output logic [SLICES-1:0]   cfg_valid,
  input  logic [SLICES-1:0]   cfg_ready,
  output logic [7:0]          cfg_set,
  output logic [KEY_W-1:0]    cfg_key,
  output logic                cfg_op
);

  logic [1:0]        slice;
  logic [7:0]        set;
  logic [1:0]        slice_q;
  logic [SLICES-1:0] valid_q;
  logic              check_q;
  logic              pending_q;

  // Hash of the key register
  cfm_top_hash u_hash (
    .key   (key),
    .slice (slice),
    .set   (set)
  );

  // Command register
  // A command first spends one cycle under check, in which the post path
  // compares its key with every post that it holds. One that acted there
  // is finished and never reaches a slice. Any other is then offered to
  // its slice: cfg_valid is the register itself and cfg_ready comes
  // straight from the slice's own flop, so the wire to the slice and the
  // wire back each have a cycle of their own. The pending flag crosses to
  // hclk, so it is a register of its own, set from the issue until the
  // command is finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      check_q   <= 1'b0;
      pending_q <= 1'b0;
    end else if (issue) begin
      check_q   <= 1'b1;
      pending_q <= 1'b1;
    end else if (check_q) begin
      check_q <= 1'b0;
      if (hit) begin
        pending_q <= 1'b0;
      end else begin
        valid_q <= SLICES'(1) << slice_q;
      end
    end else if (|(valid_q & cfg_ready)) begin
      valid_q   <= '0;
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slice_q <= slice;
      cfg_set <= set;
      cfg_key <= key;
      cfg_op  <= op;
    end
  end

  assign cfg_valid = valid_q;
  assign check     = check_q;
  assign pending   = pending_q;

  // Command checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pending_q == (check_q || |valid_q))
        else $error("pending flag differs from the command held");
      assert (!(issue && pending_q))
        else $error("command issued while another is held");
    end
  end

endmodule
