// ======================================================================
// cfm_top_hash.sv
// CRC-10 key hash for slice and set
// ======================================================================

module cfm_top_hash
  import cfm_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [1:0]       slice,
  output logic [7:0]       set
);

  localparam logic [9:0] POLYNOMIAL = 10'h233;

  logic [9:0] crc;
  logic       feedback;

  // Serial CRC, key bit 47 first, unrolled into an XOR network
  always_comb begin
    crc      = '0;
    feedback = 1'b0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = crc[9] ^ key[i];
      crc      = {crc[8:0], 1'b0};
      if (feedback) begin
        crc = crc ^ POLYNOMIAL;
      end
    end
  end

  assign slice = crc[9:8];
  assign set   = crc[7:0];

endmodule
