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
  output logic [DEPTH-1:0][ENTRY_W-1:0]   pending_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] slot;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Entry 0 is the oldest and feeds the SRAM write port directly
  assign full  = (count == COUNT_W'(DEPTH));
  assign empty = (count == '0);
  assign slot  = pop ? count - 1'b1 : count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pending_valid[i] = (COUNT_W'(i) < count);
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

    assign load  = push && (slot == COUNT_W'(i));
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

endmodule
