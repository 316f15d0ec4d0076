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
  output logic              out_idle,

  input  logic              rs_valid,
  input  logic [RES_W-1:0]  rs_data,

  output logic              res_valid,
  output logic [RES_W-1:0]  res_data,
  input  logic              res_ready
);

  // The head register and the two resolve stages hold three results in
  // flight, and a taken result gives its credit back one cycle later from
  // the registered handshake. Five credits therefore keep one result per
  // cycle moving, and the output register and four spill entries take every
  // result issued against one.
  localparam int SPILL   = 4;
  localparam int CREDITS = SPILL + 1;

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic       taken;
  logic       taken_seen;
  logic [2:0] room;

  assign taken    = res_valid & res_ready;
  assign out_room = (room != 3'd0) | taken_seen;
  assign out_idle = room == 3'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
      room       <= 3'(CREDITS);
    end else begin
      taken_seen <= taken;
      room       <= room - 3'(result_issue) + 3'(taken_seen);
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
  logic [2:0]                  spill_count;
  logic [1:0]                  spill_read;
  logic [1:0]                  spill_write;
  logic                        spill_any;
  logic                        out_load;
  logic                        out_fill;

  assign spill_any = spill_count != 3'd0;
  assign out_load  = !res_valid | res_ready;
  assign out_fill  = out_load & (spill_any | rs_valid);

  // Next state for both values of res_ready
  logic [2:0] count_hold;
  logic [2:0] count_load;
  logic [1:0] write_hold;
  logic [1:0] write_load;
  logic [1:0] read_load;

  assign count_hold = spill_count + 3'(rs_valid);
  assign count_load = spill_any ? spill_count + 3'(rs_valid) - 3'd1 : 3'd0;
  assign write_hold = spill_write + 2'(rs_valid);
  assign write_load = spill_write + 2'(rs_valid & spill_any);
  assign read_load  = spill_read + 2'(spill_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      spill_count <= '0;
      spill_read  <= '0;
      spill_write <= '0;
    end else if (out_load) begin
      res_valid   <= spill_any | rs_valid;
      spill_count <= count_load;
      spill_read  <= read_load;
      spill_write <= write_load;
    end else begin
      spill_count <= count_hold;
      spill_write <= write_hold;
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
    if (out_fill) begin
      res_data <= spill_any ? spill_data : rs_data;
    end
  end

endmodule
