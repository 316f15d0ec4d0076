// ----------------------------------------------------------------------------
// reset_sync.sv  Two-stage reset synchronizer
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the raw reset are sampled, because no scan flip-flop of the
  // library has an asynchronous clear. The reset must be held for the
  // minimum length that the specification gives.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
