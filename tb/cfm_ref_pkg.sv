// ======================================================================
// cfm_ref_pkg.sv
// Reference model of the matcher at its ports
// ======================================================================

package cfm_ref_pkg;

  // ====================================================================
  // Constants of the interface
  // ====================================================================

  // Output kinds
  localparam logic [3:0] KIND_RESULT     = 4'd0;
  localparam logic [3:0] KIND_SPILL_FRAG = 4'd1;
  localparam logic [3:0] KIND_SPILL_LINE = 4'd2;

  // Spill reasons
  localparam int REASON_NO_WAY     = 1;
  localparam int REASON_NO_SLOT    = 2;
  localparam int REASON_CANCELLED  = 3;
  localparam int REASON_OFFSET     = 4;
  localparam int REASON_SURPLUS    = 5;
  localparam int REASON_FORMAT     = 6;
  localparam int REASON_NO_CONTEXT = 7;

  // Spilled line causes
  localparam int CAUSE_EVICTED   = 0;
  localparam int CAUSE_CANCELLED = 1;
  localparam int CAUSE_FORMAT    = 2;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_SPILL_COUNT    = 12'h010;
  localparam logic [11:0] REG_EVICT_COUNT    = 12'h014;
  localparam logic [11:0] REG_REJECT_COUNT   = 12'h018;
  localparam logic [11:0] REG_CMD_MISS_COUNT = 12'h01C;
  localparam logic [11:0] REG_DONE_COUNT     = 12'h020;
  localparam logic [11:0] REG_CREDITS        = 12'h024;
  localparam logic [11:0] REG_CMD_KEY_LO     = 12'h040;
  localparam logic [11:0] REG_CMD_KEY_HI     = 12'h044;
  localparam logic [11:0] REG_CMD            = 12'h048;
  localparam logic [11:0] REG_CTX_INDEX      = 12'h080;
  localparam logic [11:0] REG_CTX_DATA_LO    = 12'h084;
  localparam logic [11:0] REG_CTX_DATA_HI    = 12'h088;
  localparam logic [11:0] REG_CTX_CMD        = 12'h08C;
  localparam logic [11:0] REG_SEND_INDEX     = 12'h0C0;
  localparam logic [11:0] REG_SEND_DATA_LO   = 12'h0C4;
  localparam logic [11:0] REG_SEND_DATA_HI   = 12'h0C8;
  localparam logic [11:0] REG_SEND_CMD       = 12'h0CC;

  localparam logic [31:0] AHB_ID_VALUE = 32'hCF40_0100;

  // Commands
  localparam int COMMAND_CANCEL  = 0;
  localparam int COMMAND_RELEASE = 1;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h10C3_F0B3;

  // Sizes
  localparam int SLICES       = 4;
  localparam int SETS         = 256;
  localparam int SLOTS        = 32;
  localparam int SEND_ENTRIES = 1024;
  localparam int MAX_CREDITS  = 16;

  // ====================================================================
  // Hash
  // ====================================================================

  // Static methods, so that Verilator calls them rather than inlining a
  // copy at every use
  class cfm_layout;

    static function logic [9:0] key_hash(input logic [47:0] key);
      logic [9:0] crc;
      logic       feedback;
      crc = '0;
      for (int i = 47; i >= 0; i--) begin
        feedback = crc[9] ^ key[i];
        crc = {crc[8:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 10'h233;
        end
      end
      return crc;
    endfunction

    static function int slice_of(input logic [47:0] key);
      logic [9:0] hash;
      hash = cfm_layout::key_hash(key);
      return int'(hash[9:8]);
    endfunction

    static function int set_of(input logic [47:0] key);
      logic [9:0] hash;
      hash = cfm_layout::key_hash(key);
      return int'(hash[7:0]);
    endfunction

  endclass

  // ====================================================================
  // Arithmetic
  // ====================================================================

  class cfm_arithmetic;

    // One addition of FP32 (23 fraction bits) or BF16 (7 fraction bits)
    // held in the low bits of a word. Three bits below the significand
    // carry guard, round and sticky.
    static function logic [31:0] float_add(input logic [31:0] a, input logic [31:0] b, input int fraction_bits);
      longint      fraction_mask;
      logic [31:0] quiet_nan;
      bit          sign_a;
      bit          sign_b;
      int          exponent_a;
      int          exponent_b;
      longint      fraction_a;
      longint      fraction_b;
      longint      significand_a;
      longint      significand_b;
      longint      aligned;
      longint      total;
      longint      swap_value;
      int          swap_exponent;
      bit          swap_sign;
      int          distance;
      int          exponent;
      bit          sign;
      bit          guard;
      bit          lsb;
      bit          rest;
      logic [31:0] packed_result;

      fraction_mask = (64'd1 << fraction_bits) - 1;
      quiet_nan = (fraction_bits == 23) ? 32'h7FC0_0000 : 32'h0000_7FC0;
      sign_a = a[fraction_bits + 8];
      sign_b = b[fraction_bits + 8];
      exponent_a = int'((a >> fraction_bits) & 32'hFF);
      exponent_b = int'((b >> fraction_bits) & 32'hFF);
      fraction_a = longint'(a) & fraction_mask;
      fraction_b = longint'(b) & fraction_mask;

      // NaN and infinity
      if ((exponent_a == 255 && fraction_a != 0) || (exponent_b == 255 && fraction_b != 0)) begin
        return quiet_nan;
      end
      if (exponent_a == 255 && exponent_b == 255) begin
        return (sign_a == sign_b) ? a : quiet_nan;
      end
      if (exponent_a == 255) begin
        return a;
      end
      if (exponent_b == 255) begin
        return b;
      end

      // Zero and flushed subnormal inputs
      if (exponent_a == 0 && exponent_b == 0) begin
        return 32'(sign_a & sign_b) << (fraction_bits + 8);
      end
      if (exponent_a == 0) begin
        return b;
      end
      if (exponent_b == 0) begin
        return a;
      end

      // Larger magnitude first
      significand_a = ((64'd1 << fraction_bits) | fraction_a) << 3;
      significand_b = ((64'd1 << fraction_bits) | fraction_b) << 3;
      if (exponent_b > exponent_a || (exponent_b == exponent_a && fraction_b > fraction_a)) begin
        swap_value = significand_a;
        significand_a = significand_b;
        significand_b = swap_value;
        swap_exponent = exponent_a;
        exponent_a = exponent_b;
        exponent_b = swap_exponent;
        swap_sign = sign_a;
        sign_a = sign_b;
        sign_b = swap_sign;
      end

      // Alignment with sticky bit
      distance = exponent_a - exponent_b;
      if (distance > fraction_bits + 4) begin
        aligned = 1;
      end else begin
        aligned = significand_b >> distance;
        if ((significand_b & ((64'd1 << distance) - 1)) != 0) begin
          aligned = aligned | 1;
        end
      end

      // Add or subtract
      exponent = exponent_a;
      sign = sign_a;
      if (sign_a == sign_b) begin
        total = significand_a + aligned;
        if ((total >> (fraction_bits + 4)) != 0) begin
          total = (total >> 1) | (total & 1);
          exponent = exponent + 1;
        end
      end else begin
        total = significand_a - aligned;
        if (total == 0) begin
          return 32'h0;
        end
        while ((total >> (fraction_bits + 3)) == 0) begin
          total = total << 1;
          exponent = exponent - 1;
        end
      end

      // Flush to zero below the normal range
      if (exponent <= 0) begin
        return 32'(sign) << (fraction_bits + 8);
      end

      // Round to nearest even
      lsb = total[3];
      guard = total[2];
      rest = total[1] | total[0];
      total = total >> 3;
      if (guard && (rest || lsb)) begin
        total = total + 1;
        if ((total >> (fraction_bits + 1)) != 0) begin
          total = total >> 1;
          exponent = exponent + 1;
        end
      end

      // Overflow to infinity
      if (exponent >= 255) begin
        return (32'(sign) << (fraction_bits + 8)) | (32'hFF << fraction_bits);
      end

      packed_result = (32'(sign) << (fraction_bits + 8)) | (32'(exponent) << fraction_bits) | 32'(total & fraction_mask);
      return packed_result;
    endfunction

    // One beat: eight FP32 values or sixteen BF16 values
    static function logic [255:0] beat_add(input logic [255:0] a, input logic [255:0] b, input bit format);
      logic [255:0] sum;
      logic [31:0]  value;
      if (format == 1'b0) begin
        for (int i = 0; i < 8; i++) begin
          sum[32*i +: 32] = cfm_arithmetic::float_add(a[32*i +: 32], b[32*i +: 32], 23);
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          value = cfm_arithmetic::float_add({16'h0, a[16*i +: 16]}, {16'h0, b[16*i +: 16]}, 7);
          sum[16*i +: 16] = value[15:0];
        end
      end
      return sum;
    endfunction

  endclass

  // ====================================================================
  // Field builders
  // ====================================================================

  class cfm_fields;

    static function logic [63:0] fragment_header(input logic [47:0] key, input int offset, input bit format);
      logic [63:0] header;
      header = '0;
      header[47:0] = key;
      header[50:48] = 3'(offset);
      header[51] = format;
      return header;
    endfunction

    static function logic [127:0] post_word(input logic [47:0] key, input int fragments, input int operands,
                                               input bit format, input logic [31:0] tag, input int send_base,
                                               input int send_count);
      logic [127:0] step;
      step = '0;
      step[47:0] = key;
      step[50:48] = 3'(fragments - 1);
      step[52:51] = 2'(operands - 1);
      step[53] = format;
      step[95:64] = tag;
      step[105:96] = 10'(send_base);
      step[109:106] = 4'(send_count);
      return step;
    endfunction

    static function logic [63:0] result_header(input logic [31:0] tag, input int offset, input bit format,
                                                  input bit last, input bit surplus);
      logic [63:0] header;
      header = '0;
      header[31:0] = tag;
      header[34:32] = 3'(offset);
      header[35] = format;
      header[36] = last;
      header[37] = surplus;
      header[63:60] = KIND_RESULT;
      return header;
    endfunction

    static function logic [63:0] spill_fragment_header(input logic [63:0] fragment, input int reason);
      logic [63:0] header;
      header = '0;
      header[51:0] = fragment[51:0];
      header[55:52] = 4'(reason);
      header[63:60] = KIND_SPILL_FRAG;
      return header;
    endfunction

    static function logic [63:0] spill_line_header(input logic [47:0] key, input int offset, input bit format,
                                                      input int count, input int cause);
      logic [63:0] header;
      header = '0;
      header[47:0] = key;
      header[50:48] = 3'(offset);
      header[51] = format;
      header[54:52] = 3'(count);
      header[56:55] = 2'(cause);
      header[63:60] = KIND_SPILL_LINE;
      return header;
    endfunction

    static function string beat_text(input logic [63:0] header);
      case (header[63:60])
        KIND_RESULT: return $sformatf("RESULT tag=%08h offset=%0d format=%0d last=%0d surplus=%0d",
                                      header[31:0], header[34:32], header[35], header[36], header[37]);
        KIND_SPILL_FRAG: return $sformatf("SPILL_FRAG key=%012h offset=%0d format=%0d reason=%0d",
                                          header[47:0], header[50:48], header[51], header[55:52]);
        KIND_SPILL_LINE: return $sformatf("SPILL_LINE key=%012h offset=%0d format=%0d count=%0d cause=%0d",
                                          header[47:0], header[50:48], header[51], header[54:52], header[56:55]);
        default: return $sformatf("kind %0d header=%016h", header[63:60], header);
      endcase
    endfunction

  endclass

  // ====================================================================
  // Expected beats
  // ====================================================================

  // A beat that the model expects. Beats of one group come from one
  // event; RESULT beats of a group keep offset order, spilled lines of a
  // group may leave in any order. Bits clear in care are not compared,
  // and a spilled fragment with care[55:52] clear takes any reason of
  // reasons.
  class expected_beat;
    int           group;
    logic [63:0]  header;
    logic [63:0]  care;
    logic [255:0] data;
    bit   [7:0]   reasons;
    logic [31:0]  tag;
  endclass

  class beat_queue;
    expected_beat items[$];
  endclass

  // One table entry with its way, its slot and its lines
  class step_entry;
    logic [47:0]  key;
    int           state;
    int           way;
    int           slot;
    bit           format;
    int           fragments;
    int           operands;
    logic [31:0]  tag;
    int           send_base;
    int           send_count;
    int           line_count[8];
    bit           line_left[8];
    logic [255:0] line_sum[8];
    bit           retiring;
  endclass

  localparam int STATE_PARKED    = 0;
  localparam int STATE_POSTED    = 1;
  localparam int STATE_CANCELLED = 2;

  // A post held in the block before its decision, cancelled or not
  typedef struct {
    logic [127:0] step;
    bit           cancelled;
  } held_post_t;

  // Outcome of a post's decision
  localparam int POST_DECIDED = 0;
  localparam int POST_WAITS   = 1;

  // ====================================================================
  // Model
  // ====================================================================

  // Requests are applied in the order in which the ports accepted them.
  // A new entry takes the lowest free way of its set and a new step the
  // lowest free slot, and a step is freed by the request that completes
  // it, as the protocol models fix.
  class cfm_reference;

    // Tables kept by firmware
    logic [63:0]  context_table[256];
    bit           context_known[256];
    logic [63:0]  send_table[SEND_ENTRIES];
    bit           send_known[SEND_ENTRIES];

    // Match state
    step_entry    entries[logic [47:0]];
    logic [47:0]  way_key[SLICES][SETS][2];
    bit           way_used[SLICES][SETS][2];
    logic [47:0]  slot_key[SLICES][SLOTS];
    bit           slot_used[SLICES][SLOTS];
    int           set_used[SLICES][SETS];
    int           slots_used[SLICES];

    // Keys whose retire the bench signals. A completed step of such a key
    // keeps its slot and entry until then, as it does in the slice while
    // its last line waits in the slice's output queue.
    bit           retire_held[logic [47:0]];

    // Posts that wait. The head of blocked_posts waits in its slice's post
    // register and the rest in the top's path behind it; each slice holds
    // one more in its waiting register.
    held_post_t   blocked_posts[$];
    held_post_t   waiting_post[SLICES];
    bit           waiting_full[SLICES];
    bit           retry_due[SLICES];

    // Expected output
    beat_queue    slice_expect[logic [47:0]];
    beat_queue    top_expect[logic [47:0]];
    logic [47:0]  tag_key[logic [31:0]];
    int           tag_base[logic [31:0]];
    int           tag_count[logic [31:0]];
    logic [63:0]  release_expect[$];
    logic [31:0]  release_tag[$];
    int           group_serial;
    int           beats_pending;

    // Fragments that read a context entry BIST overwrote: each may spill
    // NO_CONTEXT or park, and the bench keeps traffic off its set
    bit           tolerate_unknown_context;
    logic [63:0]  unknown_headers[$];
    logic [255:0] unknown_data[$];

    // Counters
    int unsigned  spill_count;
    int unsigned  evict_count;
    int unsigned  reject_count;
    int unsigned  miss_count;
    int unsigned  done_count;

    // Statistics
    int unsigned  results_seen;
    int unsigned  spills_seen;
    int unsigned  lines_seen;
    int unsigned  descriptors_seen;

    int           errors;

    function new();
      for (int i = 0; i < 256; i++) begin
        context_known[i] = 0;
        context_table[i] = '0;
      end
      for (int i = 0; i < SEND_ENTRIES; i++) begin
        send_known[i] = 0;
        send_table[i] = '0;
      end
      errors = 0;
      tolerate_unknown_context = 0;
      group_serial = 0;
      results_seen = 0;
      spills_seen = 0;
      lines_seen = 0;
      descriptors_seen = 0;
      clear_core();
    endfunction

    function void fail(input string text);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------
    // Core reset and tables
    // ------------------------------------------------------------------

    // Everything in the clk domain is lost. The SRAM tables keep their
    // contents, so their shadows stay.
    function void clear_core();
      entries.delete();
      retire_held.delete();
      for (int s = 0; s < SLICES; s++) begin
        slots_used[s] = 0;
        waiting_full[s] = 0;
        retry_due[s] = 0;
        for (int i = 0; i < SLOTS; i++) begin
          slot_used[s][i] = 0;
          slot_key[s][i] = '0;
        end
        for (int t = 0; t < SETS; t++) begin
          set_used[s][t] = 0;
          for (int w = 0; w < 2; w++) begin
            way_used[s][t][w] = 0;
            way_key[s][t][w] = '0;
          end
        end
      end
      blocked_posts.delete();
      slice_expect.delete();
      top_expect.delete();
      release_expect.delete();
      release_tag.delete();
      beats_pending = 0;
      spill_count = 0;
      evict_count = 0;
      reject_count = 0;
      miss_count = 0;
      done_count = 0;
    endfunction

    // BIST overwrites both tables
    function void forget_tables();
      for (int i = 0; i < 256; i++) begin
        context_known[i] = 0;
      end
      for (int i = 0; i < SEND_ENTRIES; i++) begin
        send_known[i] = 0;
      end
    endfunction

    function void write_context(input int index, input logic [63:0] value);
      context_table[index] = value;
      context_known[index] = 1;
    endfunction

    function void write_send(input int index, input logic [63:0] value);
      send_table[index % SEND_ENTRIES] = value;
      send_known[index % SEND_ENTRIES] = 1;
    endfunction

    // ------------------------------------------------------------------
    // Expectations
    // ------------------------------------------------------------------

    function int new_group();
      group_serial++;
      return group_serial;
    endfunction

    function void expect_slice_beat(input logic [47:0] key, input int group, input logic [63:0] header,
                                    input logic [255:0] data, input logic [63:0] care, input bit [7:0] reasons);
      expected_beat item;
      item = new();
      item.group = group;
      item.header = header;
      item.care = care;
      item.data = data;
      item.reasons = reasons;
      if (!slice_expect.exists(key)) begin
        slice_expect[key] = new();
      end
      slice_expect[key].items.push_back(item);
      beats_pending++;
    endfunction

    function void expect_top_beat(input logic [47:0] key, input logic [63:0] header, input logic [255:0] data);
      expected_beat item;
      item = new();
      item.group = new_group();
      item.header = header;
      item.care = '1;
      item.data = data;
      item.reasons = '0;
      if (!top_expect.exists(key)) begin
        top_expect[key] = new();
      end
      top_expect[key].items.push_back(item);
      beats_pending++;
    endfunction

    // A fragment spill with one or more allowed reasons
    function void expect_spill(input logic [63:0] fragment, input logic [255:0] data, input bit [7:0] reasons);
      logic [63:0] care;
      int          first;
      care = '1;
      first = 0;
      for (int r = 7; r >= 1; r--) begin
        if (reasons[r]) begin
          first = r;
        end
      end
      if (reasons != (8'd1 << first)) begin
        care[55:52] = 4'h0;
      end
      expect_slice_beat(fragment[47:0], new_group(), cfm_fields::spill_fragment_header(fragment, first), data, care,
                        reasons);
      spill_count++;
    endfunction

    // ------------------------------------------------------------------
    // Entries, ways and slots
    // ------------------------------------------------------------------

    function int free_way(input int slice, input int set);
      for (int w = 0; w < 2; w++) begin
        if (!way_used[slice][set][w]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int free_slot_number(input int slice);
      for (int i = 0; i < SLOTS; i++) begin
        if (!slot_used[slice][i]) begin
          return i;
        end
      end
      return -1;
    endfunction

    function step_entry add_entry(input logic [47:0] key, input int state, input bit format);
      step_entry entry;
      int        slice;
      int        set;
      slice = cfm_layout::slice_of(key);
      set = cfm_layout::set_of(key);
      entry = new();
      entry.key = key;
      entry.state = state;
      entry.format = format;
      entry.fragments = 0;
      entry.operands = 0;
      entry.tag = '0;
      entry.send_base = 0;
      entry.send_count = 0;
      entry.retiring = 0;
      for (int i = 0; i < 8; i++) begin
        entry.line_count[i] = 0;
        entry.line_left[i] = 0;
        entry.line_sum[i] = '0;
      end
      entry.way = free_way(slice, set);
      way_used[slice][set][entry.way] = 1;
      way_key[slice][set][entry.way] = key;
      set_used[slice][set]++;
      entries[key] = entry;

      // A cancelled entry holds a way and no slot
      entry.slot = -1;
      if (state != STATE_CANCELLED) begin
        entry.slot = free_slot_number(slice);
        slot_used[slice][entry.slot] = 1;
        slot_key[slice][entry.slot] = key;
        slots_used[slice]++;
      end
      return entry;
    endfunction

    function void free_slot(input step_entry entry);
      int slice;
      if (entry.slot < 0) begin
        return;
      end
      slice = cfm_layout::slice_of(entry.key);
      slot_used[slice][entry.slot] = 0;
      slots_used[slice]--;
      entry.slot = -1;
    endfunction

    function void free_entry(input step_entry entry);
      int slice;
      int set;
      slice = cfm_layout::slice_of(entry.key);
      set = cfm_layout::set_of(entry.key);
      way_used[slice][set][entry.way] = 0;
      set_used[slice][set]--;
      entries.delete(entry.key);
    endfunction

    function void take_post_fields(input step_entry entry, input logic [127:0] step);
      entry.state = STATE_POSTED;
      entry.fragments = int'(step[50:48]) + 1;
      entry.operands = int'(step[52:51]) + 1;
      entry.tag = step[95:64];
      entry.send_base = int'(step[105:96]);
      entry.send_count = int'(step[109:106]);
      tag_key[entry.tag] = entry.key;
      tag_base[entry.tag] = entry.send_base;
      tag_count[entry.tag] = entry.send_count;
    endfunction

    function void clear_line(input step_entry entry, input int offset);
      entry.line_count[offset] = 0;
      entry.line_sum[offset] = '0;
    endfunction

    // The format of a line spilled because the post changed the format is
    // taken as free: the line holds operands of the old format
    function void spill_line(input step_entry entry, input int group, input int offset, input int cause);
      logic [63:0] care;
      care = '1;
      if (cause == CAUSE_FORMAT) begin
        care[51] = 1'b0;
      end
      expect_slice_beat(entry.key, group,
                        cfm_fields::spill_line_header(entry.key, offset, entry.format, entry.line_count[offset],
                                                      cause),
                        entry.line_sum[offset], care, '0);
      clear_line(entry, offset);
    endfunction

    function void spill_held_lines(input step_entry entry, input int cause);
      int group;
      group = new_group();
      for (int i = 0; i < 8; i++) begin
        if (entry.line_count[i] > 0) begin
          spill_line(entry, group, i, cause);
        end
      end
    endfunction

    function void evict(input step_entry entry);
      spill_held_lines(entry, CAUSE_EVICTED);
      evict_count++;
      free_slot(entry);
      free_entry(entry);
    endfunction

    function bit complete(input step_entry entry);
      for (int i = 0; i < entry.fragments; i++) begin
        if (!entry.line_left[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Whether leaving this line completes the step
    function bit complete_after(input step_entry entry, input int offset);
      for (int i = 0; i < entry.fragments; i++) begin
        if (i != offset && !entry.line_left[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // The retire frees a way and a slot, so the slice's waiting post is
    // decided again
    function void finish_step(input step_entry entry);
      done_count++;
      if (retire_held.exists(entry.key)) begin
        entry.retiring = 1;
        return;
      end
      retry_due[cfm_layout::slice_of(entry.key)] = 1;
      free_slot(entry);
      free_entry(entry);
    endfunction

    // The retire of a held step. A step cancelled after its last line
    // left keeps its cancelled entry until the release.
    function void retire(input logic [47:0] key);
      step_entry entry;
      retire_held.delete(key);
      if (!entries.exists(key) || !entries[key].retiring) begin
        fail($sformatf("key %012h: retire signalled for a step that has not completed", key));
        return;
      end
      entry = entries[key];
      entry.retiring = 0;
      retry_due[cfm_layout::slice_of(key)] = 1;
      free_slot(entry);
      if (entry.state != STATE_CANCELLED) begin
        free_entry(entry);
      end
      process_retries();
    endfunction

    // A line of a posted step leaves as a RESULT
    function void emit_result(input step_entry entry, input int group, input int offset, input bit last);
      logic [63:0] header;
      header = cfm_fields::result_header(entry.tag, offset, entry.format, last,
                                         entry.line_count[offset] > entry.operands);
      expect_slice_beat(entry.key, group, header, entry.line_sum[offset], '1, '0);
      entry.line_left[offset] = 1;
      clear_line(entry, offset);
    endfunction

    function void combine(input step_entry entry, input int offset, input logic [255:0] data);
      if (entry.line_count[offset] == 0) begin
        entry.line_sum[offset] = data;
      end else begin
        entry.line_sum[offset] = cfm_arithmetic::beat_add(entry.line_sum[offset], data, entry.format);
      end
      if (entry.line_count[offset] < 7) begin
        entry.line_count[offset]++;
      end
    endfunction

    // ------------------------------------------------------------------
    // Fragment accepted on ingress
    // ------------------------------------------------------------------

    function void fragment(input logic [63:0] header, input logic [255:0] data);
      logic [47:0] key;
      int          offset;
      bit          format;
      int          comm;
      int          slice;
      int          set;
      bit [7:0]    reasons;
      step_entry   entry;

      key = header[47:0];
      offset = int'(header[50:48]);
      format = header[51];
      comm = int'(key[7:0]);
      slice = cfm_layout::slice_of(key);
      set = cfm_layout::set_of(key);

      // Context check at the top
      if (!context_known[comm]) begin
        if (tolerate_unknown_context) begin
          unknown_headers.push_back(header);
          unknown_data.push_back(data);
        end else begin
          fail($sformatf("testbench sent a fragment of communicator %0d, whose context entry it never wrote", comm));
        end
        return;
      end
      if (!context_table[comm][0]) begin
        expect_top_beat(key, cfm_fields::spill_fragment_header(header, REASON_NO_CONTEXT), data);
        spill_count++;
        return;
      end

      // Hit. Where more than one spill reason applies the order of the
      // checks is open, so each of them is taken.
      reasons = '0;
      if (entries.exists(key)) begin
        entry = entries[key];
        if (entry.state == STATE_CANCELLED) begin
          reasons[REASON_CANCELLED] = 1;
        end else if (entry.state == STATE_PARKED) begin
          if (format != entry.format) begin
            reasons[REASON_FORMAT] = 1;
          end
        end else begin
          if (format != entry.format) begin
            reasons[REASON_FORMAT] = 1;
          end
          if (offset >= entry.fragments) begin
            reasons[REASON_OFFSET] = 1;
          end else if (entry.line_left[offset]) begin
            reasons[REASON_SURPLUS] = 1;
          end
        end
        if (reasons != 0) begin
          expect_spill(header, data, reasons);
          return;
        end
        combine(entry, offset, data);
        if (entry.state == STATE_POSTED && entry.line_count[offset] == entry.operands) begin
          emit_result(entry, new_group(), offset, complete_after(entry, offset));
          if (complete(entry)) begin
            finish_step(entry);
            process_retries();
          end
        end
        return;
      end

      // Miss: NO_WAY where neither a way nor a slot is free
      if (set_used[slice][set] >= 2) begin
        expect_spill(header, data, 8'd1 << REASON_NO_WAY);
        return;
      end
      if (slots_used[slice] >= SLOTS) begin
        expect_spill(header, data, 8'd1 << REASON_NO_SLOT);
        return;
      end
      entry = add_entry(key, STATE_PARKED, format);
      combine(entry, offset, data);
    endfunction

    // ------------------------------------------------------------------
    // Post accepted on the post port
    // ------------------------------------------------------------------

    // A post that must wait moves into its slice's waiting register. If
    // that is full, it waits in the slice's post register, and the top
    // offers no post to any slice until it moves on.
    function void post(input logic [127:0] step);
      held_post_t held;
      held.step = step;
      held.cancelled = 0;
      blocked_posts.push_back(held);
      advance_posts();
      process_retries();
    endfunction

    // STATUS bit 2
    function bit post_waiting();
      if (blocked_posts.size() != 0) begin
        return 1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (waiting_full[s]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A second waiting post in one slice stops the top's post path
    function bit path_blocked();
      return blocked_posts.size() != 0;
    endfunction

    function bit waiting_in(input int slice);
      return waiting_full[slice];
    endfunction

    // Decides the posts at the head of the path until one has to stay in
    // its slice's post register
    function void advance_posts();
      int slice;
      while (blocked_posts.size() != 0) begin
        if (try_post(blocked_posts[0].step, blocked_posts[0].cancelled) == POST_WAITS) begin
          slice = cfm_layout::slice_of(blocked_posts[0].step[47:0]);
          if (waiting_full[slice]) begin
            return;
          end
          waiting_post[slice] = blocked_posts[0];
          waiting_full[slice] = 1;
        end
        void'(blocked_posts.pop_front());
      end
    endfunction

    // After a decision that can free a way or a slot: the waiting post
    // first, then the post register's post, then the path behind it
    function void process_retries();
      bit again;
      do begin
        again = 0;
        for (int s = 0; s < SLICES; s++) begin
          if (retry_due[s]) begin
            retry_due[s] = 0;
            again = 1;
            if (waiting_full[s] && try_post(waiting_post[s].step, waiting_post[s].cancelled) != POST_WAITS) begin
              waiting_full[s] = 0;
            end
            if (blocked_posts.size() != 0 && cfm_layout::slice_of(blocked_posts[0].step[47:0]) == s) begin
              advance_posts();
            end
          end
        end
      end while (again);
    endfunction

    // The parked step that a post without a way or slot evicts, or null
    // when the post has to wait. A cancelled post needs no slot.
    function step_entry victim(input int slice, input int set, input bit cancelled);
      step_entry entry;
      if (set_used[slice][set] >= 2) begin
        for (int w = 0; w < 2; w++) begin
          entry = entries[way_key[slice][set][w]];
          if (entry.state == STATE_PARKED) begin
            return entry;
          end
        end
        return null;
      end
      if (cancelled) begin
        return null;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_used[slice][i] && entries.exists(slot_key[slice][i])) begin
          entry = entries[slot_key[slice][i]];
          if (entry.state == STATE_PARKED) begin
            return entry;
          end
        end
      end
      return null;
    endfunction

    // A cancel that hits a posted or parked step. A step whose last line
    // has left keeps its slot until its retire.
    function void cancel_entry(input step_entry entry);
      spill_held_lines(entry, CAUSE_CANCELLED);
      entry.state = STATE_CANCELLED;
      if (!entry.retiring) begin
        free_slot(entry);
      end
    endfunction

    // One decision of a post. A post cancelled while held enters as a
    // cancelled entry: it cancels a parked step of its key, or takes a way
    // with no slot.
    function int try_post(input logic [127:0] step, input bit cancelled);
      logic [47:0] key;
      int          slice;
      int          set;
      bit          format;
      step_entry   entry;
      step_entry   evicted;
      int          group;
      int          last_offset;

      key = step[47:0];
      slice = cfm_layout::slice_of(key);
      set = cfm_layout::set_of(key);
      format = step[53];

      // Hit
      if (entries.exists(key)) begin
        entry = entries[key];
        // A cancelled post that meets a cancelled entry is dropped, since
        // the cancel that marked it may have made that entry
        if (entry.state == STATE_CANCELLED && cancelled) begin
          return POST_DECIDED;
        end
        if (entry.state != STATE_PARKED) begin
          reject_count++;
          return POST_DECIDED;
        end
        if (cancelled) begin
          cancel_entry(entry);
          retry_due[slice] = 1;
          return POST_DECIDED;
        end
        take_post_fields(entry, step);
        if (format != entry.format) begin
          spill_held_lines(entry, CAUSE_FORMAT);
          entry.format = format;
          return POST_DECIDED;
        end
        group = new_group();
        last_offset = -1;
        for (int i = 0; i < 8; i++) begin
          if (entry.line_count[i] > 0) begin
            if (i >= entry.fragments) begin
              spill_line(entry, group, i, CAUSE_EVICTED);
            end else if (entry.line_count[i] >= entry.operands) begin
              last_offset = i;
            end
          end
        end
        for (int i = 0; i < entry.fragments; i++) begin
          if (entry.line_count[i] >= entry.operands) begin
            emit_result(entry, group, i, complete_after(entry, i) && i == last_offset);
          end
        end
        if (complete(entry)) begin
          finish_step(entry);
        end
        return POST_DECIDED;
      end

      // Miss, with an eviction where no way or no slot is free
      if (set_used[slice][set] >= 2 || (!cancelled && slots_used[slice] >= SLOTS)) begin
        evicted = victim(slice, set, cancelled);
        if (evicted == null) begin
          return POST_WAITS;
        end
        evict(evicted);
      end
      if (cancelled) begin
        void'(add_entry(key, STATE_CANCELLED, format));
        return POST_DECIDED;
      end
      entry = add_entry(key, STATE_POSTED, format);
      take_post_fields(entry, step);
      return POST_DECIDED;
    endfunction

    // ------------------------------------------------------------------
    // Cancel and release through CMD
    // ------------------------------------------------------------------

    // A command acts on every match of its key at once: the posts held
    // in the path, the post register and the waiting register, and the
    // table entry. A cancel marks a held post that is not yet cancelled
    // and a release drops a cancelled one. Only a command that acts on
    // nothing is a miss.
    function void command(input int kind, input logic [47:0] key);
      int slice;
      bit release_op;
      bit acted;
      bit head_dropped;

      slice = cfm_layout::slice_of(key);
      release_op = (kind == COMMAND_RELEASE);
      acted = 0;
      head_dropped = 0;
      retry_due[slice] = 1;

      // Held posts
      for (int i = blocked_posts.size() - 1; i >= 0; i--) begin
        if (blocked_posts[i].step[47:0] == key && blocked_posts[i].cancelled == release_op) begin
          acted = 1;
          if (release_op) begin
            blocked_posts.delete(i);
            head_dropped |= (i == 0);
          end else begin
            blocked_posts[i].cancelled = 1;
          end
        end
      end
      if (waiting_full[slice] && waiting_post[slice].step[47:0] == key
          && waiting_post[slice].cancelled == release_op) begin
        acted = 1;
        if (release_op) begin
          waiting_full[slice] = 0;
        end else begin
          waiting_post[slice].cancelled = 1;
        end
      end

      // Table entry
      if (entries.exists(key)) begin
        if (!release_op && entries[key].state != STATE_CANCELLED) begin
          acted = 1;
          cancel_entry(entries[key]);
        end else if (release_op && entries[key].state == STATE_CANCELLED) begin
          acted = 1;
          free_entry(entries[key]);
        end
      end

      if (!acted) begin
        miss_count++;
      end
      if (head_dropped) begin
        advance_posts();
      end
      process_retries();
    endfunction

    // ------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------

    function bit beat_matches(input expected_beat item, input logic [63:0] header, input logic [255:0] data);
      if (((header ^ item.header) & item.care) != 0) begin
        return 0;
      end
      if (item.care[55:52] == 4'h0 && (header[55:52] > 4'd7 || !item.reasons[header[55:52]])) begin
        return 0;
      end
      return data == item.data;
    endfunction

    // Takes the beat from the head group of its key
    function bit take_beat(input beat_queue queue, input logic [63:0] header, input logic [255:0] data);
      int group;
      bit result_before;
      if (queue == null || queue.items.size() == 0) begin
        return 0;
      end
      group = queue.items[0].group;
      result_before = 0;
      for (int i = 0; i < queue.items.size() && queue.items[i].group == group; i++) begin
        if (header[63:60] == KIND_RESULT && queue.items[i].header[63:60] == KIND_RESULT && result_before) begin
          return 0;
        end
        if (beat_matches(queue.items[i], header, data)) begin
          queue.items.delete(i);
          beats_pending--;
          return 1;
        end
        if (queue.items[i].header[63:60] == KIND_RESULT) begin
          result_before = 1;
        end
      end
      return 0;
    endfunction

    function string expected_text(input beat_queue queue);
      if (queue == null || queue.items.size() == 0) begin
        return "nothing for this key";
      end
      return $sformatf("%s (data %064h)", cfm_fields::beat_text(queue.items[0].header), queue.items[0].data);
    endfunction

    // A beat accepted on out
    function void output_beat(input logic [63:0] header, input logic [255:0] data);
      logic [47:0] key;
      beat_queue   queue;

      case (header[63:60])
        KIND_RESULT: begin
          results_seen++;
          if (!tag_key.exists(header[31:0])) begin
            overtaken(header[31:0]);
          end
          if (!tag_key.exists(header[31:0])) begin
            fail($sformatf("unexpected %s: no post taken so far carries this tag", cfm_fields::beat_text(header)));
            return;
          end
          key = tag_key[header[31:0]];
        end
        KIND_SPILL_FRAG: begin
          spills_seen++;
          key = header[47:0];
        end
        KIND_SPILL_LINE: begin
          lines_seen++;
          key = header[47:0];
        end
        default: begin
          fail($sformatf("output beat of unknown kind: header %016h", header));
          return;
        end
      endcase

      // Spills from the top
      if (header[63:60] == KIND_SPILL_FRAG && header[55:52] == 4'(REASON_NO_CONTEXT)) begin
        queue = top_expect.exists(key) ? top_expect[key] : null;
        if (queue != null && queue.items.size() != 0 && beat_matches(queue.items[0], header, data)) begin
          void'(queue.items.pop_front());
          beats_pending--;
          return;
        end
        foreach (unknown_headers[i]) begin
          if (header == cfm_fields::spill_fragment_header(unknown_headers[i], REASON_NO_CONTEXT)
              && data == unknown_data[i]) begin
            unknown_headers.delete(i);
            unknown_data.delete(i);
            spill_count++;
            return;
          end
        end
        fail($sformatf("unexpected %s data %064h; expected %s", cfm_fields::beat_text(header), data,
                       expected_text(queue)));
        return;
      end

      queue = slice_expect.exists(key) ? slice_expect[key] : null;
      if (!take_beat(queue, header, data)) begin
        fail($sformatf("key %012h: unexpected %s data %064h; expected %s", key, cfm_fields::beat_text(header), data,
                       expected_text(queue)));
        return;
      end

      // Completion record
      if (header[63:60] == KIND_RESULT && header[36]) begin
        for (int i = 0; i < tag_count[header[31:0]]; i++) begin
          if (!send_known[(tag_base[header[31:0]] + i) % SEND_ENTRIES]) begin
            fail($sformatf("testbench posted tag %08h listing send entry %0d, which it never wrote", header[31:0],
                           (tag_base[header[31:0]] + i) % SEND_ENTRIES));
          end
          release_expect.push_back(send_table[(tag_base[header[31:0]] + i) % SEND_ENTRIES]);
          release_tag.push_back(header[31:0]);
        end
      end
    endfunction

    // A RESULT whose post still waits in the model: the post went in
    // before the model let it. That is reported once, and the post is then
    // applied, so that the checks behind it stay meaningful.
    function void overtaken(input logic [31:0] tag);
      logic [127:0] step;
      bit           found;
      found = 0;
      foreach (blocked_posts[i]) begin
        if (!found && blocked_posts[i].step[95:64] == tag) begin
          step = blocked_posts[i].step;
          blocked_posts.delete(i);
          found = 1;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!found && waiting_full[s] && waiting_post[s].step[95:64] == tag) begin
          step = waiting_post[s].step;
          waiting_full[s] = 0;
          found = 1;
        end
      end
      if (!found) begin
        return;
      end
      fail($sformatf("post of key %012h (slice %0d) acted while the model still held it waiting", step[47:0],
                     cfm_layout::slice_of(step[47:0])));
      if (try_post(step, 0) == POST_WAITS) begin
        fail("the post that went in early could not be applied in the model");
      end
    endfunction

    // A descriptor on rel_desc
    function void descriptor(input logic [63:0] value);
      logic [31:0] tag;
      descriptors_seen++;
      if (release_expect.size() == 0) begin
        fail($sformatf("descriptor %016h left with no completed step waiting for it", value));
        return;
      end
      tag = release_tag.pop_front();
      if (value != release_expect[0]) begin
        fail($sformatf("descriptor %016h of tag %08h, expected %016h", value, tag, release_expect[0]));
      end
      void'(release_expect.pop_front());
    endfunction

    // Nothing left to come out
    function bit quiet();
      return beats_pending == 0 && release_expect.size() == 0;
    endfunction

    // After a miss has been reported, the beats still expected are
    // dropped, so that the parts of a test that follow judge afresh
    function void forget_pending();
      slice_expect.delete();
      top_expect.delete();
      release_expect.delete();
      release_tag.delete();
      beats_pending = 0;
    endfunction

    function void report_pending();
      foreach (slice_expect[k]) begin
        if (slice_expect[k].items.size() != 0) begin
          fail($sformatf("key %012h: %0d beats never came, first %s", k, slice_expect[k].items.size(),
                         expected_text(slice_expect[k])));
        end
      end
      foreach (top_expect[k]) begin
        if (top_expect[k].items.size() != 0) begin
          fail($sformatf("key %012h: %0d spills from the top never came", k, top_expect[k].items.size()));
        end
      end
      if (release_expect.size() != 0) begin
        fail($sformatf("%0d descriptors never came, first %016h of tag %08h", release_expect.size(),
                       release_expect[0], release_tag[0]));
      end
    endfunction

  endclass

endpackage
