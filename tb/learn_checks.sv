// ----------------------------------------------------------------------------
// learn_checks.sv  Learn-check queue checker, bound into the dispatch stage
// ----------------------------------------------------------------------------

// A descriptor's BD learn check may wait in the dispatch stage's queue while
// the descriptor waits in the intake register, the hash skid, the hash
// register or stage 3. This checker stops the run when a check arrives with
// every entry taken. It is bound by the project's own bench build
// (scripts/bank_slots.sh) and is not part of the sign-off bench, which stays
// at the ports.
module learn_checks #(
  parameter int CHECKS = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       lk_valid,
  input logic       stage_done,
  input logic [2:0] check_count
);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (int'(check_count) + int'(lk_valid) <= CHECKS + int'(stage_done))
        else $error("learn-check queue overflow: %0d held, check arriving %0d, stage done %0d",
                    check_count, lk_valid, stage_done);
    end
  end

endmodule

bind top_dispatch learn_checks #(
  .CHECKS (CHECKS)
) u_learn_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .lk_valid    (lk_valid),
  .stage_done  (stage_done),
  .check_count (check_count)
);
