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
  logic [63:0] word;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] crc;
  // verilator lint_on UNUSEDSIGNAL

  assign word = {4'b0000, bd, mac};

  always_comb begin
    logic [15:0] state;
    logic        feedback;

    state = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      feedback = state[15] ^ word[i];
      state    = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc = state;
  end

  assign bank = crc[1:0];
  assign set  = crc[9:2];

endmodule
