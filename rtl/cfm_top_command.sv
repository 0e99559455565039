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

  // Result of the post path's compare
  input  logic                checked,
  input  logic                held,

  // To the slices
  output logic [SLICES-1:0]   cfg_valid,
  input  logic [SLICES-1:0]   cfg_ready,
  output logic [7:0]          cfg_set,
  output logic [KEY_W-1:0]    cfg_key,
  output logic                cfg_op,
  output logic                cfg_held
);

  logic [1:0]        slice;
  logic [7:0]        set;
  logic [1:0]        slice_q;
  logic [SLICES-1:0] valid_q;
  logic              pending_q;

  // Hash of the key register
  cfm_top_hash u_hash (
    .key   (key),
    .slice (slice),
    .set   (set)
  );

  // Command register
  // The post path compares the key with every post that it holds in the
  // cycle after the issue and returns its registered result a cycle later.
  // Only then is the command offered to its slice, with cfg_held set if
  // the compare marked or dropped a post. cfg_valid is the register itself
  // and cfg_ready comes straight from the slice's own flop, so the wire to
  // the slice and the wire back each have a cycle of their own. The
  // pending flag crosses to hclk, so it is a register of its own, set from
  // the issue until the slice takes the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= 1'b0;
    end else if (issue) begin
      pending_q <= 1'b1;
    end else if (checked) begin
      valid_q <= SLICES'(1) << slice_q;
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

  always_ff @(posedge clk) begin
    if (checked) begin
      cfg_held <= held;
    end
  end

  assign cfg_valid = valid_q;
  assign pending   = pending_q;

  // Command checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!checked || (pending_q && !(|valid_q)))
        else $error("compare result without a command under check");
      assert (!(issue && pending_q))
        else $error("command issued while another is held");
    end
  end

endmodule
