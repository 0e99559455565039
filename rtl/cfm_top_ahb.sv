// ======================================================================
// cfm_top_ahb.sv
// AHB-Lite slave and handshake sender
// ======================================================================

module cfm_top_ahb
  import cfm_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite, byte lanes and SEQ unused
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core levels
  input  logic        core_rst_n,
  input  logic        cmd_pending,
  input  logic        post_waiting,

  // Request to the core, held while req is high
  output logic        req,
  output logic [5:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // ====================================================================
  // Synchronizers
  // ====================================================================

  logic core_out_of_reset;
  logic core_in_reset;
  logic pending_sync;
  logic waiting_sync;
  logic ack_sync;

  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_rst_n),
    .q     (core_out_of_reset)
  );

  assign core_in_reset = !core_out_of_reset;

  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pending_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (cmd_pending),
    .q     (pending_sync)
  );

  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_waiting_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (post_waiting),
    .q     (waiting_sync)
  );

  // Resets to high, so no request is raised before the acknowledge of an
  // abandoned one has been seen low.
  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ====================================================================
  // Address phase
  // ====================================================================

  logic       phase_start;
  logic [9:0] address_q;
  logic       write_q;
  logic [2:0] size_q;

  assign phase_start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      address_q <= ahb_haddr[11:2];
      write_q   <= ahb_hwrite;
      size_q    <= ahb_hsize;
    end
  end

  // ====================================================================
  // Decode
  // ====================================================================

  logic        core_address;
  logic [31:0] local_value;

  always_comb begin
    core_address = 1'b0;
    if (address_q[9:6] == 4'd0) begin
      case (address_q[5:0])
        6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: core_address = 1'b1;
        6'h10, 6'h11, 6'h12:                      core_address = 1'b1;
        6'h20, 6'h21, 6'h22, 6'h23:               core_address = 1'b1;
        6'h30, 6'h31, 6'h32, 6'h33:               core_address = 1'b1;
        default:                                  core_address = 1'b0;
      endcase
    end
  end

  always_comb begin
    local_value = '0;
    if (!write_q && (address_q == 10'h000)) begin
      local_value = AHB_ID;
    end else if (!write_q && (address_q == 10'h001)) begin
      local_value = {29'b0, waiting_sync, pending_sync, core_in_reset};
    end
  end

  // ====================================================================
  // Data phase
  // ====================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECIDE,
    BUS_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  // Every transfer takes one wait state to decode its registered address.
  // ERROR is the two-cycle response, first with hreadyout low.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state       <= BUS_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      req         <= 1'b0;
    end else if (phase_start) begin
      state       <= BUS_DECIDE;
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b0;
    end else begin
      case (state)
        BUS_DECIDE: begin
          if (size_q != SIZE_WORD) begin
            state   <= BUS_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!core_address) begin
            state       <= BUS_IDLE;
            hreadyout_q <= 1'b1;
          end else if (core_in_reset) begin
            state   <= BUS_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!ack_sync) begin
            state <= BUS_WAIT;
            req   <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (core_in_reset) begin
            state   <= BUS_ERROR_FIRST;
            hresp_q <= 1'b1;
            req     <= 1'b0;
          end else if (ack_sync) begin
            state       <= BUS_IDLE;
            hreadyout_q <= 1'b1;
            req         <= 1'b0;
          end
        end
        BUS_ERROR_FIRST: begin
          state       <= BUS_ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          state       <= BUS_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if ((state == BUS_DECIDE) && !core_address) begin
      hrdata_q <= local_value;
    end else if ((state == BUS_WAIT) && ack_sync) begin
      hrdata_q <= ack_rdata;
    end
  end

  // Held request data
  always_ff @(posedge hclk) begin
    if ((state == BUS_DECIDE) && !req) begin
      req_index <= address_q[5:0];
      req_write <= write_q;
      req_wdata <= ahb_hwdata;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

endmodule
