// ======================================================================
// cfm_sram_models.sv
// SRAM macro models with an injectable stuck bit
// ======================================================================

// The kit's fakeram models OR each write into the old word, so March C-
// cannot pass on them. These write the whole word, return the old word on
// a write cycle as the kit's do, and leave rd_out unknown while ce_in is
// low. A stuck cell is put into the one instance whose hierarchical name
// ends in the +sram_fault=NAME plusarg (dots or slashes between levels),
// at +sram_fault_word and +sram_fault_bit, stuck at +sram_fault_value.

`define CFM_SRAM(name, bits)                                              \
module name (rd_out, addr_in, we_in, wd_in, clk, ce_in);                 \
  output reg [bits-1:0] rd_out;                                          \
  input      [7:0]      addr_in;                                         \
  input                 we_in;                                           \
  input      [bits-1:0] wd_in;                                           \
  input                 clk;                                             \
  input                 ce_in;                                           \
                                                                         \
  reg    [bits-1:0] memory [0:255];                                      \
  reg                stuck;                                              \
  integer            stuck_word;                                         \
  integer            stuck_bit;                                          \
  integer            stuck_value;                                        \
  string             target;                                             \
  string             here;                                               \
  integer            accesses;                                           \
                                                                         \
  function automatic string levels(input string text);                   \
    string result;                                                       \
    result = text;                                                       \
    for (int i = 0; i < result.len(); i++) begin                         \
      if (result[i] == "/") result[i] = ".";                             \
      if (result[i] == 8'h5c || result[i] == " ") result[i] = ".";      \
    end                                                                  \
    return result;                                                       \
  endfunction                                                            \
                                                                         \
  function automatic bit ends_with(input string text, input string tail); \
    if (tail.len() == 0 || tail.len() > text.len()) return 1'b0;         \
    if (tail.len() < text.len() && text[text.len() - tail.len() - 1] != ".") \
      return 1'b0;                                                       \
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail; \
  endfunction                                                            \
                                                                         \
  function automatic [bits-1:0] forced(input [bits-1:0] word,            \
                                       input [7:0] address);             \
    forced = word;                                                       \
    if (stuck && address == stuck_word[7:0])                             \
      forced[stuck_bit] = stuck_value[0];                                \
  endfunction                                                            \
                                                                         \
  initial begin                                                          \
    accesses = 0;                                                        \
    stuck = 1'b0;                                                        \
    stuck_word = 8'h5a;                                                  \
    stuck_bit = 3;                                                       \
    stuck_value = 1;                                                     \
    here = levels($sformatf("%m"));                                      \
    if ($value$plusargs("sram_fault=%s", target)) begin                  \
      stuck = ends_with(here, levels(target));                           \
      void'($value$plusargs("sram_fault_word=%d", stuck_word));          \
      void'($value$plusargs("sram_fault_bit=%d", stuck_bit));            \
      void'($value$plusargs("sram_fault_value=%d", stuck_value));        \
      if (stuck)                                                         \
        $display("sram model: %s bit %0d of word %0d stuck at %0d",      \
                 here, stuck_bit, stuck_word, stuck_value);              \
    end                                                                  \
  end                                                                    \
                                                                         \
  always @(posedge clk) begin                                            \
    if (ce_in) begin                                                     \
      accesses = accesses + 1;                                           \
      if (we_in)                                                         \
        memory[addr_in] <= wd_in;                                        \
      rd_out <= forced(memory[addr_in], addr_in);                        \
    end else begin                                                       \
      rd_out <= {bits{1'bx}};                                            \
    end                                                                  \
  end                                                                    \
                                                                         \
  final                                                                  \
    $display("sram model: %s accesses %0d", here, accesses);             \
endmodule

`CFM_SRAM(fakeram_256x64, 64)
`CFM_SRAM(fakeram_256x128, 128)

`undef CFM_SRAM
