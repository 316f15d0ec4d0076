// ----------------------------------------------------------------------------
// equal_crc_tb.sv  Old and new top_crc on unit and random words
// ----------------------------------------------------------------------------

// The CRC is affine in its word, so the zero word and the 64 unit words
// determine it; the random words are a second look.
module equal_crc_tb;
  logic [11:0] bd;
  logic [47:0] mac;
  logic [1:0]  bank_old, bank_new;
  logic [7:0]  set_old, set_new;

  top_crc_old u_old (.bd, .mac, .bank(bank_old), .set(set_old));
  top_crc     u_new (.bd, .mac, .bank(bank_new), .set(set_new));

  int errors = 0;

  initial begin
    for (int n = -1; n < 200000; n++) begin
      if (n < 0) begin
        {bd, mac} = '0;
      end else if (n < 60) begin
        {bd, mac} = 60'd1 << n;
      end else begin
        bd  = 12'($urandom);
        mac = {16'($urandom), 32'($urandom)};
      end
      #1;
      if (bank_old !== bank_new || set_old !== set_new) begin
        errors++;
      end
    end
    $display("equal_crc: %0d mismatches", errors);
    if (errors != 0) $display("equal_crc: FAIL");
    else             $display("equal_crc: PASS");
    $finish;
  end
endmodule
