// ======================================================================
// cfm_stimulus_pkg.sv
// Keys, steps and operand streams for the testbench
// ======================================================================

package cfm_stimulus_pkg;

  import cfm_ref_pkg::*;

  // A beat waits for its guard post and then for gap idle cycles
  typedef struct packed {
    logic [63:0]  header;
    logic [255:0] data;
    int           guard;
    int           gap;
  } ingress_item_t;

  // A post waits until ingress has taken after_beats beats, then for
  // delay cycles
  typedef struct packed {
    logic [127:0] step;
    int           serial;
    longint       after_beats;
    int           delay;
  } post_item_t;

  typedef struct {
    logic [47:0] key;
    int          fragments;
    int          operands;
    bit          format;
    logic [31:0] tag;
    int          send_base;
    int          send_count;
  } step_plan_t;

  // Fragment orders within a step
  localparam int ORDER_LINES    = 0;
  localparam int ORDER_OPERANDS = 1;
  localparam int ORDER_SHUFFLED = 2;

  // Units whose reset input the split core reset case holds low, then
  // groups of registers within the register block that reset apart
  localparam int SPLIT_REGS         = 0;
  localparam int SPLIT_RELEASE      = 1;
  localparam int SPLIT_INGRESS      = 2;
  localparam int SPLIT_UNITS        = 3;
  localparam int SPLIT_REGS_INDEX   = 3;
  localparam int SPLIT_REGS_DATA    = 4;
  localparam int SPLIT_REGS_CONTROL = 5;
  localparam int SPLIT_HOLDS        = 6;

  bit split_hold[SPLIT_HOLDS] = '{default: 1'b0};
  int split_units_found       = 0;

  function automatic string split_unit_name(input int unit);
    case (unit)
      SPLIT_REGS:         return "cfm_top_regs";
      SPLIT_RELEASE:      return "cfm_top_release";
      SPLIT_INGRESS:      return "cfm_top_ingress";
      SPLIT_REGS_INDEX:   return "the index registers of cfm_top_regs";
      SPLIT_REGS_DATA:    return "the data registers of cfm_top_regs";
      default:            return "cfm_top_regs but its index and data registers";
    endcase
  endfunction

  class cfm_stimulus;

    cfm_reference  model;

    // Queues the port drivers take from
    ingress_item_t ingress_queue[$];
    post_item_t    post_queue[$];
    longint        post_accepted_at[int];
    int            post_serial;
    int            post_lead;

    // Keys, tags and the send window
    int            traffic_comms[$];
    int            disabled_comms[$];
    bit            key_used[logic [47:0]];
    int            set_load[int];
    bit            set_reserved[int];
    int            avoid_slice;
    int            avoid_set;
    logic [31:0]   next_tag;
    int            send_first;
    int            send_size;

    function new(input cfm_reference reference);
      model = reference;
      post_serial = 0;
      post_lead = 40;
      avoid_slice = -1;
      avoid_set = -1;
      next_tag = '0;
      send_first = 0;
      send_size = 0;
    endfunction

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // Mostly values of similar size, so that sums round and cancel, with
    // zeros, subnormals, infinities, NaNs and overflow among them
    function logic [31:0] random_value(input int fraction_bits);
      logic [31:0] value;
      int          kind;
      int          exponent;
      value = $urandom();
      if (fraction_bits == 7) begin
        value = value & 32'hFFFF;
      end
      kind = $urandom_range(99);
      if (kind < 88) begin
        exponent = $urandom_range(134, 122);
      end else if (kind < 91) begin
        exponent = 0;
      end else if (kind < 93) begin
        exponent = 255;
      end else if (kind < 96) begin
        exponent = $urandom_range(254, 250);
      end else begin
        exponent = -1;
      end
      if (exponent >= 0) begin
        value = value & ~(32'hFF << fraction_bits);
        value = value | (32'(exponent) << fraction_bits);
        if (exponent == 255 && $urandom_range(1) == 0) begin
          value = value & ~((32'd1 << fraction_bits) - 1);
        end
      end
      return value;
    endfunction

    function logic [255:0] random_beat(input bit format);
      logic [255:0] beat;
      logic [31:0]  value;
      if (format == 1'b0) begin
        for (int i = 0; i < 8; i++) begin
          beat[32*i +: 32] = random_value(23);
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          value = random_value(7);
          beat[16*i +: 16] = value[15:0];
        end
      end
      return beat;
    endfunction

    function logic [255:0] random_bits();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = $urandom();
      end
      return value;
    endfunction

    // ------------------------------------------------------------------
    // Arithmetic corner cases
    // ------------------------------------------------------------------

    // Values are FP32 words, or BF16 in the low 16 bits
    function logic [31:0] float_word(input bit sign, input int exponent, input longint fraction,
                                     input int fraction_bits);
      longint mask;
      mask = (64'd1 << fraction_bits) - 1;
      return (32'(sign) << (fraction_bits + 8)) | (32'(exponent & 8'hFF) << fraction_bits) | 32'(fraction & mask);
    endfunction

    function longint random_fraction(input int fraction_bits);
      longint value;
      value = longint'({$urandom(), $urandom()});
      return value & ((64'd1 << fraction_bits) - 1);
    endfunction

    // Low bits below bit count replaced by random ones
    function longint near_fraction(input longint fraction, input int count);
      longint mask;
      mask = (64'd1 << count) - 1;
      return (fraction & ~mask) | (random_fraction(count) & mask);
    endfunction

    // One zero, subnormal or normal operand of kind 7
    function logic [31:0] zero_class(input int choice, input int fraction_bits);
      case (choice)
        0: return float_word(1'b0, 0, 0, fraction_bits);
        1: return float_word(1'b1, 0, 0, fraction_bits);
        2: return float_word(1'b0, 0, random_fraction(fraction_bits) | 1, fraction_bits);
        3: return float_word(1'b1, 0, random_fraction(fraction_bits) | 1, fraction_bits);
        default: return float_word(1'($urandom_range(1)), $urandom_range(200, 20), random_fraction(fraction_bits),
                                   fraction_bits);
      endcase
    endfunction

    localparam int CORNER_KINDS = 16;

    // Operand pairs that cancel, carry, tie, flush, overflow or meet
    // specials. Near-path cases keep both exponents within one of each
    // other; far-path subtractions stay well above the subnormal range.
    function void corner_pair(input int kind, input int fraction_bits, output logic [31:0] a, output logic [31:0] b);
      longint      mask;
      longint      fa;
      longint      fb;
      int          exponent;
      int          distance;
      int          count;
      bit          sign;
      logic [31:0] swap;

      mask = (64'd1 << fraction_bits) - 1;
      sign = 1'($urandom_range(1));
      exponent = $urandom_range(190, 64);
      fa = random_fraction(fraction_bits);
      case (kind)
        // Same exponent, fractions apart in the last place only
        0: begin
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent, fa ^ 1, fraction_bits);
        end
        // Same exponent, a few low bits apart
        1: begin
          count = $urandom_range(5, 2);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent, near_fraction(fa, count), fraction_bits);
        end
        2: begin
          count = $urandom_range(2 * fraction_bits / 3 + 1, fraction_bits / 3 + 1);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent, near_fraction(fa, count), fraction_bits);
        end
        3: begin
          count = $urandom_range(fraction_bits);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent, near_fraction(fa, count), fraction_bits);
        end
        // Adjacent exponents, 1.0000x against 1.1111y of the next binade down
        4: begin
          count = $urandom_range(fraction_bits, 1);
          a = float_word(sign, exponent, random_fraction(count), fraction_bits);
          b = float_word(!sign, exponent - 1, mask & ~random_fraction(count), fraction_bits);
        end
        5: begin
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent - 1, random_fraction(fraction_bits), fraction_bits);
        end
        // Exact cancellation
        6: begin
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, exponent, fa, fraction_bits);
        end
        // Signed zeros and subnormals
        7: begin
          a = zero_class($urandom_range(4), fraction_bits);
          b = zero_class($urandom_range(3), fraction_bits);
        end
        // Carry out: renormalization by one place
        8: begin
          distance = $urandom_range(1);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(sign, exponent - distance, random_fraction(fraction_bits) | (distance ? mask : 0),
                         fraction_bits);
        end
        // Half a unit in the last place, exactly or just off, both signs
        9: begin
          distance = fraction_bits + 1 + $urandom_range(1);
          fb = ($urandom_range(2) == 0) ? 0 : random_fraction($urandom_range(fraction_bits, 1));
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(1'($urandom_range(1)), exponent - distance, fb, fraction_bits);
        end
        // Ties of short shifts
        10: begin
          distance = $urandom_range(3, 1);
          fb = random_fraction(fraction_bits);
          fb = (fb & ~((64'd1 << distance) - 1)) | (64'd1 << (distance - 1));
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(sign, exponent - distance, fb, fraction_bits);
        end
        // Cancellation below the normal range, flushed to zero
        11: begin
          exponent = $urandom_range(2, 1);
          count = $urandom_range(fraction_bits, 1);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(!sign, 1, near_fraction(fa, count), fraction_bits);
        end
        // Overflow, also through rounding
        12: begin
          a = float_word(sign, 254, mask & ~random_fraction(2), fraction_bits);
          if ($urandom_range(1) == 0) begin
            b = float_word(sign, $urandom_range(254, 252), random_fraction(fraction_bits), fraction_bits);
          end else begin
            b = float_word(sign, 254 - fraction_bits - 1, 0, fraction_bits);
          end
        end
        // Infinities and NaNs
        13: begin
          case ($urandom_range(3))
            0: a = float_word(sign, 255, 0, fraction_bits);
            1: a = float_word(sign, 255, random_fraction(fraction_bits) | 1, fraction_bits);
            default: a = float_word(sign, exponent, fa, fraction_bits);
          endcase
          case ($urandom_range(2))
            0: b = float_word(!sign, 255, 0, fraction_bits);
            1: b = float_word(sign, 255, 0, fraction_bits);
            default: b = float_word(1'($urandom_range(1)), 255, random_fraction(fraction_bits) | 1, fraction_bits);
          endcase
        end
        // Far path, any distance and sign
        14: begin
          distance = $urandom_range(fraction_bits + 6);
          a = float_word(sign, exponent, fa, fraction_bits);
          b = float_word(1'($urandom_range(1)), exponent - distance, random_fraction(fraction_bits), fraction_bits);
        end
        // Far subtraction that loses the leading place
        default: begin
          distance = $urandom_range(fraction_bits + 3, 2);
          a = float_word(sign, exponent, random_fraction($urandom_range(fraction_bits, 1)), fraction_bits);
          b = float_word(!sign, exponent - distance, random_fraction(fraction_bits), fraction_bits);
        end
      endcase
      if ($urandom_range(1) == 0) begin
        swap = a;
        a = b;
        b = swap;
      end
    endfunction

    // A third operand against the sum of the first two: its negation,
    // a near cancellation of it, half a unit of it, or a corner value
    function logic [31:0] corner_third(input int kind, input logic [31:0] sum, input int fraction_bits);
      logic [31:0] a;
      logic [31:0] b;
      int          exponent;
      bit          sign;
      longint      fraction;
      sign = sum[fraction_bits + 8];
      exponent = int'((sum >> fraction_bits) & 32'hFF);
      fraction = longint'(sum) & ((64'd1 << fraction_bits) - 1);
      if (exponent > fraction_bits + 2 && exponent < 255) begin
        case (kind % 4)
          0: return float_word(!sign, exponent, fraction, fraction_bits);
          1: return float_word(!sign, exponent, near_fraction(fraction, $urandom_range(fraction_bits, 1)),
                               fraction_bits);
          2: return float_word(1'($urandom_range(1)), exponent - fraction_bits - 1, 0, fraction_bits);
          default: ;
        endcase
      end
      corner_pair(kind, fraction_bits, a, b);
      return a;
    endfunction

    // The operand beats of one line; value p takes kind (p + rotation)
    function void corner_line(input bit format, input int rotation, input int operands,
                              ref logic [255:0] beats[$]);
      logic [255:0] first;
      logic [255:0] second;
      logic [255:0] third;
      logic [31:0]  a;
      logic [31:0]  b;
      logic [31:0]  sum;
      int           kind;
      for (int p = 0; p < (format ? 16 : 8); p++) begin
        kind = (p + rotation) % CORNER_KINDS;
        corner_pair(kind, format ? 7 : 23, a, b);
        sum = cfm_arithmetic::float_add(a, b, format ? 7 : 23);
        if (format) begin
          first[16*p +: 16] = a[15:0];
          second[16*p +: 16] = b[15:0];
          b = corner_third(kind, sum, 7);
          third[16*p +: 16] = b[15:0];
        end else begin
          first[32*p +: 32] = a;
          second[32*p +: 32] = b;
          third[32*p +: 32] = corner_third(kind, sum, 23);
        end
      end
      beats.delete();
      beats.push_back(first);
      beats.push_back(second);
      if (operands > 2) begin
        beats.push_back(third);
      end
    endfunction

    // ------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------

    function int pick_comm();
      return traffic_comms[$urandom_range(traffic_comms.size() - 1)];
    endfunction

    function int set_index(input logic [47:0] key);
      return cfm_layout::slice_of(key) * SETS + cfm_layout::set_of(key);
    endfunction

    function void unload_set(input logic [47:0] key);
      int index;
      index = set_index(key);
      if (set_load.exists(index) && set_load[index] > 0) begin
        set_load[index]--;
      end
    endfunction

    // A fresh key; slice and set are taken at random when negative. A
    // random key keeps off sets that hold a step or are reserved by a
    // directed case, so that background traffic never meets a full set:
    // there the outcome would hang on when a freed way shows.
    function logic [47:0] new_key(input int slice, input int set, input int comm);
      logic [47:0] key;
      int          key_slice;
      int          key_set;
      forever begin
        key = {$urandom(), $urandom()};
        key[7:0] = 8'(comm < 0 ? pick_comm() : comm);
        key_slice = cfm_layout::slice_of(key);
        key_set = cfm_layout::set_of(key);
        if (key_used.exists(key)) begin
          continue;
        end
        if (slice >= 0 && key_slice != slice) begin
          continue;
        end
        if (set >= 0 && key_set != set) begin
          continue;
        end
        if (slice < 0 && set < 0) begin
          if (set_load.exists(set_index(key)) && set_load[set_index(key)] > 0) begin
            continue;
          end
          if (model.set_used[key_slice][key_set] > 0) begin
            continue;
          end
          if (key_slice == avoid_slice && (avoid_set < 0 || key_set == avoid_set)) begin
            continue;
          end
        end
        key_used[key] = 1'b1;
        return key;
      end
    endfunction

    // A fresh key of the slice on a set that holds no entry and no planned
    // step. The set stays reserved until the caller clears the
    // reservations, so that keys picked before any of them is taken never
    // share a set.
    function logic [47:0] idle_key(input int slice, input int comm = -1);
      int set;
      do begin
        set = $urandom_range(SETS - 1);
      end while (model.set_used[slice][set] != 0 || set_reserved.exists(slice * SETS + set)
                 || (set_load.exists(slice * SETS + set) && set_load[slice * SETS + set] > 0));
      set_reserved[slice * SETS + set] = 1'b1;
      return new_key(slice, set, comm);
    endfunction

    // ------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------

    // A negative send count picks one at random within the send window
    function step_plan_t plan_step(input logic [47:0] key, input int fragments, input int operands,
                                   input bit format, input int send_count);
      step_plan_t plan;
      int         count;
      int         index;
      index = set_index(key);
      if (!set_load.exists(index)) begin
        set_load[index] = 0;
      end
      set_load[index]++;
      plan.key = key;
      plan.fragments = fragments;
      plan.operands = operands;
      plan.format = format;
      plan.tag = next_tag;
      next_tag = next_tag + 1;
      count = send_count;
      if (count < 0) begin
        count = $urandom_range(send_size < 15 ? send_size : 15);
      end
      if (count > send_size) begin
        count = send_size;
      end
      plan.send_count = count;
      plan.send_base = (send_first + $urandom_range(send_size - count)) % SEND_ENTRIES;
      return plan;
    endfunction

    function logic [127:0] plan_word(input step_plan_t plan);
      return cfm_fields::post_word(plan.key, plan.fragments, plan.operands, plan.format, plan.tag, plan.send_base,
                                   plan.send_count);
    endfunction

    function logic [31:0] fresh_tag();
      next_tag = next_tag + 1;
      return next_tag - 1;
    endfunction

    // ------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------

    // Reserved bits carry noise, which the design must ignore
    function int push_post(input logic [127:0] step, input longint after_beats = 0, input int delay = 0);
      post_item_t item;
      item.step = step;
      item.step[63:54] = 10'($urandom());
      item.step[127:110] = 18'($urandom());
      item.after_beats = after_beats;
      item.delay = delay;
      item.serial = post_serial;
      post_serial = post_serial + 1;
      post_queue.push_back(item);
      return item.serial;
    endfunction

    function int push_plan(input step_plan_t plan);
      return push_post(plan_word(plan));
    endfunction

    function void push_fragment(input logic [47:0] key, input int offset, input bit format,
                                input logic [255:0] data, input int guard, input int gap = 0);
      ingress_item_t item;
      item.header = cfm_fields::fragment_header(key, offset, format);
      item.header[63:52] = 12'($urandom());
      item.data = data;
      item.guard = guard;
      item.gap = gap;
      ingress_queue.push_back(item);
    endfunction

    function void push_random_fragment(input logic [47:0] key, input int offset, input bit format,
                                       input int guard);
      push_fragment(key, offset, format, random_beat(format), guard);
    endfunction

    function void push_step_fragments(input step_plan_t plan, input int order, input int guard);
      int offsets[$];
      int swap_index;
      int value;
      if (order == ORDER_LINES) begin
        for (int i = 0; i < plan.fragments; i++) begin
          for (int j = 0; j < plan.operands; j++) begin
            offsets.push_back(i);
          end
        end
      end else begin
        for (int j = 0; j < plan.operands; j++) begin
          for (int i = 0; i < plan.fragments; i++) begin
            offsets.push_back(i);
          end
        end
      end
      if (order == ORDER_SHUFFLED) begin
        for (int i = offsets.size() - 1; i > 0; i--) begin
          swap_index = $urandom_range(i);
          value = offsets[i];
          offsets[i] = offsets[swap_index];
          offsets[swap_index] = value;
        end
      end
      foreach (offsets[i]) begin
        push_random_fragment(plan.key, offsets[i], plan.format, guard);
      end
    endfunction

    // Posted steps on random keys, each post well ahead of its fragments
    function void queue_posted_steps(input int count, input bit format_mix, input int max_operands);
      step_plan_t plan;
      int         serial;
      bit         format;
      for (int i = 0; i < count; i++) begin
        format = format_mix ? 1'($urandom_range(1)) : 1'b0;
        plan = plan_step(new_key(-1, -1, -1), $urandom_range(8, 1), $urandom_range(max_operands, 1), format, -1);
        serial = push_plan(plan);
        push_step_fragments(plan, $urandom_range(2), serial);
      end
    endfunction

    // A guarded beat waits until its post has had time to act
    function bit guard_open(input int serial, input longint cycle);
      if (serial < 0) begin
        return 1'b1;
      end
      if (!post_accepted_at.exists(serial)) begin
        return 1'b0;
      end
      return cycle >= post_accepted_at[serial] + longint'(post_lead);
    endfunction

    // Drops what is not yet offered; a beat on the port stays until taken
    function void trim_queues(input bit ingress_offered, input bit post_offered);
      while (ingress_queue.size() > (ingress_offered ? 1 : 0)) begin
        void'(ingress_queue.pop_back());
      end
      while (post_queue.size() > (post_offered ? 1 : 0)) begin
        void'(post_queue.pop_back());
      end
      foreach (ingress_queue[i]) begin
        ingress_queue[i].guard = -1;
      end
    endfunction

  endclass

endpackage
