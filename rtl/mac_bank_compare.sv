// ----------------------------------------------------------------------------
// mac_bank_compare.sv  Per-way compare, write bypass and victim order
// ----------------------------------------------------------------------------

module mac_bank_compare
  import evpn_pkg::*;
#(
  parameter int PAIRS = BANK_WAYS * (BANK_WAYS - 1) / 2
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
  input  logic                                  write_pop,
  input  logic [WRITE_DEPTH-1:0]                push_slot,

  input  logic                                  decided_valid,
  input  logic [SET_W-1:0]                      decided_set,
  input  logic [WAY_W-1:0]                      decided_way,
  input  logic [ENTRY_W-1:0]                    decided_data,

  output logic                                  cmp_valid,
  output logic [REQ_W-1:0]                      cmp_data,
  output logic                                  cmp_walk,
  output logic                                  cmp_aging,
  output logic [1:0]                            cmp_need,
  output logic [BANK_WAYS-1:0][ENTRY_W-1:0]     cmp_stored,
  output logic [BANK_WAYS-1:0]                  cmp_match,
  output logic [BANK_WAYS-1:0]                  cmp_bypass,
  output logic [BANK_WAYS-1:0][2:0]             cmp_cost,
  output logic [PAIRS-1:0]                      cmp_order,
  output logic [WRITE_DEPTH:0]                  cmp_source,
  output logic [WRITE_DEPTH:0]                  cmp_hit_source,
  output logic                                  cmp_same_set,
  output logic                                  cmp_same_key
);

  localparam int KEY_W   = ENTRY_W - E_BD;
  localparam int SOURCES = WRITE_DEPTH + 1;

  function automatic logic [2:0] entry_cost(input logic valid, input logic local_entry,
                                            input logic static_entry, input logic [1:0] age);
    if (!valid) begin
      return 3'd0;
    end else if (local_entry && !static_entry) begin
      return {1'b0, age} + 3'd1;
    end else begin
      return 3'd7;
    end
  endfunction

  logic [SET_W-1:0]                    read_set;
  logic [KEY_W-1:0]                    read_key;

  assign read_set = read_data[RQ_SET +: SET_W];
  assign read_key = read_data[RQ_BD +: KEY_W];

  // ==========================================================================
  // Writes not yet in the SRAM data
  // ==========================================================================

  // Sources 0 to WRITE_DEPTH-1 are the write buffer entries, oldest first,
  // and source WRITE_DEPTH is the decision now being pushed. Everything here
  // comes from registers, so it settles during the SRAM access.
  logic [SOURCES-1:0]                  source_here;
  logic [SOURCES-1:0][WAY_W-1:0]       source_way;
  logic [SOURCES-1:0][ENTRY_W-1:0]     source_data;
  logic [SOURCES-1:0]                  source_latest;
  logic [SOURCES-1:0]                  source_key;
  logic [SOURCES-1:0][2:0]             source_cost;

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      source_here[i] = pending_valid[i] && (pending_set[i] == read_set);
      source_way[i]  = pending_way[i];
      source_data[i] = pending_data[i];
    end
    source_here[WRITE_DEPTH] = decided_valid && (decided_set == read_set);
    source_way[WRITE_DEPTH]  = decided_way;
    source_data[WRITE_DEPTH] = decided_data;
  end

  // A source is the latest for its way when no younger source of the set
  // writes the same way.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      source_latest[i] = source_here[i];
      for (int k = i + 1; k < SOURCES; k++) begin
        if (source_here[k] && source_way[k] == source_way[i]) begin
          source_latest[i] = 1'b0;
        end
      end
      if (read_walk) begin
        source_key[i] = (source_way[i] == read_way);
      end else begin
        source_key[i] = source_data[i][E_VALID] && (source_data[i][E_BD +: KEY_W] == read_key);
      end
      source_cost[i] = entry_cost(source_data[i][E_VALID], source_data[i][E_LOCAL],
                                  source_data[i][E_STATIC], source_data[i][E_AGE +: 2]);
    end
  end

  logic [BANK_WAYS-1:0]                bypass;
  logic [BANK_WAYS-1:0]                bypass_match;
  logic [BANK_WAYS-1:0][2:0]           bypass_cost;

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      bypass[w]       = 1'b0;
      bypass_match[w] = 1'b0;
      bypass_cost[w]  = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (source_latest[i] && source_way[i] == WAY_W'(w)) begin
          bypass[w]       = 1'b1;
          bypass_match[w] = source_key[i];
          bypass_cost[w]  = source_cost[i];
        end
      end
    end
  end

  // Renumber the sources as the write buffer will hold them next cycle. A
  // popped head moves to the retired entry, numbered WRITE_DEPTH, and the
  // decision lands in its push slot.
  logic [SOURCES-1:0]                  next_source;
  logic [SOURCES-1:0]                  next_hit_source;

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_pop) begin
        next_source[i]     = (i + 1 < WRITE_DEPTH) && source_latest[(i + 1) % SOURCES];
        next_hit_source[i] = (i + 1 < WRITE_DEPTH) && source_latest[(i + 1) % SOURCES] &&
                             source_key[(i + 1) % SOURCES];
      end else begin
        next_source[i]     = source_latest[i];
        next_hit_source[i] = source_latest[i] && source_key[i];
      end
      if (push_slot[i] && source_latest[WRITE_DEPTH]) begin
        next_source[i]     = 1'b1;
        next_hit_source[i] = source_key[WRITE_DEPTH];
      end
    end
    next_source[WRITE_DEPTH]     = write_pop && source_latest[0];
    next_hit_source[WRITE_DEPTH] = write_pop && source_latest[0] && source_key[0];
  end

  // ==========================================================================
  // Per-way compare
  // ==========================================================================

  // An age operation carries its own way in the match vector, so the
  // decision selects its entry on the same path as a hit.
  logic [BANK_WAYS-1:0]                match;
  logic [BANK_WAYS-1:0][2:0]           cost;

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      if (read_walk) begin
        match[w] = (read_way == WAY_W'(w));
      end else if (bypass[w]) begin
        match[w] = bypass_match[w];
      end else begin
        match[w] = ram_data[w][E_VALID] && (ram_data[w][E_BD +: KEY_W] == read_key);
      end
      if (bypass[w]) begin
        cost[w] = bypass_cost[w];
      end else begin
        cost[w] = entry_cost(ram_data[w][E_VALID], ram_data[w][E_LOCAL],
                             ram_data[w][E_STATIC], ram_data[w][E_AGE +: 2]);
      end
    end
  end

  // ==========================================================================
  // Victim order
  // ==========================================================================

  // Cost 0 is an invalid way, 1 to 4 a local way that is not static with
  // age 0 to 3, and 7 a way that an insert may not take. Each pair i < j
  // keeps one bit, set when way i goes first, and ties go to the lower way.
  logic [PAIRS-1:0]                    order;

  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < BANK_WAYS; i++) begin
      for (int j = i + 1; j < BANK_WAYS; j++) begin
        order[pair] = (cost[i] <= cost[j]);
        pair++;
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
      cmp_data       <= read_data;
      cmp_walk       <= read_walk;
      cmp_aging      <= read_aging;
      cmp_need       <= read_need;
      cmp_stored     <= ram_data;
      cmp_match      <= match;
      cmp_bypass     <= bypass;
      cmp_cost       <= cost;
      cmp_order      <= order;
      cmp_source     <= next_source;
      cmp_hit_source <= next_hit_source;
      cmp_same_set   <= cmp_valid && (cmp_data[RQ_SET +: SET_W] == read_set);
      cmp_same_key   <= (cmp_data[RQ_BD +: KEY_W] == read_key);
    end
  end

endmodule
