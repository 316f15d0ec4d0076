// ----------------------------------------------------------------------------
// resolve_mod3.sv  Residue modulo 3 of a 32-bit word
// ----------------------------------------------------------------------------

module resolve_mod3 (
  input  logic [31:0] value,
  output logic [1:0]  residue
);

  // Each 2-bit digit weighs 4^i, which is 1 modulo 3, so the residue is the
  // sum of the digits modulo 3. Inputs may be 3, outputs are 0 to 2.
  function automatic logic [1:0] fold(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 3'd6) begin
      return 2'd0;
    end
    if (total >= 3'd3) begin
      return 2'(total - 3'd3);
    end
    return total[1:0];
  endfunction

  logic [1:0] level1 [8];
  logic [1:0] level2 [4];
  logic [1:0] level3 [2];

  for (genvar i = 0; i < 8; i++) begin : g_level1
    assign level1[i] = fold(value[4*i +: 2], value[4*i+2 +: 2]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign level2[i] = fold(level1[2*i], level1[2*i+1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[i] = fold(level2[2*i], level2[2*i+1]);
  end

  assign residue = fold(level3[0], level3[1]);

endmodule
