// ----------------------------------------------------------------------------
// top_counters.sv  Event counters in the core domain
// ----------------------------------------------------------------------------

module top_counters (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              desc_taken,
  input  logic              learn,
  input  logic              move,
  input  logic              age_out,
  input  logic              evict,
  input  logic [2:0]        installs_done,
  input  logic [2:0]        installs_refused,
  input  logic              no_space,
  input  logic              conflict,

  output logic [8:0][31:0]  counts
);

  // Counters in register-map order from offset 0x40
  logic [8:0][2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step   <= '0;
      counts <= '0;
    end else begin
      step[0] <= 3'(desc_taken);
      step[1] <= 3'(learn);
      step[2] <= 3'(move);
      step[3] <= 3'(age_out);
      step[4] <= 3'(evict);
      step[5] <= installs_done;
      step[6] <= installs_refused;
      step[7] <= 3'(no_space);
      step[8] <= 3'(conflict);
      for (int i = 0; i < 9; i++) begin
        counts[i] <= counts[i] + 32'(step[i]);
      end
    end
  end

endmodule
