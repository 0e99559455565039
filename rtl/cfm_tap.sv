// ======================================================================
// cfm_tap.sv
// IEEE 1149.1 TAP with MBIST control and status
// ======================================================================

module cfm_tap
  import cfm_pkg::*;
#(
  parameter logic [10:0] MANUFACTURER = 11'h059
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Memory BIST
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [18:0] mbist_fail,

  input  logic        scan_mode
);

  localparam logic [31:0] IDCODE = {IDCODE_VERSION, IDCODE_PART, MANUFACTURER, 1'b1};

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic        reset_n;
  logic        tck_inverted;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        start;
  logic        start_next;
  logic        tdo_next;
  logic        done_synced;
  logic [20:0] status;

  // scan_mode holds the controller and its registers in reset
  assign reset_n      = trst_n && !scan_mode;
  assign tck_inverted = ~tck;

  // ====================================================================
  // Controller
  // ====================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  cfm_async_register #(
    .WIDTH       (4),
    .RESET_VALUE (TEST_LOGIC_RESET)
  ) u_state (
    .clk   (tck),
    .rst_n (reset_n),
    .d     (state_next),
    .q     (state)
  );

  // ====================================================================
  // Instruction register
  // ====================================================================

  // Shift stage, least significant bit first
  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  cfm_async_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0001)
  ) u_ir_shift (
    .clk   (tck),
    .rst_n (reset_n),
    .d     (ir_shift_next),
    .q     (ir_shift)
  );

  // Parallel stage, loaded on the falling edge in Update-IR
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: instruction_next = IR_IDCODE;
      UPDATE_IR:        instruction_next = ir_shift;
      default:          instruction_next = instruction;
    endcase
  end

  cfm_async_register #(
    .WIDTH       (4),
    .RESET_VALUE (IR_IDCODE)
  ) u_instruction (
    .clk   (tck_inverted),
    .rst_n (reset_n),
    .d     (instruction_next),
    .q     (instruction)
  );

  // ====================================================================
  // Data registers
  // ====================================================================

  // Status from the clk domain: done through a synchronizer, and the fail
  // bits only while the synchronized done is set, as they hold still then.
  // The synchronizer has no reset, so that trst_n rising between TCK edges
  // cannot upset it; it has settled long before the first Capture-DR.
  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_synced)
  );

  assign status = done_synced ? {mbist_fail, (mbist_fail != 19'd0), 1'b1} : 21'd0;

  // Capture values; BYPASS and every unused code capture zero
  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {31'd0, start};
      IR_MBIST_STATUS: dr_capture = {11'd0, status};
      default:         dr_capture = 32'd0;
    endcase
  end

  // One shift register serves every data register; TDI enters at the
  // selected register's top bit
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[20] = tdi;
      default:         dr_shifted[0]  = tdi;
    endcase
  end

  always_comb begin
    case (state)
      CAPTURE_DR: dr_shift_next = dr_capture;
      SHIFT_DR:   dr_shift_next = dr_shifted;
      default:    dr_shift_next = dr_shift;
    endcase
  end

  cfm_async_register #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_dr_shift (
    .clk   (tck),
    .rst_n (reset_n),
    .d     (dr_shift_next),
    .q     (dr_shift)
  );

  // MBIST start bit, written on the falling edge in Update-DR
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      start_next = 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
      start_next = dr_shift[0];
    end else begin
      start_next = start;
    end
  end

  cfm_async_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_start (
    .clk   (tck_inverted),
    .rst_n (reset_n),
    .d     (start_next),
    .q     (start)
  );

  assign mbist_start = start;

  // ====================================================================
  // TDO, on the falling edge
  // ====================================================================

  always_comb begin
    case (state)
      SHIFT_IR: tdo_next = ir_shift[0];
      SHIFT_DR: tdo_next = dr_shift[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  cfm_async_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tdo (
    .clk   (tck_inverted),
    .rst_n (reset_n),
    .d     (tdo_next),
    .q     (tdo)
  );

endmodule
