// ----------------------------------------------------------------------------
// mac_bank_decide.sv  Bank read-modify-write decision stage
// ----------------------------------------------------------------------------

module mac_bank_decide
  import evpn_pkg::*;
#(
  parameter int PAIRS = BANK_WAYS * (BANK_WAYS - 1) / 2
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        window,

  input  logic                              cmp_valid,
  input  logic [REQ_W-1:0]                  cmp_data,
  input  logic                              cmp_walk,
  input  logic                              cmp_aging,
  input  logic [1:0]                        cmp_need,
  input  logic [BANK_WAYS-1:0][ENTRY_W-1:0] cmp_stored,
  input  logic [BANK_WAYS-1:0]              cmp_match,
  input  logic [BANK_WAYS-1:0]              cmp_bypass,
  input  logic [BANK_WAYS-1:0][2:0]         cmp_cost,
  input  logic [PAIRS-1:0]                  cmp_order,
  input  logic [WRITE_DEPTH:0]              cmp_source,
  input  logic [WRITE_DEPTH:0]              cmp_hit_source,
  input  logic                              cmp_same_set,
  input  logic                              cmp_same_key,

  input  logic [WRITE_DEPTH-1:0][WAY_W-1:0]   pending_way,
  input  logic [WRITE_DEPTH-1:0][ENTRY_W-1:0] pending_data,
  input  logic [WAY_W-1:0]                  retired_way,
  input  logic [ENTRY_W-1:0]                retired_data,

  output logic                              rsp_valid,
  output logic [RSP_W-1:0]                  rsp_data,

  output logic                              decided_valid,
  output logic [SET_W-1:0]                  decided_set,
  output logic [WAY_W-1:0]                  decided_way,
  output logic [ENTRY_W-1:0]                decided_data,

  output logic                              event_valid,
  output logic [2:0]                        event_code,
  output logic                              event_old,
  output logic                              evict_valid,
  output logic [ENTRY_W-1:0]                old_entry
);

  localparam int          KEY_W     = ENTRY_W - E_BD;
  localparam logic [2:0]  NO_VICTIM = 3'd7;

  function automatic logic [WAY_W-1:0] encode(input logic [BANK_WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < BANK_WAYS; w++) begin
      index = index | (onehot[w] ? WAY_W'(w) : '0);
    end
    return index;
  endfunction

  function automatic logic [2:0] entry_cost(input logic [ENTRY_W-1:0] entry);
    if (!entry[E_VALID]) begin
      return 3'd0;
    end else if (entry[E_LOCAL] && !entry[E_STATIC]) begin
      return {1'b0, entry[E_AGE +: 2]} + 3'd1;
    end else begin
      return 3'd7;
    end
  endfunction

  logic                 decided_walk;
  logic [2:0]           decided_cost;

  // ==========================================================================
  // Previous decision on the same set
  // ==========================================================================

  // The previous cycle's decision is the one write that the compare stage
  // could not merge. It changes at most one way, so the hit, the entry and
  // the victim are corrected for that way alone.
  logic                 prior_write;
  logic [BANK_WAYS-1:0] prior_way;
  logic [BANK_WAYS-1:0] match_now;
  logic [BANK_WAYS-1:0] select;
  logic                 hit;
  logic                 use_prior;
  logic [ENTRY_W-1:0]   entry_stored;
  logic [ENTRY_W-1:0]   entry;
  logic [WAY_W-1:0]     hit_way;

  assign prior_write = decided_valid && cmp_same_set;

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      prior_way[w] = (decided_way == WAY_W'(w));
      if (prior_write && prior_way[w]) begin
        match_now[w] = decided_data[E_VALID] && (decided_walk ? cmp_match[w] : cmp_same_key);
      end else begin
        match_now[w] = cmp_match[w];
      end
    end
  end

  assign select    = cmp_walk ? cmp_match : match_now;
  assign hit       = !cmp_walk && (|match_now);
  assign use_prior = prior_write && (|(select & prior_way));
  assign hit_way   = encode(select);

  // Sources are numbered as the write buffer holds them now, with the
  // retired head last.
  logic [WRITE_DEPTH:0][WAY_W-1:0]   source_way;
  logic [WRITE_DEPTH:0][ENTRY_W-1:0] source_data;

  assign source_way  = {retired_way, pending_way};
  assign source_data = {retired_data, pending_data};

  always_comb begin
    entry_stored = '0;
    for (int w = 0; w < BANK_WAYS; w++) begin
      entry_stored = entry_stored | (cmp_stored[w] & {ENTRY_W{cmp_match[w] && !cmp_bypass[w]}});
    end
    for (int s = 0; s <= WRITE_DEPTH; s++) begin
      entry_stored = entry_stored | (source_data[s] & {ENTRY_W{cmp_hit_source[s]}});
    end
  end

  assign entry = use_prior ? decided_data : entry_stored;

  // ==========================================================================
  // Victim
  // ==========================================================================

  // The previous decision replaces the cost of the way it wrote, so its
  // order against every other way is worked out again here.
  logic [BANK_WAYS-1:0][2:0] cost;
  logic [BANK_WAYS-1:0]      prior_first;
  logic [BANK_WAYS-1:0]      victim;
  logic [WAY_W-1:0]          victim_way;
  logic                      victim_found;
  logic                      victim_evicts;

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      cost[w]        = (prior_write && prior_way[w]) ? decided_cost : cmp_cost[w];
      prior_first[w] = (decided_cost < cmp_cost[w]) ||
                       (decided_cost == cmp_cost[w] && decided_way < WAY_W'(w));
    end
  end

  always_comb begin
    int pair;
    pair = 0;
    victim = '1;
    for (int i = 0; i < BANK_WAYS; i++) begin
      for (int j = i + 1; j < BANK_WAYS; j++) begin
        if (prior_write && prior_way[i]) begin
          victim[i] = victim[i] && prior_first[j];
          victim[j] = victim[j] && !prior_first[j];
        end else if (prior_write && prior_way[j]) begin
          victim[i] = victim[i] && !prior_first[i];
          victim[j] = victim[j] && prior_first[i];
        end else begin
          victim[i] = victim[i] && cmp_order[pair];
          victim[j] = victim[j] && !cmp_order[pair];
        end
        pair++;
      end
    end
  end

  // The lowest cost decides whether a victim exists and whether it holds an
  // entry, without waiting for the victim itself.
  always_comb begin
    victim_found  = 1'b0;
    victim_evicts = 1'b1;
    for (int w = 0; w < BANK_WAYS; w++) begin
      victim_found  = victim_found || (cost[w] != NO_VICTIM);
      victim_evicts = victim_evicts && (cost[w] != 3'd0);
    end
    victim_evicts = victim_evicts && victim_found;
  end

  assign victim_way = encode(victim);

  // Old contents for an age-out or an eviction
  logic [BANK_WAYS-1:0]   old_select;
  logic                   old_prior;
  logic [WRITE_DEPTH:0]   old_source;
  logic [ENTRY_W-1:0]     old_stored;

  assign old_select = cmp_walk ? cmp_match : victim;
  assign old_prior  = prior_write && (|(old_select & prior_way));

  always_comb begin
    for (int s = 0; s <= WRITE_DEPTH; s++) begin
      old_source[s] = 1'b0;
      for (int w = 0; w < BANK_WAYS; w++) begin
        old_source[s] = old_source[s] || (cmp_source[s] && old_select[w] && source_way[s] == WAY_W'(w));
      end
    end
  end

  always_comb begin
    old_stored = '0;
    for (int w = 0; w < BANK_WAYS; w++) begin
      old_stored = old_stored | (cmp_stored[w] & {ENTRY_W{old_select[w] && !cmp_bypass[w]}});
    end
    for (int s = 0; s <= WRITE_DEPTH; s++) begin
      old_stored = old_stored | (source_data[s] & {ENTRY_W{old_source[s]}});
    end
  end

  // ==========================================================================
  // Entry and request fields
  // ==========================================================================

  logic [1:0]         op;
  logic [KEY_W-1:0]   request_key;
  logic [31:0]        request_seq;
  logic [7:0]         request_es;
  logic [DEST_W-1:0]  request_dest;
  logic [7:0]         entry_es;
  logic [DEST_W-1:0]  entry_dest;
  logic [2:0]         entry_moves;
  logic [1:0]         entry_age;
  logic [2:0]         entry_stamp;

  assign op           = cmp_data[RQ_OP +: 2];
  assign request_key  = cmp_data[RQ_BD +: KEY_W];
  assign request_seq  = cmp_data[RQ_SEQ +: 32];
  assign request_es   = cmp_data[RQ_ES +: 8];
  assign request_dest = cmp_data[RQ_DEST +: DEST_W];
  assign entry_es     = entry[E_ES +: 8];
  assign entry_dest   = entry[E_DEST +: DEST_W];
  assign entry_moves  = entry[E_MOVES +: 3];
  assign entry_age    = entry[E_AGE +: 2];
  assign entry_stamp  = entry[E_STAMP +: 3];

  // ==========================================================================
  // Rules
  // ==========================================================================

  // The sequence compare, the increment and the attachment check run on the
  // stored entry and on the previous decision's data side by side, and the
  // late select between them comes last.
  function automatic logic newer_than(input logic [31:0] install_seq, input logic [31:0] entry_seq);
    logic [31:0] distance;
    distance = install_seq - entry_seq;
    return (distance != 32'd0) && !distance[31];
  endfunction

  function automatic logic attached(input logic [7:0] stored_es, input logic [DEST_W-1:0] stored_dest,
                                    input logic [7:0] es, input logic [DEST_W-1:0] dest);
    if (es != 8'd0) begin
      return stored_es == es;
    end else begin
      return stored_es == 8'd0 && stored_dest == dest;
    end
  endfunction

  logic        same_attachment;
  logic        pinned;
  logic        stale;
  logic [2:0]  moves_counted;
  logic        freezes;
  logic        newer;
  logic        older;
  logic [31:0] seq_next;
  logic        ages;
  logic        expires;
  logic        walk_changes;

  assign same_attachment = use_prior ? attached(decided_data[E_ES +: 8], decided_data[E_DEST +: DEST_W],
                                                request_es, request_dest)
                                     : attached(entry_stored[E_ES +: 8], entry_stored[E_DEST +: DEST_W],
                                                request_es, request_dest);
  assign newer           = use_prior ? newer_than(request_seq, decided_data[E_SEQ +: 32])
                                     : newer_than(request_seq, entry_stored[E_SEQ +: 32]);
  assign seq_next        = use_prior ? decided_data[E_SEQ +: 32] + 32'd1
                                     : entry_stored[E_SEQ +: 32] + 32'd1;

  assign pinned        = entry[E_FROZEN] || entry[E_STATIC] || entry[E_STICKY];
  assign stale         = (entry_stamp != window);
  assign moves_counted = stale ? 3'd1 : entry_moves + 3'd1;
  assign freezes       = (moves_counted >= 3'(MOVE_LIMIT));
  assign older         = entry[E_LOCAL] && !entry[E_STATIC] && !newer;

  assign ages         = cmp_aging && entry[E_VALID] && entry[E_LOCAL] && !entry[E_STATIC];
  assign expires      = ages && (entry_age == 2'd0);
  assign walk_changes = entry[E_VALID] && (ages || (stale && entry_moves != 3'd0));

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic       write;
  logic       first_event;
  logic [2:0] first_code;
  logic       first_old;
  logic       evict;
  logic [2:0] outcome;
  logic [1:0] kind;
  logic [1:0] used;
  logic [1:0] release_count;

  always_comb begin
    write       = 1'b0;
    first_event = 1'b0;
    first_code  = EV_LEARN;
    first_old   = 1'b0;
    evict       = 1'b0;
    outcome     = SA_MISS;
    kind        = RSP_WALKER;
    if (cmp_walk) begin
      write       = walk_changes;
      first_event = expires;
      first_code  = EV_AGE_OUT;
      first_old   = 1'b1;
    end else begin
      case (op)
        OP_LOOKUP: begin
          kind    = RSP_LOOKUP;
          outcome = hit ? SA_HIT : SA_MISS;
        end
        OP_LEARN: begin
          kind = RSP_LEARN;
          if (hit && same_attachment) begin
            outcome = SA_HIT;
            write   = (entry_age != AGE_FRESH);
          end else if (hit && pinned) begin
            outcome = SA_PINNED;
          end else if (hit) begin
            outcome     = freezes ? SA_FROZE : SA_MOVED;
            write       = 1'b1;
            first_event = 1'b1;
            first_code  = freezes ? EV_FREEZE : EV_MOVE;
          end else if (victim_found) begin
            outcome     = SA_LEARNED;
            write       = 1'b1;
            first_event = 1'b1;
            evict       = victim_evicts;
          end else begin
            outcome = SA_FULL;
          end
        end
        OP_INSTALL: begin
          kind = RSP_INSTALL;
          if (hit && older) begin
            outcome = IN_OLDER;
          end else if (hit) begin
            outcome = IN_REPLACED;
            write   = 1'b1;
          end else if (victim_found) begin
            outcome     = IN_INSERTED;
            write       = 1'b1;
            first_event = victim_evicts;
            first_code  = EV_EVICT;
            first_old   = 1'b1;
          end else begin
            outcome = IN_FULL;
          end
        end
        default: begin
          kind    = RSP_INSTALL;
          outcome = hit ? IN_DELETED : IN_ABSENT;
          write   = hit;
        end
      endcase
    end
  end

  assign used          = {1'b0, first_event} + {1'b0, evict};
  assign release_count = cmp_need - used;

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic               install;
  logic               learn;
  logic               fresh;
  logic               move;
  logic               renew;
  logic               clear;
  logic [ENTRY_W-1:0] written;
  logic [WAY_W-1:0]   write_way;

  // The data depends on the request kind and the hit only, never on the
  // outcome, so the sequence compare reaches the write enable alone.
  assign install = !cmp_walk && (op == OP_INSTALL);
  assign learn   = !cmp_walk && (op == OP_LEARN);
  assign fresh   = install || (learn && !hit);
  assign move    = learn && hit && !same_attachment;
  assign renew   = fresh || move;
  assign clear   = cmp_walk ? expires : (op == OP_DELETE);

  always_comb begin
    written                       = entry;
    written[E_BD +: KEY_W]        = cmp_walk ? entry[E_BD +: KEY_W] : request_key;
    written[E_VALID]              = 1'b1;
    if (renew) begin
      written[E_ES +: 8]          = request_es;
      written[E_DEST +: DEST_W]   = request_dest;
      written[E_STAMP +: 3]       = window;
    end
    if (fresh) begin
      written[E_SEQ +: 32]        = install ? request_seq : 32'd0;
      written[E_LOCAL]            = !install;
      written[E_STATIC]           = install && cmp_data[RQ_STATIC];
      written[E_STICKY]           = install && cmp_data[RQ_STICKY];
      written[E_FROZEN]           = 1'b0;
      written[E_MOVES +: 3]       = 3'd0;
    end
    if (move) begin
      written[E_SEQ +: 32]        = seq_next;
      written[E_LOCAL]            = 1'b1;
      written[E_FROZEN]           = freezes;
      written[E_MOVES +: 3]       = moves_counted;
    end
    if (cmp_walk) begin
      written[E_MOVES +: 3]       = stale ? 3'd0 : entry_moves;
      written[E_AGE +: 2]         = ages ? entry_age - 2'd1 : entry_age;
    end else begin
      written[E_AGE +: 2]         = AGE_FRESH;
    end
    if (clear) begin
      written                     = '0;
    end
  end

  assign write_way = (hit || cmp_walk) ? hit_way : victim_way;

  // ==========================================================================
  // Response and decision registers
  // ==========================================================================

  logic [RSP_W-1:0] response;

  always_comb begin
    response                          = '0;
    response[RS_TAG +: TAG_W]         = cmp_data[RQ_TAG +: TAG_W];
    response[RS_OP +: 2]              = kind;
    response[RS_HIT]                  = hit;
    response[RS_OUTCOME +: 3]         = outcome;
    response[RS_RELEASE +: 2]         = release_count;
    if (hit) begin
      response[RS_DEST +: DEST_W]     = entry_dest;
      response[RS_ES +: 8]            = entry_es;
      response[RS_LOCAL]              = entry[E_LOCAL];
      response[RS_STATIC]             = entry[E_STATIC];
      response[RS_FROZEN]             = entry[E_FROZEN];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      decided_valid <= 1'b0;
      event_valid   <= 1'b0;
      evict_valid   <= 1'b0;
    end else begin
      rsp_valid     <= cmp_valid;
      decided_valid <= cmp_valid && write;
      event_valid   <= cmp_valid && first_event;
      evict_valid   <= cmp_valid && evict;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      rsp_data     <= response;
      decided_set  <= cmp_data[RQ_SET +: SET_W];
      decided_way  <= write_way;
      decided_data <= written;
      decided_cost <= entry_cost(written);
      decided_walk <= cmp_walk;
      event_code   <= first_code;
      event_old    <= first_old;
      old_entry    <= old_prior ? decided_data : old_stored;
    end
  end

endmodule
