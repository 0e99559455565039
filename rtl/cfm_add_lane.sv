// ======================================================================
// cfm_add_lane.sv
// Two-stage FP32 or dual BF16 adder lane
// ======================================================================

module cfm_add_lane (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        format,
  output logic [31:0] sum
);

  // Unit 0 adds FP32 on bits 31:0, units 1 and 2 add BF16 on bits 15:0 and 31:16
  logic [31:0] single_result;
  logic [31:0] pair_result;
  logic        format_stage;
  logic [31:0] sum_register;

  // Leading zeros of a 32-bit word as a binary tree; the word must not be zero
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] zero_2;
    logic [15:0] count_2;
    logic [7:0]  zero_4;
    logic [1:0]  count_4 [8];
    logic [3:0]  zero_8;
    logic [2:0]  count_8 [4];
    logic        zero_16;
    logic [3:0]  count_16 [2];
    for (int i = 0; i < 16; i++) begin
      zero_2[i]  = !(value[2*i+1] || value[2*i]);
      count_2[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i]  = zero_2[2*i+1] && zero_2[2*i];
      count_4[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i]  = zero_4[2*i+1] && zero_4[2*i];
      count_8[i] = zero_4[2*i+1] ? {1'b1, count_4[2*i]} : {1'b0, count_4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = zero_8[2*i+1] ? {1'b1, count_8[2*i]} : {1'b0, count_8[2*i+1]};
    end
    zero_16 = zero_8[3] && zero_8[2];
    return zero_16 ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  endfunction

  // Bit k set when any bit below k of the word is set, as a log-depth prefix
  function automatic logic [31:0] prefix_or(input logic [30:0] value);
    logic [31:0] level;
    level = {value, 1'b0};
    for (int span = 1; span < 32; span = span * 2) begin
      level = level | (level << span);
    end
    return level;
  endfunction

  for (genvar u = 0; u < 3; u++) begin : g_unit

    localparam int FRACTION  = (u == 0) ? 23 : 7;
    localparam int PRECISION = FRACTION + 1;
    localparam int WIDTH     = FRACTION + 9;
    localparam int LOW       = (u == 2) ? 16 : 0;
    localparam int ALIGNED   = PRECISION + 2;
    localparam int TOTAL     = PRECISION + 4;
    localparam int COUNT     = $clog2(PRECISION + 2);

    // ==================================================================
    // Stage 1: classify, align both ways, order by magnitude
    // ==================================================================

    logic [WIDTH-1:0]     word_a;
    logic [WIDTH-1:0]     word_b;
    logic                 sign_a;
    logic                 sign_b;
    logic [7:0]           exponent_a;
    logic [7:0]           exponent_b;
    logic [FRACTION-1:0]  fraction_a;
    logic [FRACTION-1:0]  fraction_b;
    logic                 normal_a;
    logic                 normal_b;
    logic                 infinite_a;
    logic                 infinite_b;
    logic                 nan_a;
    logic                 nan_b;
    logic                 subtract;
    logic [PRECISION-1:0] mantissa_a;
    logic [PRECISION-1:0] mantissa_b;
    logic                 a_larger;
    logic [8:0]           difference_ab;
    logic [8:0]           difference_ba;

    assign word_a = a[LOW+WIDTH-1:LOW];
    assign word_b = b[LOW+WIDTH-1:LOW];

    // Fields
    assign sign_a     = word_a[WIDTH-1];
    assign sign_b     = word_b[WIDTH-1];
    assign exponent_a = word_a[WIDTH-2:FRACTION];
    assign exponent_b = word_b[WIDTH-2:FRACTION];
    assign fraction_a = word_a[FRACTION-1:0];
    assign fraction_b = word_b[FRACTION-1:0];
    assign subtract   = sign_a ^ sign_b;

    // Classes, subnormals read as zero
    assign normal_a   = (exponent_a != 8'd0);
    assign normal_b   = (exponent_b != 8'd0);
    assign infinite_a = (exponent_a == 8'hFF) && (fraction_a == '0);
    assign infinite_b = (exponent_b == 8'hFF) && (fraction_b == '0);
    assign nan_a      = (exponent_a == 8'hFF) && (fraction_a != '0);
    assign nan_b      = (exponent_b == 8'hFF) && (fraction_b != '0);
    assign mantissa_a = {normal_a, fraction_a & {FRACTION{normal_a}}};
    assign mantissa_b = {normal_b, fraction_b & {FRACTION{normal_b}}};

    // Magnitude order on the raw bits. Two subnormals may come out in either
    // order, which does not matter because both are flushed to zero.
    assign a_larger = (word_a[WIDTH-2:0] >= word_b[WIDTH-2:0]);

    // Exponent distance both ways
    assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
    assign difference_ba = {1'b0, exponent_b} - {1'b0, exponent_a};

    // Both operands are aligned against the other at once, and the order
    // only picks one at the end, to keep the comparator off the shifter path.
    logic [ALIGNED-1:0]   extended_a;
    logic [ALIGNED-1:0]   extended_b;
    logic                 range_a;
    logic                 range_b;
    logic [ALIGNED-1:0]   aligned_a;
    logic [ALIGNED-1:0]   aligned_b;
    logic [ALIGNED-1:0]   below_a;
    logic [ALIGNED-1:0]   below_b;
    logic                 sticky_a;
    logic                 sticky_b;

    assign extended_a = {mantissa_a, 2'b00};
    assign extended_b = {mantissa_b, 2'b00};
    assign range_a    = (difference_ba[7:0] < 8'(ALIGNED));
    assign range_b    = (difference_ab[7:0] < 8'(ALIGNED));
    assign aligned_a  = (extended_a >> difference_ba[COUNT-1:0]) & {ALIGNED{range_a}};
    assign aligned_b  = (extended_b >> difference_ab[COUNT-1:0]) & {ALIGNED{range_b}};

    // Sticky bit: bit k of below_x says whether any of the k lowest bits is
    // set, so the shift distance only selects one bit of it
    assign below_a  = ALIGNED'(prefix_or(31'(extended_a)));
    assign below_b  = ALIGNED'(prefix_or(31'(extended_b)));
    assign sticky_a = range_a ? below_a[difference_ba[COUNT-1:0]] : (mantissa_a != '0);
    assign sticky_b = range_b ? below_b[difference_ab[COUNT-1:0]] : (mantissa_b != '0);

    // Addend
    logic [TOTAL-1:0]     addend;

    assign addend = a_larger ? {1'b0, aligned_b, sticky_b} : {1'b0, aligned_a, sticky_a};

    // Stage 1 register
    logic                 subtract_1;
    logic                 near_1;
    logic                 zero_1;
    logic                 sign_1;
    logic [7:0]           exponent_1;
    logic [PRECISION-1:0] larger_1;
    logic [TOTAL-1:0]     addend_1;
    logic                 nan_1;
    logic                 infinite_1;
    logic                 infinite_sign_1;

    always_ff @(posedge clk) begin
      subtract_1      <= subtract;
      near_1          <= subtract && (a_larger ? (difference_ab[8:1] == 8'd0) : (difference_ba[8:1] == 8'd0));
      zero_1          <= a_larger ? !normal_a : !normal_b;
      sign_1          <= a_larger ? sign_a : sign_b;
      exponent_1      <= a_larger ? exponent_a : exponent_b;
      larger_1        <= a_larger ? mantissa_a : mantissa_b;
      addend_1        <= addend;
      nan_1           <= nan_a || nan_b || (infinite_a && infinite_b && subtract);
      infinite_1      <= infinite_a || infinite_b;
      infinite_sign_1 <= infinite_a ? sign_a : sign_b;
    end

    // ==================================================================
    // Stage 2: add with rounding injected, normalize, pack
    // ==================================================================

    // Both sums add the same operands plus half a unit in the last place of
    // one normalization case, put into the larger operand's free low bits and
    // the carry input. The rounding then needs no incrementer after the adder.
    //   upper: add 8 (carry out) or 4 (no shift) for an addition or subtraction
    //   lower: add 4 (no shift) or 2 (one left) for an addition or subtraction
    logic [TOTAL:0]       addend_wide;
    logic [TOTAL:0]       larger_upper;
    logic [TOTAL:0]       larger_lower;
    logic [TOTAL:0]       sum_upper;
    logic [TOTAL:0]       sum_lower;

    assign addend_wide  = {1'b0, addend_1} ^ {(TOTAL+1){subtract_1}};
    assign larger_upper = {2'b00, larger_1, 1'b1, !subtract_1, !subtract_1};
    assign larger_lower = {2'b00, larger_1, !subtract_1, subtract_1, 1'b0};
    assign sum_upper    = larger_upper + addend_wide + {{TOTAL{1'b0}}, 1'b1};
    assign sum_lower    = larger_lower + addend_wide + {{TOTAL{1'b0}}, subtract_1};

    // Far path. A sum that reaches the upper case only through rounding gives
    // the same result from the upper window, so the lower sum picks the case.
    logic                 upper_case;
    logic [FRACTION-1:0]  upper_fraction;
    logic [FRACTION-1:0]  lower_fraction;
    logic                 upper_tie;
    logic                 lower_tie;
    logic                 upper_carry;
    logic [FRACTION-1:0]  far_fraction;

    assign upper_case = subtract_1 ? sum_lower[TOTAL-2] : sum_lower[TOTAL-1];

    always_comb begin
      if (subtract_1) begin
        upper_fraction = sum_upper[TOTAL-3:3];
        upper_tie      = (sum_upper[2:0] == 3'd0);
        lower_fraction = sum_lower[TOTAL-4:2];
        lower_tie      = (sum_lower[1:0] == 2'd0);
      end else begin
        upper_fraction = sum_upper[TOTAL-2:4];
        upper_tie      = (sum_upper[3:0] == 4'd0);
        lower_fraction = sum_lower[TOTAL-3:3];
        lower_tie      = (sum_lower[2:0] == 3'd0);
      end
    end

    // Round to nearest even: a tie rounded up clears the last bit
    assign far_fraction = upper_case ? {upper_fraction[FRACTION-1:1], upper_fraction[0] && !upper_tie}
                                     : {lower_fraction[FRACTION-1:1], lower_fraction[0] && !lower_tie};

    // Far exponent; only an addition rounding up from all ones moves it by two
    logic [9:0]           exponent_same;
    logic [9:0]           exponent_down;
    logic [9:0]           exponent_up;
    logic [9:0]           exponent_up_two;
    logic [9:0]           far_exponent;

    assign exponent_same   = {2'b00, exponent_1};
    assign exponent_down   = exponent_same - 10'd1;
    assign exponent_up     = exponent_same + 10'd1;
    assign exponent_up_two = exponent_same + 10'd2;
    assign upper_carry     = sum_upper[TOTAL];

    always_comb begin
      if (subtract_1) begin
        far_exponent = upper_case ? exponent_same : exponent_down;
      end else if (upper_case) begin
        far_exponent = upper_carry ? exponent_up_two : exponent_up;
      end else begin
        far_exponent = exponent_same;
      end
    end

    // Near path: a subtraction of close exponents, exact after the shift. A
    // leading-one predictor on the operands runs beside the adder and may
    // count one zero too few, which a last shift by one place corrects.
    logic [PRECISION:0]   near_larger;
    logic [PRECISION:0]   near_smaller;
    logic [PRECISION:0]   near_equal;
    logic [PRECISION-1:0] near_borrow;
    logic [PRECISION:0]   near_indicator;
    logic [4:0]           near_predicted;
    logic [PRECISION:0]   near_value;
    logic [PRECISION:0]   near_first;
    logic [PRECISION:0]   near_normalized;
    logic [FRACTION-1:0]  near_fraction;
    logic [9:0]           near_exponent;
    logic                 near_taken;
    logic                 near_cancelled;

    assign near_larger    = {larger_1, 1'b0};
    assign near_smaller   = addend_1[TOTAL-2:2];
    assign near_equal     = ~(near_larger ^ near_smaller);
    assign near_borrow    = ~near_larger[PRECISION-1:0] & near_smaller[PRECISION-1:0];
    assign near_indicator = ~near_equal & ~{near_borrow, 1'b0};
    assign near_predicted = leading_zeros({near_indicator, {(31-PRECISION){1'b1}}});
    assign near_cancelled = (near_indicator == '0);

    assign near_value      = sum_lower[TOTAL-2:2];
    assign near_first      = near_value << near_predicted;
    assign near_normalized = near_first[PRECISION] ? near_first : (near_first << 1);
    assign near_fraction   = FRACTION'(near_normalized >> 1);
    assign near_exponent   = exponent_same - {5'd0, near_predicted} - {9'd0, !near_first[PRECISION]};
    assign near_taken      = near_1 && !sum_lower[TOTAL-2];

    // Pack
    logic                 exact_zero;
    logic                 near_underflow;
    logic                 far_underflow;
    logic                 far_overflow;
    logic [WIDTH-1:0]     result;

    assign exact_zero     = zero_1 || (near_1 && near_cancelled);
    assign near_underflow = near_exponent[9] || (near_exponent == 10'd0);
    assign far_underflow  = (far_exponent == 10'd0);
    assign far_overflow   = (far_exponent >= 10'd255);

    always_comb begin
      if (nan_1) begin
        result = {1'b0, 8'hFF, 1'b1, {(FRACTION-1){1'b0}}};
      end else if (infinite_1) begin
        result = {infinite_sign_1, 8'hFF, {FRACTION{1'b0}}};
      end else if (exact_zero) begin
        // Exact cancellation gives +0, and two zeros of one sign keep it
        result = {sign_1 && !subtract_1, {(WIDTH-1){1'b0}}};
      end else if (near_taken) begin
        result = near_underflow ? {sign_1, {(WIDTH-1){1'b0}}}
                                : {sign_1, near_exponent[7:0], near_fraction};
      end else if (far_overflow) begin
        result = {sign_1, 8'hFF, {FRACTION{1'b0}}};
      end else if (far_underflow) begin
        result = {sign_1, {(WIDTH-1){1'b0}}};
      end else begin
        result = {sign_1, far_exponent[7:0], far_fraction};
      end
    end

  end

  // ====================================================================
  // Output
  // ====================================================================

  assign single_result = g_unit[0].result;
  assign pair_result   = {g_unit[2].result, g_unit[1].result};

  always_ff @(posedge clk) begin
    format_stage <= format;
    sum_register <= format_stage ? pair_result : single_result;
  end

  assign sum = sum_register;

endmodule
