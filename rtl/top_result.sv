// ----------------------------------------------------------------------------
// top_result.sv  Result output register and backpressure FIFO
// ----------------------------------------------------------------------------

module top_result
  import evpn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              result_issue,
  output logic              out_room,

  input  logic              rs_valid,
  input  logic [RES_W-1:0]  rs_data,

  output logic              res_valid,
  output logic [RES_W-1:0]  res_data,
  input  logic              res_ready
);

  // The head register and the two resolve stages hold three results in
  // flight, so the output register and three FIFO entries take every result
  // issued against a free place.
  localparam int SPILL = 3;
  localparam int ROOM  = SPILL + 1;

  logic             taken;
  logic [2:0]       room;

  assign taken    = res_valid & res_ready;
  assign out_room = (room != 3'd0) | taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 3'(ROOM);
    end else begin
      room <= room - 3'(result_issue) + 3'(taken);
    end
  end

  // ==========================================================================
  // Spill FIFO and output register, cycle 15
  // ==========================================================================

  // A spill entry takes every result at the write pointer, and the pointer
  // moves only when the result stays there. Neither the gate enable nor the
  // data of a gated entry then depends on res_ready within the cycle.

  logic [SPILL-1:0][RES_W-1:0] spill;
  logic [RES_W-1:0]            spill_data;
  logic [1:0]                  spill_count;
  logic [1:0]                  spill_read;
  logic [1:0]                  spill_write;
  logic             out_load;
  logic             spill_pop;
  logic             spill_push;

  assign out_load   = !res_valid | taken;
  assign spill_pop  = out_load & (spill_count != 2'd0);
  assign spill_push = rs_valid & !(out_load & (spill_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      spill_count <= '0;
      spill_read  <= '0;
      spill_write <= '0;
    end else begin
      if (out_load) begin
        res_valid <= (spill_count != 2'd0) | rs_valid;
      end
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_pop);
      if (spill_pop) begin
        spill_read <= spill_read == 2'(SPILL - 1) ? 2'd0 : spill_read + 2'd1;
      end
      if (spill_push) begin
        spill_write <= spill_write == 2'(SPILL - 1) ? 2'd0 : spill_write + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < SPILL; i++) begin : g_spill
    top_gated_reg #(
      .WIDTH (RES_W)
    ) u_entry (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (rs_valid & (spill_write == 2'(i))),
      .d         (rs_data),
      .q         (spill[i])
    );
  end

  always_comb begin
    spill_data = '0;
    for (int i = 0; i < SPILL; i++) begin
      spill_data = spill_data | (spill_read == 2'(i) ? spill[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pop) begin
      res_data <= spill_data;
    end else if (out_load && rs_valid) begin
      res_data <= rs_data;
    end
  end

endmodule
