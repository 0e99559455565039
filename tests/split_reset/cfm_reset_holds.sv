// ======================================================================
// cfm_reset_holds.sv
// Reset holds for the split core reset case
// ======================================================================

// Built with the top-level bench by scripts/split_reset_sim.sh alone. The
// sign-off bench stays at the ports, so these holds are not among its files.
bind cfm_top_regs cfm_regs_reset_hold u_reset_hold ();
bind cfm_top_release cfm_release_reset_hold u_reset_hold ();
bind cfm_top_ingress cfm_ingress_reset_hold u_reset_hold ();

module cfm_regs_reset_hold;
  initial cfm_stimulus_pkg::split_units_found++;
  always @(cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_REGS]) begin
    if (cfm_stimulus_pkg::split_hold[cfm_stimulus_pkg::SPLIT_REGS]) begin
      force cfm_top_regs.rst_n = 1'b0;
    end else begin
      release cfm_top_regs.rst_n;
    end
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
