// ----------------------------------------------------------------------------
// top_pace.sv  Bank write and walker slots owed, port pacing
// ----------------------------------------------------------------------------

module top_pace
  import evpn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [BANKS-1:0] port_charge,
  input  logic [BANKS-1:0] bank_install,
  input  logic [BANKS-1:0] bank_idle,
  input  logic [BANKS-1:0] bank_visit,

  output logic [BANKS-1:0] full_now,
  output logic [BANKS-1:0] full_charged,
  output logic [BANKS-1:0] install_room
);

  // A bank reads one request per cycle and has no cycle left for a write or
  // an age operation while requests keep coming. Every descriptor that may
  // learn, every install and every walker visit is charged here as slots
  // that its bank will need, and every dispatch cycle that sends the bank
  // nothing pays one back. The port pauses before the slots owed by a bank
  // exceed PACE_LIMIT, so the bank's write buffer never fills and no
  // request waits in a bank queue. A charge counts against a free cycle only
  // once the write it stands for can exist: a port charge after PORT_DELAY
  // cycles, an install or a visit after LATE_DELAY.
  localparam int PORT_DELAY  = 7;
  localparam int LATE_DELAY  = 4;
  localparam int VISIT_SLOTS = 2 * BANK_WAYS;
  localparam int OWED_W      = 6;
  localparam int LATE_W      = $clog2(VISIT_SLOTS + 2);
  localparam int TOTAL_W     = 7;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // ========================================================================
    // Charges on their way
    // ========================================================================

    logic [PORT_DELAY-1:0]             port_line;
    logic [LATE_DELAY-1:0][LATE_W-1:0] late_line;
    logic [LATE_W-1:0]                 late_in;
    logic [TOTAL_W-1:0]                queued;
    logic [TOTAL_W-1:0]                queued_base;
    logic [LATE_W:0]                   arriving;

    assign late_in  = LATE_W'(bank_install[b]) + (bank_visit[b] ? LATE_W'(VISIT_SLOTS) : '0);
    assign arriving = {1'b0, late_line[LATE_DELAY-1]} + (LATE_W + 1)'(port_line[PORT_DELAY-1]);

    assign queued_base = queued + TOTAL_W'(late_in) - TOTAL_W'(arriving);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_line <= '0;
        late_line <= '0;
        queued    <= '0;
      end else begin
        port_line <= {port_line[PORT_DELAY-2:0], port_charge[b]};
        late_line <= {late_line[LATE_DELAY-2:0], late_in};
        queued    <= queued_base + TOTAL_W'(port_charge[b]);
      end
    end

    // ========================================================================
    // Slots owed
    // ========================================================================

    logic [OWED_W-1:0]  owed;
    logic [OWED_W:0]    owed_sum;
    logic [OWED_W-1:0]  owed_next;
    logic [TOTAL_W-1:0] total_base;

    // Saturates only below the smallest age period that the design supports
    always_comb begin
      owed_sum = {1'b0, owed} + (OWED_W + 1)'(arriving);
      if (owed_sum != '0 && bank_idle[b]) begin
        owed_sum = owed_sum - 1'b1;
      end
      owed_next = owed_sum[OWED_W] ? '1 : owed_sum[OWED_W-1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
      end else begin
        owed <= owed_next;
      end
    end

    // ========================================================================
    // Port and install room
    // ========================================================================

    assign total_base      = TOTAL_W'(owed_next) + queued_base;
    assign full_now[b]     = total_base > TOTAL_W'(PACE_LIMIT);
    assign full_charged[b] = total_base >= TOTAL_W'(PACE_LIMIT);
    assign install_room[b] = TOTAL_W'(owed) + queued < TOTAL_W'(PACE_LIMIT);
  end

endmodule
