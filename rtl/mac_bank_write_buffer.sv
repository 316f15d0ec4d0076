// ----------------------------------------------------------------------------
// mac_bank_write_buffer.sv  Decided writes waiting for an idle SRAM cycle
// ----------------------------------------------------------------------------

module mac_bank_write_buffer
  import evpn_pkg::*;
#(
  parameter int DEPTH = 4
)
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            push,
  input  logic [SET_W-1:0]                push_set,
  input  logic [WAY_W-1:0]                push_way,
  input  logic [ENTRY_W-1:0]              push_data,
  input  logic                            pop,

  output logic                            full,
  output logic                            empty,
  output logic [DEPTH-1:0]                pending_valid,
  output logic [DEPTH-1:0][SET_W-1:0]     pending_set,
  output logic [DEPTH-1:0][WAY_W-1:0]     pending_way,
  output logic [DEPTH-1:0][ENTRY_W-1:0]   pending_data,
  output logic [DEPTH-1:0]                push_slot,
  output logic [WAY_W-1:0]                retired_way,
  output logic [ENTRY_W-1:0]              retired_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Entry 0 is the oldest and feeds the SRAM write port directly
  assign full  = (count == COUNT_W'(DEPTH));
  assign empty = (count == '0);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pending_valid[i] = (COUNT_W'(i) < count);
      push_slot[i]     = pop ? (count == COUNT_W'(i + 1)) : (count == COUNT_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic shift;

    assign load  = push && push_slot[i];
    assign shift = pop && (i + 1 < DEPTH);

    always_ff @(posedge clk) begin
      if (load) begin
        pending_set[i] <= push_set;
        pending_way[i] <= push_way;
      end else if (shift) begin
        pending_set[i] <= pending_set[(i + 1) % DEPTH];
        pending_way[i] <= pending_way[(i + 1) % DEPTH];
      end
    end

    // The head entry is cleared by reset because the init sweep writes its
    // data, which must be zero, into every row.
    if (i == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending_data[i] <= '0;
        end else if (load) begin
          pending_data[i] <= push_data;
        end else if (shift) begin
          pending_data[i] <= pending_data[(i + 1) % DEPTH];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load) begin
          pending_data[i] <= push_data;
        end else if (shift) begin
          pending_data[i] <= pending_data[(i + 1) % DEPTH];
        end
      end
    end
  end

  // ==========================================================================
  // Retired head
  // ==========================================================================

  // The head written in the cycle after a read is already missing from that
  // read's data, so its decision still needs it one cycle later.
  always_ff @(posedge clk) begin
    if (pop) begin
      retired_way  <= pending_way[0];
      retired_data <= pending_data[0];
    end
  end

endmodule
