// ----------------------------------------------------------------------------
// bank_slots.sv  Bank-slot checker, bound into every bank's read-slot stage
// ----------------------------------------------------------------------------

// The port pacing (specification 5.5) keeps every bank's queue empty and its
// write buffer from filling. This checker counts, after the bank's SRAM
// sweep, the cycles in which a request waits at the head of the bank queue
// and those given to a full write buffer, and prints both at the end of the
// run. It is bound by the project's own bench build (scripts/bank_slots.sh)
// and is not part of the sign-off bench, which stays at the ports.
module bank_slots (
  input logic clk,
  input logic rst_n,
  input logic init_done,
  input logic head_valid,
  input logic head_take,
  input logic write_force
);

  longint waits;
  longint forces;

  initial begin
    waits  = 0;
    forces = 0;
  end

  always @(posedge clk) begin
    if (rst_n && init_done) begin
      if (head_valid && !head_take) waits++;
      if (write_force) forces++;
    end
  end

  final $display("BANK SLOTS %m: %0d waits, %0d forces", waits, forces);

endmodule

bind mac_bank_issue bank_slots u_bank_slots (
  .clk         (clk),
  .rst_n       (rst_n),
  .init_done   (init_done),
  .head_valid  (head_valid),
  .head_take   (head_take),
  .write_force (write_force)
);
