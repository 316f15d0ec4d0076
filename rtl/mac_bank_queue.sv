// ----------------------------------------------------------------------------
// mac_bank_queue.sv  Bank request queue with fall-through
// ----------------------------------------------------------------------------

module mac_bank_queue
  import evpn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [REQ_W-1:0] in_data,

  input  logic             take,
  output logic             head_valid,
  output logic [REQ_W-1:0] head_data
);

  localparam int DEPTH = BANK_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [REQ_W-1:0] slots [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             stored;
  logic             push;
  logic             pop;

  // ==========================================================================
  // Head select
  // ==========================================================================

  assign stored     = (count != '0);
  assign head_valid = stored || in_valid;
  assign head_data  = stored ? slots[read_ptr] : in_data;

  // A request that is taken while nothing is stored ahead of it goes from the
  // input register straight to the read and is never written into a slot.
  assign push = in_valid && !(take && !stored);
  assign pop  = take && stored;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_ptr] <= in_data;
    end
  end

endmodule
