// ======================================================================
// cfm_mbist_ctrl.sv
// March C- memory BIST controller
// ======================================================================

module cfm_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Control and status
  input  logic       start,
  output logic       busy,
  output logic       done,

  // Collar drive
  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_cmp,
  output logic       bist_rbit,
  output logic       bist_clear
);

  // March elements
  //   0 up (w0)      1 up (r0,w1)      2 up (r1,w0)
  //   3 down (r0,w1) 4 down (r1,w0)    5 up (r0)
  // The expected read value is the inverse of bit 0 of the element number,
  // and every write puts bit 0 of the element number.
  localparam logic [2:0] FIRST_DOWN   = 3'd3;
  localparam logic [2:0] LAST_DOWN    = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_previous;
  logic       start_edge;
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       write;
  logic       compare;
  logic       expected;
  logic       finishing;
  logic       clear;
  logic       busy_flag;
  logic       done_flag;

  // Start on a rising edge; the reset value of one keeps a start bit that
  // is still set across a core reset from running the test again
  assign start_edge = start && !start_previous;

  // Sequence
  logic       paired;
  logic       descending;
  logic       last_address;
  logic       last_operation;
  logic       running_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       second_next;
  logic       write_next;

  assign paired         = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending     = (element == FIRST_DOWN) || (element == LAST_DOWN);
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = (element == LAST_ELEMENT) && last_address;

  always_comb begin
    running_next = running;
    element_next = element;
    address_next = address;
    second_next  = second;
    if (start_edge) begin
      running_next = 1'b1;
      element_next = 3'd0;
      address_next = 8'd0;
      second_next  = 1'b0;
    end else if (running) begin
      if (paired && !second) begin
        second_next = 1'b1;
      end else begin
        second_next = 1'b0;
        if (!last_address) begin
          address_next = descending ? (address - 8'd1) : (address + 8'd1);
        end else if (last_operation) begin
          running_next = 1'b0;
        end else begin
          element_next = element + 3'd1;
          address_next = ((element + 3'd1) == FIRST_DOWN) || ((element + 3'd1) == LAST_DOWN) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  assign write_next = running_next && ((element_next == 3'd0) || second_next);

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      running        <= 1'b0;
      element        <= 3'd0;
      address        <= 8'd0;
      second         <= 1'b0;
      write          <= 1'b0;
      compare        <= 1'b0;
      expected       <= 1'b0;
      finishing      <= 1'b0;
      clear          <= 1'b1;
      busy_flag      <= 1'b0;
      done_flag      <= 1'b0;
    end else begin
      start_previous <= start;
      running        <= running_next;
      element        <= element_next;
      address        <= address_next;
      second         <= second_next;
      write          <= write_next;

      // Read data arrive one cycle after the read, so the strobe follows it
      compare        <= running && !write;
      expected       <= !element[0];
      finishing      <= running && last_operation && !start_edge;
      clear          <= start_edge;

      // Done rises on the edge that stores the last compare in the collars
      if (start_edge) begin
        busy_flag <= 1'b1;
        done_flag <= 1'b0;
      end else if (finishing) begin
        busy_flag <= 1'b0;
        done_flag <= 1'b1;
      end
    end
  end

  // Outputs
  assign busy       = busy_flag;
  assign done       = done_flag;
  assign bist_en    = running;
  assign bist_ce    = running;
  assign bist_we    = write;
  assign bist_addr  = address;
  assign bist_wbit  = element[0];
  assign bist_cmp   = compare;
  assign bist_rbit  = expected;
  assign bist_clear = clear;

endmodule
