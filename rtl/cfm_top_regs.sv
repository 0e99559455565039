// ======================================================================
// cfm_top_regs.sv
// Core registers, counters and handshake receiver
// ======================================================================

module cfm_top_regs
  import cfm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Request from the AHB-Lite side, held while req is high
  input  logic              req,
  input  logic [5:0]        req_index,
  input  logic              req_write,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,

  // Counter events, the slices' registered by the return stages
  input  logic              spill_event,
  input  logic              done_event,
  input  logic [SLICES-1:0] slice_evict,
  input  logic [SLICES-1:0] slice_reject,
  input  logic [SLICES-1:0] slice_miss,
  input  logic [4:0]        credits,

  // Command register
  output logic              cmd_issue,
  output logic [KEY_W-1:0]  cmd_key,
  output logic              cmd_op,
  input  logic              cmd_pending,

  // Context table
  output logic              ctx_start,
  output logic              ctx_write,
  output logic [7:0]        ctx_index,
  output logic [63:0]       ctx_wdata,
  input  logic              ctx_done,
  input  logic [63:0]       ctx_rdata,

  // Dependent-send table
  output logic              send_start,
  output logic              send_write,
  output logic [9:0]        send_index,
  output logic [63:0]       send_wdata,
  input  logic              send_done,
  input  logic [63:0]       send_rdata
);

  // Word addresses, byte offset divided by four
  localparam logic [5:0] ADDR_SPILL_COUNT    = 6'h04;
  localparam logic [5:0] ADDR_EVICT_COUNT    = 6'h05;
  localparam logic [5:0] ADDR_REJECT_COUNT   = 6'h06;
  localparam logic [5:0] ADDR_CMD_MISS_COUNT = 6'h07;
  localparam logic [5:0] ADDR_DONE_COUNT     = 6'h08;
  localparam logic [5:0] ADDR_CREDITS        = 6'h09;
  localparam logic [5:0] ADDR_CMD_KEY_LO     = 6'h10;
  localparam logic [5:0] ADDR_CMD_KEY_HI     = 6'h11;
  localparam logic [5:0] ADDR_CMD            = 6'h12;
  localparam logic [5:0] ADDR_CTX_INDEX      = 6'h20;
  localparam logic [5:0] ADDR_CTX_DATA_LO    = 6'h21;
  localparam logic [5:0] ADDR_CTX_DATA_HI    = 6'h22;
  localparam logic [5:0] ADDR_CTX_CMD        = 6'h23;
  localparam logic [5:0] ADDR_SEND_INDEX     = 6'h30;
  localparam logic [5:0] ADDR_SEND_DATA_LO   = 6'h31;
  localparam logic [5:0] ADDR_SEND_DATA_HI   = 6'h32;
  localparam logic [5:0] ADDR_SEND_CMD       = 6'h33;

  // ====================================================================
  // Block reset
  // ====================================================================

  // The core reset asserts asynchronously and reaches the flops of the core
  // on edges of their own. Every register here takes the assertion through
  // one synchronizer instead, so that no request leaves for a table or the
  // command register with its start still running and its index or data
  // already cleared. The release still comes straight from rst_n.
  logic reset_sync_n;
  logic block_rst_n;

  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  assign block_rst_n = reset_sync_n || rst_n;

  // ====================================================================
  // Handshake receiver
  // ====================================================================

  typedef enum logic [1:0] {
    HANDSHAKE_WAIT_LOW,
    HANDSHAKE_IDLE,
    HANDSHAKE_EXECUTE,
    HANDSHAKE_ACK
  } handshake_state_t;

  handshake_state_t state;
  logic             req_sync;
  logic [5:0]       index_q;
  logic             write_q;
  logic [31:0]      wdata_q;
  logic             table_started;
  logic             request_dropped;
  logic             finish;
  logic [31:0]      read_value;

  // Resets to high, so a request left high across a core reset is not
  // taken again until it has been seen low.
  cfm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (block_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      state <= HANDSHAKE_WAIT_LOW;
      ack   <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_WAIT_LOW: begin
          if (!req_sync) begin
            state <= HANDSHAKE_IDLE;
          end
        end
        HANDSHAKE_IDLE: begin
          if (req_sync) begin
            state <= HANDSHAKE_EXECUTE;
          end
        end
        HANDSHAKE_EXECUTE: begin
          if (finish && (request_dropped || !req_sync)) begin
            state <= HANDSHAKE_IDLE;
          end else if (finish) begin
            state <= HANDSHAKE_ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= HANDSHAKE_IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // A request seen low while it executes was abandoned by a bus reset. Its
  // acknowledge is withheld, because the slave would take it as the answer
  // to the request that it raises next.
  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      request_dropped <= 1'b0;
    end else if (state == HANDSHAKE_IDLE) begin
      request_dropped <= 1'b0;
    end else if ((state == HANDSHAKE_EXECUTE) && !req_sync) begin
      request_dropped <= 1'b1;
    end
  end

  // Held request, qualified by the synchronized req
  always_ff @(posedge clk) begin
    if ((state == HANDSHAKE_IDLE) && req_sync) begin
      index_q <= req_index;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HANDSHAKE_EXECUTE) && finish) begin
      ack_rdata <= read_value;
    end
  end

  // ====================================================================
  // Operations
  // ====================================================================

  logic executing;
  logic write_cmd;
  logic write_ctx_cmd;
  logic write_send_cmd;

  assign executing      = (state == HANDSHAKE_EXECUTE);
  assign write_cmd      = executing && write_q && (index_q == ADDR_CMD);
  assign write_ctx_cmd  = executing && write_q && (index_q == ADDR_CTX_CMD);
  assign write_send_cmd = executing && write_q && (index_q == ADDR_SEND_CMD);

  // A command waits while an earlier one is held, and a table command
  // completes once the table has been read or written.
  always_comb begin
    if (write_cmd) begin
      finish = !cmd_pending;
    end else if (write_ctx_cmd) begin
      finish = table_started && ctx_done;
    end else if (write_send_cmd) begin
      finish = table_started && send_done;
    end else begin
      finish = executing;
    end
  end

  assign cmd_issue  = write_cmd && !cmd_pending;
  assign cmd_op     = wdata_q[0];
  assign ctx_start  = write_ctx_cmd && !table_started;
  assign ctx_write  = wdata_q[0];
  assign send_start = write_send_cmd && !table_started;
  assign send_write = wdata_q[0];

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      table_started <= 1'b0;
    end else if (ctx_start || send_start) begin
      table_started <= 1'b1;
    end else if (finish) begin
      table_started <= 1'b0;
    end
  end

  // ====================================================================
  // Read-write registers
  // ====================================================================

  logic write_register;
  logic ctx_load;
  logic send_load;

  assign write_register = executing && write_q;
  assign ctx_load       = write_ctx_cmd && table_started && ctx_done && !wdata_q[0];
  assign send_load      = write_send_cmd && table_started && send_done && !wdata_q[0];

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      cmd_key    <= '0;
      ctx_index  <= '0;
      ctx_wdata  <= '0;
      send_index <= '0;
      send_wdata <= '0;
    end else begin
      if (write_register && (index_q == ADDR_CMD_KEY_LO)) begin
        cmd_key[31:0] <= wdata_q;
      end
      if (write_register && (index_q == ADDR_CMD_KEY_HI)) begin
        cmd_key[47:32] <= wdata_q[15:0];
      end
      if (write_register && (index_q == ADDR_CTX_INDEX)) begin
        ctx_index <= wdata_q[7:0];
      end
      if (write_register && (index_q == ADDR_CTX_DATA_LO)) begin
        ctx_wdata[31:0] <= wdata_q;
      end
      if (write_register && (index_q == ADDR_CTX_DATA_HI)) begin
        ctx_wdata[63:32] <= wdata_q;
      end
      if (ctx_load) begin
        ctx_wdata <= ctx_rdata;
      end
      if (write_register && (index_q == ADDR_SEND_INDEX)) begin
        send_index <= wdata_q[9:0];
      end
      if (write_register && (index_q == ADDR_SEND_DATA_LO)) begin
        send_wdata[31:0] <= wdata_q;
      end
      if (write_register && (index_q == ADDR_SEND_DATA_HI)) begin
        send_wdata[63:32] <= wdata_q;
      end
      if (send_load) begin
        send_wdata <= send_rdata;
      end
    end
  end

  // ====================================================================
  // Counters
  // ====================================================================

  logic [31:0]       spill_count;
  logic [31:0]       evict_count;
  logic [31:0]       reject_count;
  logic [31:0]       miss_count;
  logic [31:0]       done_count;
  logic [2:0]        evict_sum;
  logic [2:0]        reject_sum;
  logic [2:0]        miss_sum;

  always_comb begin
    evict_sum  = '0;
    reject_sum = '0;
    miss_sum   = '0;
    for (int s = 0; s < SLICES; s++) begin
      evict_sum  = evict_sum + 3'(slice_evict[s]);
      reject_sum = reject_sum + 3'(slice_reject[s]);
      miss_sum   = miss_sum + 3'(slice_miss[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      spill_count  <= '0;
      evict_count  <= '0;
      reject_count <= '0;
      miss_count   <= '0;
      done_count   <= '0;
    end else begin
      spill_count  <= spill_count + 32'(spill_event);
      evict_count  <= evict_count + 32'(evict_sum);
      reject_count <= reject_count + 32'(reject_sum);
      miss_count   <= miss_count + 32'(miss_sum);
      done_count   <= done_count + 32'(done_event);
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  always_comb begin
    read_value = '0;
    if (!write_q) begin
      case (index_q)
        ADDR_SPILL_COUNT:    read_value = spill_count;
        ADDR_EVICT_COUNT:    read_value = evict_count;
        ADDR_REJECT_COUNT:   read_value = reject_count;
        ADDR_CMD_MISS_COUNT: read_value = miss_count;
        ADDR_DONE_COUNT:     read_value = done_count;
        ADDR_CREDITS:        read_value = {27'b0, credits};
        ADDR_CMD_KEY_LO:     read_value = cmd_key[31:0];
        ADDR_CMD_KEY_HI:     read_value = {16'b0, cmd_key[47:32]};
        ADDR_CTX_INDEX:      read_value = {24'b0, ctx_index};
        ADDR_CTX_DATA_LO:    read_value = ctx_wdata[31:0];
        ADDR_CTX_DATA_HI:    read_value = ctx_wdata[63:32];
        ADDR_SEND_INDEX:     read_value = {22'b0, send_index};
        ADDR_SEND_DATA_LO:   read_value = send_wdata[31:0];
        ADDR_SEND_DATA_HI:   read_value = send_wdata[63:32];
        default:             read_value = '0;
      endcase
    end
  end

endmodule
