// ======================================================================
// cfm_reset_holds.sv
// Reset holds for the split core reset case
// ======================================================================

// Built with the top-level bench by scripts/split_reset_sim.sh alone. The
// sign-off bench stays at the ports, so these holds are not among its files.
// Register groups inside cfm_top_regs are named the same in every version
// of the RTL that the script takes, so that one bench judges them all.
bind cfm_top_regs cfm_regs_reset_hold u_reset_hold ();
bind cfm_top_release cfm_release_reset_hold u_reset_hold ();
bind cfm_top_ingress cfm_ingress_reset_hold u_reset_hold ();

module cfm_regs_reset_hold;
  import cfm_stimulus_pkg::*;

  logic [7:0]  ctx_index_value;
  logic [63:0] ctx_wdata_value;
  logic [9:0]  send_index_value;
  logic [63:0] send_wdata_value;

  initial split_units_found++;

  // Whole block
  always @(split_hold[SPLIT_REGS]) begin
    if (split_hold[SPLIT_REGS]) begin
      force cfm_top_regs.rst_n = 1'b0;
    end else begin
      release cfm_top_regs.rst_n;
    end
  end

  // Index or data registers alone. Each is forced to its reset value just
  // after the edge that the hold precedes, as if its flops took the reset on
  // that edge, and kept there until the hold falls, when the whole core is
  // in reset.
  always begin
    wait (split_hold[SPLIT_REGS_INDEX]);
    @(posedge cfm_top_regs.clk);
    #1ps;
    force cfm_top_regs.ctx_index = '0;
    force cfm_top_regs.send_index = '0;
    wait (!split_hold[SPLIT_REGS_INDEX]);
    release cfm_top_regs.ctx_index;
    release cfm_top_regs.send_index;
  end

  always begin
    wait (split_hold[SPLIT_REGS_DATA]);
    @(posedge cfm_top_regs.clk);
    #1ps;
    force cfm_top_regs.ctx_wdata = '0;
    force cfm_top_regs.send_wdata = '0;
    wait (!split_hold[SPLIT_REGS_DATA]);
    release cfm_top_regs.ctx_wdata;
    release cfm_top_regs.send_wdata;
  end

  // The rest of the block. Its reset input is held low as for the whole
  // block, and the index and data registers keep their values through the
  // first edge, then take the reset on the next.
  always begin
    wait (split_hold[SPLIT_REGS_CONTROL]);
    ctx_index_value  = cfm_top_regs.ctx_index;
    ctx_wdata_value  = cfm_top_regs.ctx_wdata;
    send_index_value = cfm_top_regs.send_index;
    send_wdata_value = cfm_top_regs.send_wdata;
    force cfm_top_regs.ctx_index = ctx_index_value;
    force cfm_top_regs.ctx_wdata = ctx_wdata_value;
    force cfm_top_regs.send_index = send_index_value;
    force cfm_top_regs.send_wdata = send_wdata_value;
    force cfm_top_regs.rst_n = 1'b0;
    @(posedge cfm_top_regs.clk);
    @(negedge cfm_top_regs.clk);
    release cfm_top_regs.ctx_index;
    release cfm_top_regs.ctx_wdata;
    release cfm_top_regs.send_index;
    release cfm_top_regs.send_wdata;
    wait (!split_hold[SPLIT_REGS_CONTROL]);
    release cfm_top_regs.rst_n;
  end
endmodule

module cfm_release_reset_hold;
  initial cfm_stimulus_pkg::split_units_found++;
  always @(cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_RELEASE]) begin
    if (cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_RELEASE]) begin
      force cfm_top_release.rst_n = 1'b0;
    end else begin
      release cfm_top_release.rst_n;
    end
  end
endmodule

module cfm_ingress_reset_hold;
  initial cfm_stimulus_pkg::split_units_found++;
  always @(cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_INGRESS]) begin
    if (cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_INGRESS]) begin
      force cfm_top_ingress.rst_n = 1'b0;
    end else begin
      release cfm_top_ingress.rst_n;
    end
  end
endmodule
