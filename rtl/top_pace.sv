// ----------------------------------------------------------------------------
// top_pace.sv  Bank write and walker slots owed, port pacing
// ----------------------------------------------------------------------------

module top_pace
  import evpn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [BANKS-1:0] port_charge,
  input  logic             port_idle,
  input  logic [BANKS-1:0] bank_install,
  input  logic [BANKS-1:0] bank_idle,
  input  logic [BANKS-1:0] bank_aging_visit,
  input  logic [BANKS-1:0] bank_window_visit,
  input  logic [BANKS-1:0] sa_void,
  input  logic [BANKS-1:0] rsp_settle,
  input  logic [BANKS-1:0] rsp_write,

  output logic [BANKS-1:0] full,
  output logic             walker_hold,
  output logic [BANKS-1:0] install_room
);

  // A bank reads one request per cycle and has no cycle left for a write or
  // an age operation while requests keep coming, so the top counts for each
  // bank the free cycles that it will need, and every dispatch cycle that
  // sends the bank nothing pays one back.
  //
  // Writes: a descriptor with a local SA may learn and an install may write,
  // so each is charged as a write that may come from the cycle after it is
  // taken or granted. The charge stays open until it is settled: in the
  // cycle after the dispatch stage sends the SA as a lookup, or in the cycle
  // after the bank's response to the learn or install arrives. A response
  // whose decision writes the bank, of any kind, walker operations included,
  // adds a write owed, which free cycles pay back. The port pauses before a
  // bank's open charges and writes owed reach CHARGE_LIMIT, so its write
  // buffer never fills and no request waits in a bank queue. A port charge
  // arrives in the cycle after its descriptor was taken, so the port stops
  // one short of the limit, which leaves room for that descriptor and the
  // next. A walker reads only with its bank's write buffer empty, so at most
  // four of its writes are on their way at once, and they are counted as
  // they are decided.
  //
  // Walker reads: every visit, aging or window, is charged a read a way. A
  // walker reads only with its bank's write buffer empty, so while it is
  // owed reads the port pauses until the bubbles already on their way to
  // the dispatch stage cover them and the writes owed ahead of them. A
  // walker therefore never waits behind a busy bank's requests for longer
  // than the pipe to the bank and the cycle in which its charge is
  // registered.
  //
  // A descriptor's charge is counted for eleven cycles, from the cycle after
  // it is taken to its registered response, so a stream of local SAs whose
  // learns write nothing keeps ten charges open and one arriving, which
  // CHARGE_LIMIT lets through.
  localparam int CHARGE_LIMIT = PACE_LIMIT + 2;
  localparam int OWED_W       = 6;
  localparam int TOTAL_W      = 7;
  localparam int READS_W      = $clog2(4 * BANK_WAYS + 1);

  // ==========================================================================
  // Bubbles on their way to the dispatch stage
  // ==========================================================================

  // A cycle in which the port takes no descriptor reaches the dispatch stage
  // three cycles later as a cycle without requests. The port's decisions
  // read registers only, which keeps the dispatch stage's grants off the
  // ready register's input, and so count neither this cycle's bubble nor
  // this cycle's free dispatch cycle.
  logic [1:0] bubbles;
  logic [1:0] pending;

  assign pending = 2'(bubbles[0]) + 2'(bubbles[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubbles <= '0;
    end else begin
      bubbles <= {bubbles[0], port_idle};
    end
  end

  logic [BANKS-1:0] reads_short;

  assign walker_hold = |reads_short;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // ========================================================================
    // Open charges and writes owed
    // ========================================================================

    // The walkers' grants and ticks follow a bank's age_req across the die,
    // so the visits they start are charged from a register, one cycle after
    // the grant or tick. The settles and the writes come from the far side
    // of the die and are registered too.
    logic aging_visit;
    logic window_visit;
    logic settle_q;
    logic void_q;
    logic write_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aging_visit  <= 1'b0;
        window_visit <= 1'b0;
        settle_q     <= 1'b0;
        void_q       <= 1'b0;
        write_q      <= 1'b0;
      end else begin
        aging_visit  <= bank_aging_visit[b];
        window_visit <= bank_window_visit[b];
        settle_q     <= rsp_settle[b];
        void_q       <= sa_void[b];
        write_q      <= rsp_write[b];
      end
    end

    // Every charge is settled exactly once, after it was made: a settle that
    // meets no open charge can only follow a bank reset that the top's pacing
    // did not see, and is dropped.
    logic [TOTAL_W-1:0] open;
    logic [TOTAL_W-1:0] open_sum;
    logic [1:0]         settled;
    logic [TOTAL_W-1:0] open_kept;
    logic [TOTAL_W-1:0] open_granted;

    // The dispatch stage's install grants come late in the cycle, so they
    // only select between two sums of registers
    assign open_sum     = open + TOTAL_W'(port_charge[b]);
    assign settled      = 2'(settle_q) + 2'(void_q);
    assign open_kept    = open_sum > TOTAL_W'(settled) ? open_sum - TOTAL_W'(settled) : '0;
    assign open_granted = open_sum + TOTAL_W'(1) > TOTAL_W'(settled) ? open_sum + TOTAL_W'(1) - TOTAL_W'(settled) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open <= '0;
      end else begin
        open <= bank_install[b] ? open_granted : open_kept;
      end
    end

    logic [READS_W-1:0] reads;
    logic [READS_W-1:0] reads_next;
    logic [OWED_W-1:0]  owed;
    logic [OWED_W:0]    owed_sum;
    logic [OWED_W:0]    owed_paid;
    logic [OWED_W-1:0]  owed_next;

    // A free cycle goes to a write first, as the bank gives it
    assign owed_sum  = {1'b0, owed} + (OWED_W + 1)'(write_q);
    assign owed_paid = owed_sum - (OWED_W + 1)'(owed_sum != '0);

    always_comb begin
      if (bank_idle[b]) begin
        owed_next = owed_paid[OWED_W] ? '1 : owed_paid[OWED_W-1:0];
      end else begin
        owed_next = owed_sum[OWED_W] ? '1 : owed_sum[OWED_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
      end else begin
        owed <= owed_next;
      end
    end

    // Both compares read registers alone, and the port charge selects
    logic [TOTAL_W-1:0] counted;

    assign counted         = TOTAL_W'(owed) + open;
    assign full[b]         = port_charge[b] ? counted >= TOTAL_W'(CHARGE_LIMIT - 1) : counted >= TOTAL_W'(CHARGE_LIMIT);
    assign install_room[b] = port_charge[b] ? counted < TOTAL_W'(CHARGE_LIMIT - 3) : counted < TOTAL_W'(CHARGE_LIMIT - 2);

    // ========================================================================
    // Walker reads owed
    // ========================================================================

    // Every visit is charged its reads in the cycle after its grant or
    // tick. A free cycle pays a read only when no write is owed, the one
    // arriving now included, because the bank gives that cycle to the write.
    // A walker catching up on counted ticks is granted up to eight visits in
    // a row, which can carry the count past its saturation at 31: the reads
    // above it are not counted, and the port pauses for fewer cycles than
    // were charged.
    logic [READS_W:0]   reads_charged;
    logic [READS_W:0]   reads_charged_paid;
    logic [READS_W-1:0] reads_paid;

    assign reads_charged      = {1'b0, reads} + (READS_W + 1)'(BANK_WAYS);
    assign reads_charged_paid = {1'b0, reads} + (READS_W + 1)'(BANK_WAYS - 1);
    assign reads_paid         = reads - READS_W'(reads != '0);

    always_comb begin
      case ({aging_visit || window_visit, bank_idle[b] && owed == '0 && !write_q})
        2'b00:   reads_next = reads;
        2'b01:   reads_next = reads_paid;
        2'b10:   reads_next = reads_charged[READS_W] ? '1 : reads_charged[READS_W-1:0];
        default: reads_next = reads_charged_paid[READS_W] ? '1 : reads_charged_paid[READS_W-1:0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads <= '0;
      end else begin
        reads <= reads_next;
      end
    end

    // The walker reads only with the write buffer empty, so the writes
    // owed go first. A write arriving now is one more, and selects the
    // compare.
    assign reads_short[b] = reads != '0 && (write_q ? 32'(reads) + 32'(owed) >= 32'(pending) : 32'(reads) + 32'(owed) > 32'(pending));
  end

endmodule
