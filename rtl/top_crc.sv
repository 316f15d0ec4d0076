// ----------------------------------------------------------------------------
// top_crc.sv  CRC-16 of a bridge domain and MAC address
// ----------------------------------------------------------------------------

module top_crc (
  input  logic [11:0] bd,
  input  logic [47:0] mac,
  output logic [1:0]  bank,
  output logic [7:0]  set
);

  // Polynomial 0x1021, seed 0xFFFF, word shifted in from bit 63
  function automatic logic [15:0] crc_of(logic [15:0] seed, logic [63:0] word);
    logic [15:0] state;
    logic        feedback;

    state = seed;
    for (int i = 63; i >= 0; i--) begin
      feedback = state[15] ^ word[i];
      state    = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  function automatic logic [63:0] crc_mask(logic [3:0] index);
    logic [63:0] mask;
    logic [15:0] column;

    for (int i = 0; i < 64; i++) begin
      column  = crc_of(16'h0000, 64'd1 << i);
      mask[i] = column[index];
    end
    return mask;
  endfunction

  // The CRC is affine in the word, so each bit is the seed's CRC bit XOR
  // the parity of the word bits under its mask. Written so, every bit is
  // a balanced XOR tree; the unrolled shift register synthesized to chains
  // 14 gates deep, too slow for the SA/DA clash at the descriptor port.
  localparam logic [15:0] OFFSET = crc_of(16'hFFFF, 64'd0);

  logic [63:0] word;
  logic [9:0]  crc;

  assign word = {4'b0000, bd, mac};

  for (genvar k = 0; k < 10; k++) begin : g_bit
    localparam logic [63:0] MASK = crc_mask(4'(k));

    assign crc[k] = OFFSET[k] ^ (^(word & MASK));
  end

  assign bank = crc[1:0];
  assign set  = crc[9:2];

endmodule
