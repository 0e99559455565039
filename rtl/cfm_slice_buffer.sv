// ======================================================================
// cfm_slice_buffer.sv
// Line dispatch, fragment buffer port and adder lanes
// ======================================================================

module cfm_slice_buffer
  import cfm_pkg::*;
  import cfm_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Line operations from the slot sequencer
  input  logic                      line_valid,
  input  line_op_t                  line_op,
  output logic                      line_ready,

  // Data of the oldest fragment in the input queue
  input  logic [DATA_W-1:0]         read_data,
  output logic                      read_release,

  // Fragment buffer, both halves at one address
  output logic                      buffer_ce,
  output logic                      buffer_we,
  output logic [7:0]                buffer_addr,
  output logic [DATA_W-1:0]         buffer_wdata,
  input  logic [DATA_W-1:0]         buffer_rdata,

  // Output queue
  input  logic                      output_space,
  input  logic [OUTPUT_INDEX_W-1:0] output_tail,
  output logic                      output_allocate,
  output logic [HEADER_W-1:0]       output_header,
  output logic                      output_done,
  output logic [9:0]                output_send_base,
  output logic [3:0]                output_send_count,
  output logic [4:0]                output_slot,
  output logic                      output_fill,
  output logic [OUTPUT_INDEX_W-1:0] output_fill_index,
  output logic [DATA_W-1:0]         output_fill_data
);

  // Source of the line operand of a combining beat
  localparam logic [1:0] SOURCE_BUFFER = 2'd0;
  localparam logic [1:0] SOURCE_LANES  = 2'd1;
  localparam logic [1:0] SOURCE_RECENT = 2'd2;
  localparam logic [1:0] SOURCE_SUMS   = 2'd3;

  // ====================================================================
  // Operations in flight, by age in cycles since dispatch
  // ====================================================================

  logic [TRACK_AGES:1]                      track_add;
  logic [TRACK_AGES:1]                      track_writeback;
  logic [TRACK_AGES:1]                      track_result;
  logic [TRACK_AGES:1]                      track_read_out;
  logic [TRACK_AGES:1][7:0]                 track_line;
  logic [TRACK_AGES:1][OUTPUT_INDEX_W-1:0]  track_index;
  logic [TRACK_AGES:1][1:0]                 track_source;
  logic [TRACK_AGES:1]                      track_format;

  // ====================================================================
  // Dispatch rules
  // ====================================================================

  logic       is_write;
  logic       is_frag_out;
  logic       is_read_out;
  logic       is_add;
  logic       is_add_out;
  logic       needs_output;
  logic       port_busy;
  logic       lanes_busy;
  logic       fill_busy_now;
  logic       fill_busy_next;
  logic [WRITEBACK:1] pending;
  logic       any_pending;
  logic [$clog2(WRITEBACK + 1)-1:0] youngest;
  logic       forward_clear;
  logic [1:0] source;
  logic       hazard;
  logic       needs_port;
  logic       dispatch;

  assign is_write     = (line_op.kind == LINE_WRITE);
  assign is_frag_out  = (line_op.kind == LINE_FRAG_OUT);
  assign is_read_out  = (line_op.kind == LINE_READ_OUT);
  assign is_add_out   = (line_op.kind == LINE_ADD_OUT);
  assign is_add       = (line_op.kind == LINE_ADD_WRITE) || is_add_out;
  assign needs_output = is_frag_out || is_read_out || is_add_out;

  assign port_busy      = track_writeback[WRITEBACK];
  assign fill_busy_now  = track_read_out[1] || track_result[RESULT_AGE];
  assign fill_busy_next = track_result[RESULT_AGE - 1];

  always_comb begin
    lanes_busy = 1'b0;
    for (int a = 1; a < CHUNKS; a++) begin
      lanes_busy = lanes_busy || track_add[a];
    end
  end

  // Sums not yet written back to the line of this operation
  always_comb begin
    youngest = '0;
    for (int a = WRITEBACK; a >= 1; a--) begin
      pending[a] = track_writeback[a] && (track_line[a] == line_op.line);
      if (pending[a]) begin
        youngest = ($clog2(WRITEBACK + 1))'(a);
      end
    end
  end

  assign any_pending = |pending;

  // The sum register keeps a line's sum only until the next combining beat
  // overwrites it, so a later beat of that line may take it from there only
  // when no other beat came in between, or one came at most three cycles ago.
  always_comb begin
    forward_clear = 1'b1;
    for (int a = 4; a < WRITEBACK; a++) begin
      if (track_add[a] && (($clog2(WRITEBACK + 1))'(a) < youngest)) begin
        forward_clear = 1'b0;
      end
    end
  end

  always_comb begin
    hazard = 1'b0;
    source = SOURCE_BUFFER;
    if (any_pending) begin
      if (!is_add) begin
        hazard = 1'b1;
      end else if (youngest == 2) begin
        source = SOURCE_LANES;
      end else if (youngest == 3) begin
        source = SOURCE_RECENT;
      end else if (forward_clear) begin
        source = SOURCE_SUMS;
      end else begin
        hazard = 1'b1;
      end
    end
  end

  assign needs_port = is_write || is_read_out || (is_add && (source == SOURCE_BUFFER));

  assign line_ready = dispatch;
  assign dispatch   = line_valid
                      && !hazard
                      && !(needs_port && port_busy)
                      && !(is_add && lanes_busy)
                      && !(needs_output && !output_space)
                      && !(is_frag_out && fill_busy_now)
                      && !(is_read_out && fill_busy_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_add       <= '0;
      track_writeback <= '0;
      track_result    <= '0;
      track_read_out  <= '0;
    end else begin
      track_add[1]       <= dispatch && is_add;
      track_writeback[1] <= dispatch && (line_op.kind == LINE_ADD_WRITE);
      track_result[1]    <= dispatch && is_add_out;
      track_read_out[1]  <= dispatch && is_read_out;
      for (int a = 2; a <= TRACK_AGES; a++) begin
        track_add[a]       <= track_add[a - 1];
        track_writeback[a] <= track_writeback[a - 1];
        track_result[a]    <= track_result[a - 1];
        track_read_out[a]  <= track_read_out[a - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_line[1]   <= line_op.line;
    track_index[1]  <= output_tail;
    track_source[1] <= source;
    track_format[1] <= line_op.format;
    for (int a = 2; a <= TRACK_AGES; a++) begin
      track_line[a]   <= track_line[a - 1];
      track_index[a]  <= track_index[a - 1];
      track_source[a] <= track_source[a - 1];
      track_format[a] <= track_format[a - 1];
    end
  end

  // ====================================================================
  // Queue data port
  // ====================================================================

  assign read_release = dispatch && !is_read_out;

  // ====================================================================
  // Operand registers
  // ====================================================================

  // Both operands of a chunk are registered one cycle ahead of the lanes,
  // so a lane input sees one 2:1 multiplexer, and the fragment register can
  // be reloaded by the next combining beat before this one has finished.
  logic [WORDS-1:0][31:0] frag_words;
  logic [WORDS-1:0][31:0] sum_words;
  logic [LANES-1:0][31:0] lane_sum;

  logic frag_clock;

  cfm_clock_gate u_frag_gate (
    .clk     (clk),
    .enable  (dispatch && is_add),
    .scan_en (scan_en),
    .gclk    (frag_clock)
  );

  always_ff @(posedge frag_clock) begin
    frag_words <= read_data;
  end

  // Line words of the second and later chunks; the first chunk goes from the
  // macro straight into the operand register.
  logic [WORDS-1:LANES][31:0] line_words;
  logic                       line_clock;

  cfm_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (track_add[1] && (track_source[1] == SOURCE_BUFFER)),
    .scan_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_words <= buffer_rdata[DATA_W-1:32*LANES];
  end

  // Lane sequencer: the chunk that enters the lanes in this cycle
  logic                        lane_valid;
  logic [$clog2(CHUNKS+1)-1:0] lane_chunk;
  logic [1:0]                  lane_source;
  logic                        lane_forward;
  logic                        lane_format;
  logic                        lane_next;

  assign lane_next = lane_valid && (lane_chunk != ($clog2(CHUNKS + 1))'(CHUNKS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_chunk <= '0;
    end else if (track_add[1]) begin
      lane_valid <= 1'b1;
      lane_chunk <= '0;
    end else if (lane_next) begin
      lane_chunk <= lane_chunk + 1'b1;
    end else begin
      lane_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (track_add[1]) begin
      lane_source  <= track_source[1];
      lane_forward <= (track_source[1] == SOURCE_LANES);
      lane_format  <= track_format[1];
    end
  end

  // Chunk loaded into the operand registers in this cycle
  logic [$clog2(CHUNKS+1)-1:0] load_chunk;
  logic [1:0]                  load_source;
  logic                        operand_clock;
  logic [LANES-1:0][31:0]      operand_a;
  logic [LANES-1:0][31:0]      operand_b;
  logic [LANES-1:0][31:0]      operand_a_next;
  logic [LANES-1:0][31:0]      operand_b_next;

  assign load_chunk  = track_add[1] ? '0 : lane_chunk + 1'b1;
  assign load_source = track_add[1] ? track_source[1] : lane_source;

  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        if ((load_chunk == ($clog2(CHUNKS + 1))'(c)) && (c * LANES + l < WORDS)) begin
          operand_b_next[l] = frag_words[c * LANES + l];
          if (load_source == SOURCE_RECENT) begin
            operand_a_next[l] = lane_sum[l];
          end else if (load_source == SOURCE_SUMS) begin
            operand_a_next[l] = sum_words[c * LANES + l];
          end else if (c == 0) begin
            operand_a_next[l] = buffer_rdata[32 * l +: 32];
          end else begin
            operand_a_next[l] = line_words[c * LANES + l];
          end
        end
      end
    end
  end

  cfm_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (track_add[1] || lane_next),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // ====================================================================
  // Adder lanes
  // ====================================================================

  logic [LANES-1:0][31:0] lane_a;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Two-cycle loop: a beat that follows two cycles behind on its line adds
    // to the sum that leaves the lane in the same cycle.
    assign lane_a[l] = lane_forward ? lane_sum[l] : operand_a[l];

    cfm_add_lane u_lane (
      .clk    (clk),
      .a      (lane_a[l]),
      .b      (operand_b[l]),
      .format (lane_format),
      .sum    (lane_sum[l])
    );
  end

  // ====================================================================
  // Sum register
  // ====================================================================

  logic                        sum_valid_1;
  logic                        sum_valid_2;
  logic [$clog2(CHUNKS+1)-1:0] sum_chunk_1;
  logic [$clog2(CHUNKS+1)-1:0] sum_chunk_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_1 <= 1'b0;
      sum_valid_2 <= 1'b0;
    end else begin
      sum_valid_1 <= lane_valid;
      sum_valid_2 <= sum_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    sum_chunk_1 <= lane_chunk;
    sum_chunk_2 <= sum_chunk_1;
  end

  for (genvar c = 0; c < CHUNKS; c++) begin : g_sum
    localparam int FIRST = c * LANES;
    localparam int COUNT = (FIRST + LANES <= WORDS) ? LANES : WORDS - FIRST;

    logic chunk_clock;

    cfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (sum_valid_2 && (sum_chunk_2 == ($clog2(CHUNKS + 1))'(c))),
      .scan_en (scan_en),
      .gclk    (chunk_clock)
    );

    logic [COUNT-1:0][31:0] chunk_q;

    always_ff @(posedge chunk_clock) begin
      chunk_q <= lane_sum[COUNT-1:0];
    end

    assign sum_words[FIRST +: COUNT] = chunk_q;
  end

  // Line sum with the last chunk straight from the lanes
  logic [WORDS-1:0][31:0] result_words;

  always_comb begin
    result_words = sum_words;
    for (int l = 0; l < LANES; l++) begin
      if ((CHUNKS - 1) * LANES + l < WORDS) begin
        result_words[(CHUNKS - 1) * LANES + l] = lane_sum[l];
      end
    end
  end

  // ====================================================================
  // Buffer port
  // ====================================================================

  always_comb begin
    buffer_ce    = 1'b0;
    buffer_we    = 1'b0;
    buffer_addr  = line_op.line;
    buffer_wdata = read_data;
    if (port_busy) begin
      buffer_ce    = 1'b1;
      buffer_we    = 1'b1;
      buffer_addr  = track_line[WRITEBACK];
      buffer_wdata = (WRITEBACK == RESULT_AGE) ? result_words : sum_words;
    end else if (dispatch && needs_port) begin
      buffer_ce = 1'b1;
      buffer_we = is_write;
    end
  end

  // ====================================================================
  // Output queue
  // ====================================================================

  assign output_allocate   = dispatch && needs_output;
  assign output_header     = line_op.header;
  assign output_done       = line_op.done;
  assign output_send_base  = line_op.send_base;
  assign output_send_count = line_op.send_count;
  assign output_slot       = line_op.line[7:3];

  always_comb begin
    output_fill       = 1'b0;
    output_fill_index = output_tail;
    output_fill_data  = read_data;
    if (track_read_out[1]) begin
      output_fill       = 1'b1;
      output_fill_index = track_index[1];
      output_fill_data  = buffer_rdata;
    end else if (track_result[RESULT_AGE]) begin
      output_fill       = 1'b1;
      output_fill_index = track_index[RESULT_AGE];
      output_fill_data  = result_words;
    end else if (dispatch && is_frag_out) begin
      output_fill = 1'b1;
    end
  end

endmodule
