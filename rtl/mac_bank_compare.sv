// ----------------------------------------------------------------------------
// mac_bank_compare.sv  Read merge, per-way compare and victim ranking
// ----------------------------------------------------------------------------

module mac_bank_compare
  import evpn_pkg::*;
#(
  parameter int WRITE_DEPTH = 4
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  read_valid,
  input  logic [REQ_W-1:0]                      read_data,
  input  logic                                  read_walk,
  input  logic                                  read_aging,
  input  logic [WAY_W-1:0]                      read_way,
  input  logic [1:0]                            read_need,
  input  logic [BANK_WAYS-1:0][ENTRY_W-1:0]     ram_data,

  input  logic [WRITE_DEPTH-1:0]                pending_valid,
  input  logic [WRITE_DEPTH-1:0][SET_W-1:0]     pending_set,
  input  logic [WRITE_DEPTH-1:0][WAY_W-1:0]     pending_way,
  input  logic [WRITE_DEPTH-1:0][ENTRY_W-1:0]   pending_data,

  input  logic                                  decided_valid,
  input  logic [SET_W-1:0]                      decided_set,
  input  logic [WAY_W-1:0]                      decided_way,
  input  logic [ENTRY_W-1:0]                    decided_data,

  output logic                                  cmp_valid,
  output logic [REQ_W-1:0]                      cmp_data,
  output logic                                  cmp_walk,
  output logic                                  cmp_aging,
  output logic [1:0]                            cmp_need,
  output logic [BANK_WAYS-1:0][ENTRY_W-1:0]     cmp_entry,
  output logic [BANK_WAYS-1:0]                  cmp_match,
  output logic [BANK_WAYS-1:0][2:0]             cmp_cost,
  output logic [BANK_WAYS-1:0]                  cmp_first,
  output logic [BANK_WAYS-1:0]                  cmp_second,
  output logic                                  cmp_same_set,
  output logic                                  cmp_same_key
);

  localparam int KEY_W = ENTRY_W - E_BD;

  logic [SET_W-1:0]                  read_set;
  logic [KEY_W-1:0]                  read_key;
  logic [WRITE_DEPTH-1:0]            pending_here;
  logic                              decided_here;
  logic [BANK_WAYS-1:0]              bypass;
  logic [BANK_WAYS-1:0][ENTRY_W-1:0] bypass_data;
  logic [BANK_WAYS-1:0][ENTRY_W-1:0] merged;
  logic [BANK_WAYS-1:0]              match;
  logic [BANK_WAYS-1:0][2:0]         cost;
  logic [BANK_WAYS-1:0][BANK_WAYS-1:0] beats;
  logic [BANK_WAYS-1:0]              first;
  logic [BANK_WAYS-1:0]              second;

  assign read_set = read_data[RQ_SET +: SET_W];
  assign read_key = read_data[RQ_BD +: KEY_W];

  // ==========================================================================
  // Merge with writes not yet in the SRAM data
  // ==========================================================================

  // The selects come from registers only, so they settle during the SRAM
  // access and leave one 2:1 mux on the path from the read data.
  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      pending_here[i] = pending_valid[i] && (pending_set[i] == read_set);
    end
    decided_here = decided_valid && (decided_set == read_set);
  end

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      bypass[w]      = 1'b0;
      bypass_data[w] = pending_data[0];
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (pending_here[i] && pending_way[i] == WAY_W'(w)) begin
          bypass[w]      = 1'b1;
          bypass_data[w] = pending_data[i];
        end
      end
      if (decided_here && decided_way == WAY_W'(w)) begin
        bypass[w]      = 1'b1;
        bypass_data[w] = decided_data;
      end
      merged[w] = bypass[w] ? bypass_data[w] : ram_data[w];
    end
  end

  // ==========================================================================
  // Per-way compare
  // ==========================================================================

  // An age operation carries its own way in the match vector, so the
  // decision selects its entry on the same path as a hit.
  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      if (read_walk) begin
        match[w] = (read_way == WAY_W'(w));
      end else begin
        match[w] = merged[w][E_VALID] && (merged[w][E_BD +: KEY_W] == read_key);
      end
    end
  end

  // ==========================================================================
  // Victim ranking
  // ==========================================================================

  // Cost 0 is an invalid way, 1 to 4 a local way that is not static with
  // age 0 to 3, and 7 a way that an insert may not take.
  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      if (!merged[w][E_VALID]) begin
        cost[w] = 3'd0;
      end else if (merged[w][E_LOCAL] && !merged[w][E_STATIC]) begin
        cost[w] = {1'b0, merged[w][E_AGE +: 2]} + 3'd1;
      end else begin
        cost[w] = 3'd7;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BANK_WAYS; i++) begin
      for (int j = 0; j < BANK_WAYS; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          beats[i][j] = (cost[i] <= cost[j]);
        end else begin
          beats[i][j] = (cost[i] < cost[j]);
        end
      end
    end
  end

  // The second victim beats every way but the first
  always_comb begin
    for (int i = 0; i < BANK_WAYS; i++) begin
      first[i]  = &beats[i];
      second[i] = !first[i];
      for (int j = 0; j < BANK_WAYS; j++) begin
        second[i] = second[i] && (beats[i][j] || first[j]);
      end
    end
  end

  // ==========================================================================
  // Compare stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      cmp_data     <= read_data;
      cmp_walk     <= read_walk;
      cmp_aging    <= read_aging;
      cmp_need     <= read_need;
      cmp_entry    <= merged;
      cmp_match    <= match;
      cmp_cost     <= cost;
      cmp_first    <= first;
      cmp_second   <= second;
      cmp_same_set <= cmp_valid && (cmp_data[RQ_SET +: SET_W] == read_set);
      cmp_same_key <= (cmp_data[RQ_BD +: KEY_W] == read_key);
    end
  end

endmodule
