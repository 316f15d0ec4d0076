// ----------------------------------------------------------------------------
// mac_bank.sv  MAC bank partition
// ----------------------------------------------------------------------------

module mac_bank
  import evpn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic               req_valid,
  input  logic [REQ_W-1:0]   req_data,
  output logic               req_credit,

  output logic               rsp_valid,
  output logic [RSP_W-1:0]   rsp_data,
  output logic               rsp_write,

  output logic               evt_valid,
  output logic [NTF_W-1:0]   evt_data,
  input  logic               evt_credit,

  input  logic               age_tick,
  input  logic               age_enable,
  input  logic [2:0]         age_window,
  output logic               age_req,
  input  logic               age_grant,

  output logic               init_done
);

  localparam int PAIRS = BANK_WAYS * (BANK_WAYS - 1) / 2;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic             reset_n;
  logic             in_valid;
  logic [REQ_W-1:0] in_data;
  logic             tick;
  logic             enable;
  logic             grant;
  logic             credit;
  logic [2:0]       window;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      tick     <= 1'b0;
      enable   <= 1'b0;
      grant    <= 1'b0;
      credit   <= 1'b0;
      window   <= '0;
    end else begin
      in_valid <= req_valid;
      tick     <= age_tick;
      enable   <= age_enable;
      grant    <= age_grant;
      credit   <= evt_credit;
      window   <= age_window;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      in_data <= req_data;
    end
  end

  // Scan chains are stitched in the layout, so the test inputs have no load
  // in RTL
  assign scan_out = 2'b00;

  // ==========================================================================
  // Request queue and walker
  // ==========================================================================

  logic             head_valid;
  logic [REQ_W-1:0] head_data;
  logic             head_take;
  logic             walk_valid;
  logic             walk_aging;
  logic [SET_W-1:0] walk_set;
  logic [WAY_W-1:0] walk_way;
  logic             walk_take;

  // The decision of this response writes the bank, which the top's port
  // pacing counts as a write owed
  assign rsp_write = decided_valid;

  mac_bank_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .take       (head_take),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  mac_bank_walker u_walker (
    .clk      (clk),
    .rst_n    (reset_n),
    .tick     (tick),
    .enable   (enable),
    .grant    (grant),
    .age_req  (age_req),
    .op_valid (walk_valid),
    .op_aging (walk_aging),
    .op_set   (walk_set),
    .op_way   (walk_way),
    .op_take  (walk_take)
  );

  // ==========================================================================
  // Read slot and SRAMs
  // ==========================================================================

  logic                                 write_full;
  logic                                 decided_valid;
  logic                                 write_empty;
  logic                                 write_pop;
  logic [BANK_WAYS-1:0]                 ram_ce;
  logic [BANK_WAYS-1:0]                 ram_we;
  logic [SET_W-1:0]                     ram_addr;
  logic [BANK_WAYS-1:0][ENTRY_W-1:0]    ram_data;
  logic                                 read_valid;
  logic [REQ_W-1:0]                     read_data;
  logic                                 read_walk;
  logic                                 read_aging;
  logic [WAY_W-1:0]                     read_way;
  logic [1:0]                           read_need;
  logic [WRITE_DEPTH-1:0]               pending_valid;
  logic [WRITE_DEPTH-1:0][SET_W-1:0]    pending_set;
  logic [WRITE_DEPTH-1:0][WAY_W-1:0]    pending_way;
  logic [WRITE_DEPTH-1:0][ENTRY_W-1:0]  pending_data;
  logic [WRITE_DEPTH-1:0]               push_slot;
  logic [WAY_W-1:0]                     retired_way;
  logic [ENTRY_W-1:0]                   retired_data;

  mac_bank_issue u_issue (
    .clk         (clk),
    .rst_n       (reset_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .walk_valid  (walk_valid),
    .walk_aging  (walk_aging),
    .walk_set    (walk_set),
    .walk_way    (walk_way),
    .walk_take   (walk_take),
    .write_full  (write_full),
    .write_coming (decided_valid),
    .write_empty (write_empty),
    .write_set   (pending_set[0]),
    .write_way   (pending_way[0]),
    .write_pop   (write_pop),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_walk   (read_walk),
    .read_aging  (read_aging),
    .read_way    (read_way),
    .read_need   (read_need),
    .req_credit  (req_credit),
    .init_done   (init_done)
  );

  for (genvar w = 0; w < BANK_WAYS; w++) begin : g_way
    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[w]),
      .we    (ram_we[w]),
      .addr  (ram_addr),
      .wdata (pending_data[0]),
      .rdata (ram_data[w])
    );
  end

  // ==========================================================================
  // Compare and decision
  // ==========================================================================

  logic                                 cmp_valid;
  logic [REQ_W-1:0]                     cmp_data;
  logic                                 cmp_walk;
  logic                                 cmp_aging;
  logic [1:0]                           cmp_need;
  logic [BANK_WAYS-1:0][ENTRY_W-1:0]    cmp_stored;
  logic [BANK_WAYS-1:0]                 cmp_match;
  logic [BANK_WAYS-1:0]                 cmp_bypass;
  logic [BANK_WAYS-1:0][2:0]            cmp_cost;
  logic [PAIRS-1:0]                     cmp_order;
  logic [WRITE_DEPTH:0]                 cmp_source;
  logic [WRITE_DEPTH:0]                 cmp_hit_source;
  logic                                 cmp_same_set;
  logic                                 cmp_same_key;
  logic [SET_W-1:0]                     decided_set;
  logic [WAY_W-1:0]                     decided_way;
  logic [ENTRY_W-1:0]                   decided_data;
  logic                                 event_valid;
  logic [2:0]                           event_code;
  logic                                 event_old;
  logic                                 evict_valid;
  logic [ENTRY_W-1:0]                   old_entry;

  mac_bank_compare #(
    .PAIRS (PAIRS)
  ) u_compare (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_walk     (read_walk),
    .read_aging    (read_aging),
    .read_way      (read_way),
    .read_need     (read_need),
    .ram_data      (ram_data),
    .pending_valid (pending_valid),
    .pending_set   (pending_set),
    .pending_way   (pending_way),
    .pending_data  (pending_data),
    .write_pop     (write_pop),
    .push_slot     (push_slot),
    .decided_valid (decided_valid),
    .decided_set   (decided_set),
    .decided_way   (decided_way),
    .decided_data  (decided_data),
    .cmp_valid     (cmp_valid),
    .cmp_data      (cmp_data),
    .cmp_walk      (cmp_walk),
    .cmp_aging     (cmp_aging),
    .cmp_need      (cmp_need),
    .cmp_stored     (cmp_stored),
    .cmp_match      (cmp_match),
    .cmp_bypass     (cmp_bypass),
    .cmp_cost       (cmp_cost),
    .cmp_order      (cmp_order),
    .cmp_source     (cmp_source),
    .cmp_hit_source (cmp_hit_source),
    .cmp_same_set   (cmp_same_set),
    .cmp_same_key   (cmp_same_key)
  );

  mac_bank_decide #(
    .PAIRS (PAIRS)
  ) u_decide (
    .clk           (clk),
    .rst_n         (reset_n),
    .window        (window),
    .cmp_valid     (cmp_valid),
    .cmp_data      (cmp_data),
    .cmp_walk      (cmp_walk),
    .cmp_aging     (cmp_aging),
    .cmp_need      (cmp_need),
    .cmp_stored     (cmp_stored),
    .cmp_match      (cmp_match),
    .cmp_bypass     (cmp_bypass),
    .cmp_cost       (cmp_cost),
    .cmp_order      (cmp_order),
    .cmp_source     (cmp_source),
    .cmp_hit_source (cmp_hit_source),
    .cmp_same_set   (cmp_same_set),
    .cmp_same_key   (cmp_same_key),
    .pending_way    (pending_way),
    .pending_data   (pending_data),
    .retired_way    (retired_way),
    .retired_data   (retired_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .decided_valid (decided_valid),
    .decided_set   (decided_set),
    .decided_way   (decided_way),
    .decided_data  (decided_data),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_old     (event_old),
    .evict_valid   (evict_valid),
    .old_entry     (old_entry)
  );

  // ==========================================================================
  // Write buffer and events
  // ==========================================================================

  mac_bank_write_buffer #(
    .DEPTH (WRITE_DEPTH)
  ) u_write_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .push          (decided_valid),
    .push_set      (decided_set),
    .push_way      (decided_way),
    .push_data     (decided_data),
    .pop           (write_pop),
    .full          (write_full),
    .empty         (write_empty),
    .pending_valid (pending_valid),
    .pending_set   (pending_set),
    .pending_way   (pending_way),
    .pending_data  (pending_data),
    .push_slot     (push_slot),
    .retired_way   (retired_way),
    .retired_data  (retired_data)
  );

  mac_bank_events u_events (
    .clk           (clk),
    .rst_n         (reset_n),
    .first_valid   (event_valid),
    .first_code    (event_code),
    .first_old     (event_old),
    .second_valid  (evict_valid),
    .written_entry (decided_data),
    .old_entry     (old_entry),
    .way           (decided_way),
    .credit        (credit),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data)
  );

endmodule
