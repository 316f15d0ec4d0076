// ----------------------------------------------------------------------------
// top_aging.sv  Age tick and move window counters
// ----------------------------------------------------------------------------

module top_aging
  import evpn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] age_period,
  input  logic [15:0] window_ticks,

  output logic        age_tick,
  output logic [2:0]  age_window
);

  // ==========================================================================
  // Age tick
  // ==========================================================================

  logic [31:0] cycles;
  logic [31:0] cycles_next;
  logic        running;
  logic        tick;

  // The tick runs with aging off as well: the walker's visits then clear
  // stale move counts only, so that the window can advance without wrapping
  // past a stamp that no visit has cleared.
  assign running     = age_period != 32'd0;
  assign cycles_next = cycles + 32'd1;
  assign tick        = running & (cycles_next >= age_period);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles   <= '0;
      age_tick <= 1'b0;
    end else begin
      cycles   <= running && !tick ? cycles_next : 32'd0;
      age_tick <= tick;
    end
  end

  // ==========================================================================
  // Move window
  // ==========================================================================

  // The window number steps together with the tick that completes a window
  logic [15:0] ticks;
  logic [15:0] ticks_next;
  logic [15:0] window_length;

  assign window_length = window_ticks < 16'(WINDOW_MIN) ? 16'(WINDOW_MIN) : window_ticks;
  assign ticks_next    = ticks + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks      <= '0;
      age_window <= '0;
    end else if (tick) begin
      if (ticks_next >= window_length) begin
        ticks      <= '0;
        age_window <= age_window + 3'd1;
      end else begin
        ticks      <= ticks_next;
      end
    end
  end

endmodule
