// ----------------------------------------------------------------------------
// top_dispatch.sv  Bank dispatch, credits and notification reservations
// ----------------------------------------------------------------------------

module top_dispatch
  import evpn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         learn_enable,
  input  logic                         aging_enable,
  input  logic                         age_tick,

  input  logic                         hash_valid,
  input  logic [TAG_W-1:0]             hash_tag,
  input  logic [1:0]                   hash_da_bank,
  input  logic [SET_W-1:0]             hash_da_set,
  input  logic [1:0]                   hash_sa_bank,
  input  logic [SET_W-1:0]             hash_sa_set,
  input  logic [47:0]                  hash_da,
  input  logic [47:0]                  hash_sa,
  input  logic [11:0]                  hash_bd,
  input  logic [10:0]                  hash_port,
  input  logic [7:0]                   hash_es,
  input  logic                         hash_remote,
  output logic                         next_free,

  input  logic                         slot_valid,
  input  logic                         slot_delete,
  input  logic [1:0]                   slot_bank,
  input  logic [SET_W-1:0]             slot_set,
  input  logic [47:0]                  slot_mac,
  input  logic [11:0]                  slot_bd,
  input  logic [31:0]                  slot_seq,
  input  logic [7:0]                   slot_es,
  input  logic [DEST_W-1:0]            slot_dest,
  input  logic                         slot_static,
  input  logic                         slot_sticky,
  output logic                         slot_take,

  input  logic                         lk_valid,
  input  logic                         lk_learn,

  input  logic [3:0]                   release_count,
  input  logic                         ntf_pop,

  output logic [BANKS-1:0]             req_valid,
  output logic [BANKS-1:0][REQ_W-1:0]  req_data,
  input  logic [BANKS-1:0]             req_credit,
  input  logic [BANKS-1:0]             age_req,
  output logic [BANKS-1:0]             age_grant,

  input  logic [BANKS-1:0]             install_room,
  output logic                         install_blocked,
  output logic [BANKS-1:0]             bank_idle,
  output logic [BANKS-1:0]             bank_install,
  output logic [BANKS-1:0]             bank_aging_visit,
  output logic [BANKS-1:0]             bank_window_visit,
  output logic [BANKS-1:0]             sa_void,

  output logic                         count_conflict,
  output logic                         count_no_space
);

  // ==========================================================================
  // Stage 3
  // ==========================================================================

  logic                 stage_valid;
  logic [TAG_W-1:0]     stage_tag;
  logic [1:0]           stage_da_bank;
  logic [SET_W-1:0]     stage_da_set;
  logic [1:0]           stage_sa_bank;
  logic [SET_W-1:0]     stage_sa_set;
  logic [47:0]          stage_da;
  logic [47:0]          stage_sa;
  logic [11:0]          stage_bd;
  logic [10:0]          stage_port;
  logic [7:0]           stage_es;
  logic                 stage_local;
  logic                 stage_conflict;
  logic                 da_sent;
  logic                 sa_sent;
  logic                 da_go;
  logic                 sa_go;
  logic                 stage_done;
  logic                 load;

  assign stage_done = stage_valid & (da_sent | da_go) & (sa_sent | sa_go);
  assign next_free  = !stage_valid | stage_done;
  assign load       = hash_valid & next_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      da_sent     <= 1'b0;
      sa_sent     <= 1'b0;
    end else begin
      stage_valid <= load | (stage_valid & !stage_done);
      da_sent     <= stage_valid & !stage_done & (da_sent | da_go);
      sa_sent     <= stage_valid & !stage_done & (sa_sent | sa_go);
    end
  end

  localparam int STAGE_W = TAG_W + 2 * (2 + SET_W) + 48 + 48 + 12 + 11 + 8 + 2;

  top_gated_reg #(
    .WIDTH (STAGE_W)
  ) u_stage (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (load),
    .d         ({hash_tag, hash_da_bank, hash_da_set, hash_sa_bank, hash_sa_set,
                 hash_da, hash_sa, hash_bd, hash_port, hash_es,
                 !hash_remote && hash_port != EGRESS_PORT,
                 hash_da_bank == hash_sa_bank}),
    .q         ({stage_tag, stage_da_bank, stage_da_set, stage_sa_bank, stage_sa_set,
                 stage_da, stage_sa, stage_bd, stage_port, stage_es,
                 stage_local, stage_conflict})
  );

  // ==========================================================================
  // BD learn checks from resolve
  // ==========================================================================

  // The check of a descriptor arrives two edges after its intake, while the
  // descriptor may still wait in the intake register, the hash skid or the
  // hash register, so the results queue in order, one for each of those and
  // one for stage 3. With the queue empty the result arriving now belongs to
  // stage 3.
  localparam int CHECKS = 4;

  logic [CHECKS-1:0] check_bits;
  logic [CHECKS-1:0] check_kept;
  logic [2:0]        check_count;
  logic [2:0]        check_kept_count;
  logic              check_head;
  logic              check_hold;

  assign check_head       = check_count == 3'd0 ? lk_learn : check_bits[0];
  assign check_hold       = !(stage_done && check_count == 3'd0);
  assign check_kept_count = check_count - 3'(stage_done);

  always_comb begin
    check_kept = stage_done ? {1'b0, check_bits[CHECKS-1:1]} : check_bits;
    if (lk_valid) begin
      check_kept[check_kept_count[1:0]] = lk_learn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_count <= '0;
    end else if (check_hold) begin
      check_count <= check_kept_count + 3'(lk_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (check_hold) begin
      check_bits <= check_kept;
    end
  end

  // ==========================================================================
  // Notification space
  // ==========================================================================

  localparam int AVAIL_W = 6;

  logic [AVAIL_W-1:0] avail;
  logic               space_1;
  logic               space_2;
  logic               space_3;
  logic [3:0]         space_walk;

  assign space_1 = avail >= AVAIL_W'(1);
  assign space_2 = avail >= AVAIL_W'(2);
  assign space_3 = avail >= AVAIL_W'(3);

  for (genvar k = 0; k < 4; k++) begin : g_space_walk
    assign space_walk[k] = avail >= AVAIL_W'(BANK_WAYS + k);
  end

  // ==========================================================================
  // Per-bank arbitration
  // ==========================================================================

  // Descriptors go first, so that no accepted descriptor waits for an
  // install. An install that loses a bank pauses the port, which gives it
  // the next free cycle.
  logic [BANKS-1:0][3:0] credit;
  logic [BANKS-1:0]      da_want;
  logic [BANKS-1:0]      sa_want;
  logic [BANKS-1:0]      in_want;
  logic [BANKS-1:0]      da_grant;
  logic [BANKS-1:0]      sa_grant;
  logic [BANKS-1:0]      in_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic credit_ok;
    logic grant;

    assign credit_ok  = credit[b] != 4'd0;
    assign grant      = da_grant[b] | sa_grant[b] | in_grant[b];
    assign da_want[b] = stage_valid & !da_sent & (stage_da_bank == 2'(b));
    assign sa_want[b] = stage_valid & !sa_sent & (stage_sa_bank == 2'(b))
                      & (!stage_conflict | da_sent);
    assign in_want[b] = slot_valid & (slot_bank == 2'(b)) & (slot_delete | space_1) & install_room[b];

    assign da_grant[b] = credit_ok & da_want[b];
    assign sa_grant[b] = credit_ok & sa_want[b] & !da_want[b];
    assign in_grant[b] = credit_ok & in_want[b] & !da_want[b] & !sa_want[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= 4'(BANK_CREDITS);
      end else begin
        credit[b] <= credit[b] - 4'(grant) + 4'(req_credit[b]);
      end
    end
  end

  assign da_go           = |da_grant;
  assign sa_go           = |sa_grant;
  assign slot_take       = |in_grant;
  assign install_blocked = |(in_want & ~in_grant);
  assign bank_idle       = ~(da_grant | sa_grant | in_grant);
  assign bank_install    = in_grant;

  // ==========================================================================
  // Learn decision
  // ==========================================================================

  logic install_reserve;
  logic learn_allowed;
  logic learn_space;
  logic sa_learn;

  assign install_reserve = slot_take & !slot_delete;
  assign learn_allowed   = stage_local & check_head & learn_enable;
  assign learn_space     = install_reserve ? space_3 : space_2;
  assign sa_learn        = sa_go & learn_allowed & learn_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_conflict <= 1'b0;
      count_no_space <= 1'b0;
    end else begin
      count_conflict <= stage_done & stage_conflict;
      count_no_space <= sa_go & learn_allowed & !learn_space;
    end
  end

  // ==========================================================================
  // Aging walker grants
  // ==========================================================================

  logic [BANKS-1:0] walk_wait;
  logic [BANKS-1:0] walk_ask;
  logic [BANKS-1:0] walk_pick;
  logic [1:0]       walk_turn;
  logic             walk_space;
  logic             walk_go;

  assign walk_ask   = age_req & ~walk_wait;
  assign walk_space = space_walk[{sa_learn, install_reserve}];

  always_comb begin
    logic [1:0] bank;

    walk_pick = '0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      bank = walk_turn + 2'(step);
      if (walk_ask[bank]) begin
        walk_pick       = '0;
        walk_pick[bank] = 1'b1;
      end
    end
  end

  // With aging off no grant is given, and the banks ask for none
  assign walk_go = aging_enable & (|walk_ask) & walk_space;

  // An aging visit starts at its grant. With aging on, a window visit starts
  // at a tick that finds its bank still waiting for a grant; with aging off,
  // every tick gives every bank's walker one window visit.
  assign bank_aging_visit  = walk_go ? walk_pick : '0;
  assign bank_window_visit = age_tick ? (walk_ask | {BANKS{!aging_enable}}) : '0;

  // A granted bank keeps its request up until it has seen the grant, so it
  // gets no second grant before its request has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_grant <= '0;
      walk_wait <= '0;
      walk_turn <= '0;
    end else begin
      age_grant <= walk_go ? walk_pick : '0;
      walk_wait <= (walk_wait | (walk_go ? walk_pick : '0)) & age_req;
      if (walk_go) begin
        for (int b = 0; b < BANKS; b++) begin
          if (walk_pick[b]) begin
            walk_turn <= 2'(b + 1);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reservation count
  // ==========================================================================

  // The reservations of this cycle are known late, so all eight possible
  // totals are subtracted in parallel and the late select picks one.
  logic [AVAIL_W-1:0] avail_plus;
  logic [AVAIL_W-1:0] avail_next [8];

  assign avail_plus = avail + AVAIL_W'(release_count) + AVAIL_W'(ntf_pop);

  for (genvar k = 0; k < 8; k++) begin : g_avail_next
    assign avail_next[k] = avail_plus - AVAIL_W'(2 * (k % 2) + (k / 2) % 2 + BANK_WAYS * (k / 4));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= AVAIL_W'(NTF_DEPTH);
    end else begin
      avail <= avail_next[{walk_go, install_reserve, sa_learn}];
    end
  end

  // ==========================================================================
  // Dispatch register, cycle 4
  // ==========================================================================

  logic [BANKS-1:0]  pick_da;
  logic [BANKS-1:0]  pick_sa;
  logic [BANKS-1:0]  pick_in;
  logic              pick_learn;
  logic              pick_local;
  logic [TAG_W-1:0]  pick_tag;
  logic [SET_W-1:0]  pick_da_set;
  logic [SET_W-1:0]  pick_sa_set;
  logic [47:0]       pick_da_mac;
  logic [47:0]       pick_sa_mac;
  logic [11:0]       pick_bd;
  logic [10:0]       pick_port;
  logic [7:0]        pick_es;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_da <= '0;
      pick_sa <= '0;
      pick_in <= '0;
    end else begin
      pick_da <= da_grant;
      pick_sa <= sa_grant;
      pick_in <= in_grant;
    end
  end

  // The install slot keeps its fields until the link register has taken
  // them, because the next MAC command needs three cycles to reach it.
  always_ff @(posedge clk) begin
    pick_learn  <= sa_learn;
    pick_local  <= stage_local;
    pick_tag    <= stage_tag;
    pick_da_set <= stage_da_set;
    pick_sa_set <= stage_sa_set;
    pick_da_mac <= stage_da;
    pick_sa_mac <= stage_sa;
    pick_bd     <= stage_bd;
    pick_port   <= stage_port;
    pick_es     <= stage_es;
  end

  // A local SA sent as a lookup settles the write that the port pacing
  // charged for it
  assign sa_void = pick_local && !pick_learn ? pick_sa : '0;

  // ==========================================================================
  // Link registers, cycle 5
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    logic [REQ_W-1:0] request;

    always_comb begin
      request                  = '0;
      request[RQ_TAG +: TAG_W] = pick_tag;
      if (pick_in[b]) begin
        request[RQ_OP +: 2]      = slot_delete ? OP_DELETE : OP_INSTALL;
        request[RQ_SET +: SET_W] = slot_set;
        request[RQ_MAC +: 48]    = slot_mac;
        request[RQ_BD +: 12]     = slot_bd;
        request[RQ_SEQ +: 32]    = slot_seq;
        request[RQ_ES +: 8]      = slot_es;
        request[RQ_DEST +: 15]   = slot_dest;
        request[RQ_STATIC]       = slot_static;
        request[RQ_STICKY]       = slot_sticky;
      end else begin
        request[RQ_OP +: 2]      = pick_sa[b] && pick_learn ? OP_LEARN : OP_LOOKUP;
        request[RQ_SET +: SET_W] = pick_sa[b] ? pick_sa_set : pick_da_set;
        request[RQ_MAC +: 48]    = pick_sa[b] ? pick_sa_mac : pick_da_mac;
        request[RQ_BD +: 12]     = pick_bd;
        request[RQ_ES +: 8]      = pick_es;
        request[RQ_DEST +: 15]   = {4'b0000, pick_port};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[b] <= 1'b0;
      end else begin
        req_valid[b] <= pick_da[b] | pick_sa[b] | pick_in[b];
      end
      req_data[b] <= request;
    end
  end

endmodule
