// ======================================================================
// cfm_cell_models.v
// Four-state models of kit clock gates and reset flops
// ======================================================================

// The kit's own cell Verilog uses edge-sensitive ifnone paths and delayed
// timing-check nets, which Icarus cannot elaborate. These models follow
// the kit's tables for the function alone and carry no timing.

// ----------------------------------------------------------------------
// Flop with asynchronous set and reset, inverted output
// ----------------------------------------------------------------------

// SETN low forces QN to 0 and wins over RESETN, which forces QN to 1.
// QN follows a low SETN or RESETN by level as well as by edge, because a
// two-state simulator that starts the pin low sees no falling edge and
// would keep the flop's random start state while it is held.
`define CFM_DFFASRHQN(name)                                              \
module name (QN, D, RESETN, SETN, CLK);                                  \
  output QN;                                                             \
  input  D, RESETN, SETN, CLK;                                           \
  reg    state;                                                          \
  always @(posedge CLK or negedge SETN or negedge RESETN) begin          \
    if (SETN === 1'b0)                                                   \
      state <= 1'b0;                                                     \
    else if (RESETN === 1'b0)                                            \
      state <= 1'b1;                                                     \
    else if (SETN !== 1'b1 || RESETN !== 1'b1)                           \
      state <= 1'bx;                                                     \
    else                                                                 \
      state <= ~D;                                                       \
  end                                                                    \
  assign QN = (SETN === 1'b0) ? 1'b0 : (RESETN === 1'b0) ? 1'b1 : state; \
endmodule

`CFM_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_R)
`CFM_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_L)
`CFM_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_SL)

// ----------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------

// The enable latch is open while CLK is low. An unknown CLK keeps the
// latch only where its input agrees with it.
`define CFM_ICG(name)                                                    \
module name (GCLK, ENA, SE, CLK);                                        \
  output GCLK;                                                           \
  input  ENA, SE, CLK;                                                   \
  reg    enabled;                                                        \
  always @(CLK or ENA or SE) begin                                       \
    if (CLK === 1'b0)                                                    \
      enabled = ENA | SE;                                                \
    else if (CLK !== 1'b1 && enabled !== (ENA | SE))                     \
      enabled = 1'bx;                                                    \
  end                                                                    \
  assign GCLK = CLK & enabled;                                           \
endmodule

`CFM_ICG(ICGx1_ASAP7_75t_R)
`CFM_ICG(ICGx1_ASAP7_75t_L)
`CFM_ICG(ICGx1_ASAP7_75t_SL)
`CFM_ICG(ICGx2_ASAP7_75t_R)
`CFM_ICG(ICGx2_ASAP7_75t_L)
`CFM_ICG(ICGx2_ASAP7_75t_SL)
`CFM_ICG(ICGx3_ASAP7_75t_R)
`CFM_ICG(ICGx3_ASAP7_75t_L)
`CFM_ICG(ICGx3_ASAP7_75t_SL)
`CFM_ICG(ICGx4_ASAP7_75t_R)
`CFM_ICG(ICGx4_ASAP7_75t_L)
`CFM_ICG(ICGx4_ASAP7_75t_SL)
`CFM_ICG(ICGx5_ASAP7_75t_R)
`CFM_ICG(ICGx5_ASAP7_75t_L)
`CFM_ICG(ICGx5_ASAP7_75t_SL)

`undef CFM_DFFASRHQN
`undef CFM_ICG
