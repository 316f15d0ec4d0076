// ----------------------------------------------------------------------------
// evpn_tb_model.sv  Reference model of the EVPN lookup engine
// ----------------------------------------------------------------------------

package evpn_tb_model;

  import evpn_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic [47:0] mac;
    logic [11:0] bd;
    logic [31:0] seq;
    logic [7:0]  es;
    logic [14:0] dest;
    logic        valid;
    logic        is_local;
    logic        is_static;
    logic        sticky;
    logic        frozen;
    logic [2:0]  moves;
    logic [1:0]  age;
    logic [2:0]  stamp;
  } entry_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [47:0] da;
    logic [47:0] sa;
    logic [11:0] bd;
    logic [10:0] port;
    logic [7:0]  es;
    logic        remote;
    logic [31:0] entropy;
  } desc_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  action;
    logic [3:0]  reason;
    logic [1:0]  out_kind;
    logic [13:0] out_index;
    logic [7:0]  da_es;
    logic [9:0]  group;
    logic [2:0]  count;
    logic [1:0]  member;
    logic [2:0]  sa_outcome;
    logic        sa_hit;
    logic        da_hit;
    logic        da_local;
    logic        da_static;
    logic        da_frozen;
    logic        df;
    logic [11:0] bd;
    logic [13:0] bd_flags;
  } result_t;

  typedef struct packed {
    logic [2:0]  event_kind;
    logic [47:0] mac;
    logic [11:0] bd;
    logic [31:0] seq;
    logic [7:0]  es;
    logic [14:0] dest;
    logic [2:0]  moves;
    logic        frozen;
    logic        sticky;
    logic        is_static;
    logic [3:0]  way;
  } note_t;

  // Group of events from one bank decision, in any order among themselves
  typedef struct {
    note_t notes[$];
    int    origin;
    bit    moves_wild;
  } note_group_t;

  // Pending table or MAC command, applied at a free point in the stream
  typedef struct {
    int          kind;
    logic [31:0] stage[5];
    longint      issued;
    bit          optional;
  } command_t;

  // One aging interval of the walker
  typedef struct {
    longint start;
    longint stop;
    longint period;
    bit     granted;
  } aging_span_t;

  // ==========================================================================
  // Hash
  // ==========================================================================

  // Called from many places in the bench; kept out of line so that its
  // unrolled loop is compiled once
  function automatic logic [15:0] crc16(logic [47:0] mac, logic [11:0] bd);
    /* verilator no_inline_task */
    logic [63:0] word;
    logic [15:0] crc;
    logic        feedback;
    word = {4'b0000, bd, mac};
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic int bank_of(logic [47:0] mac, logic [11:0] bd);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = crc16(mac, bd);
    return int'(crc[1:0]);
  endfunction

  function automatic int set_of(logic [47:0] mac, logic [11:0] bd);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = crc16(mac, bd);
    return int'(crc[9:2]);
  endfunction

  function automatic bit newer(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return (diff != 0) && (diff[31] == 1'b0);
  endfunction

  function automatic logic [30:0] hrw_weight(logic [28:0] digest, logic [19:0] key);
    /* verilator no_inline_task */
    logic [63:0] product;
    product = 64'(1103515245) * 64'(digest ^ 29'(key)) + 64'(12345);
    return product[30:0];
  endfunction

  function automatic note_t note_of(logic [2:0] kind, entry_t e, int way);
    /* verilator no_inline_task */
    note_t n;
    n.event_kind = kind;
    n.mac = e.mac;
    n.bd = e.bd;
    n.seq = e.seq;
    n.es = e.es;
    n.dest = e.dest;
    n.moves = e.moves;
    n.frozen = e.frozen;
    n.sticky = e.sticky;
    n.is_static = e.is_static;
    n.way = 4'(way);
    return n;
  endfunction

  function automatic string note_text(note_t n);
    return $sformatf("ev=%0d mac=%012h bd=%03h seq=%08h es=%02h dest=%04h moves=%0d fz=%0d st=%0d sk=%0d way=%0d",
                     n.event_kind, n.mac, n.bd, n.seq, n.es, n.dest, n.moves, n.frozen, n.is_static,
                     n.sticky, n.way);
  endfunction

  function automatic string result_text(result_t r);
    string head;
    string tail;
    head = $sformatf("tag=%04h act=%0d why=%0d out=%0d/%04h da_es=%02h grp=%03h cnt=%0d mbr=%0d", r.tag, r.action,
                     r.reason, r.out_kind, r.out_index, r.da_es, r.group, r.count, r.member);
    tail = $sformatf("sa=%0d sa_hit=%0d da_hit=%0d loc=%0d st=%0d fz=%0d df=%0d bd=%03h fl=%04h", r.sa_outcome,
                     r.sa_hit, r.da_hit, r.da_local, r.da_static, r.da_frozen, r.df, r.bd, r.bd_flags);
    return {head, " ", tail};
  endfunction

  function automatic desc_t pack_desc(logic [15:0] tag, logic [47:0] da, logic [47:0] sa, logic [11:0] bd,
                                       logic [10:0] port, logic [7:0] es, bit remote, logic [31:0] entropy);
    /* verilator no_inline_task */
    desc_t d;
    d.tag = tag;
    d.da = da;
    d.sa = sa;
    d.bd = bd;
    d.port = port;
    d.es = es;
    d.remote = remote;
    d.entropy = entropy;
    return d;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class bench_random;

    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 0) ? 64'd1 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function logic [47:0] mac();
      logic [47:0] value;
      value = {next()[15:0], next()};
      value[40] = 1'b0;
      return value;
    endfunction

    function logic [47:0] mac_in(int bank, int set, logic [11:0] bd);
      logic [47:0] value;
      forever begin
        value = mac();
        if ((bank < 0 || bank_of(value, bd) == bank) && (set < 0 || set_of(value, bd) == set)) return value;
      end
    endfunction

  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class evpn_model;

    entry_t      table_entry[BANKS][SETS][BANK_WAYS];
    longint      age_time[BANKS][SETS][BANK_WAYS];
    bit          recent_insert[BANKS][SETS][BANK_WAYS];
    logic [127:0] es_table[256];
    logic [63:0] bd_table[1024];
    logic [63:0] group_table[1024];

    logic [1:0]  engine;
    bit          learn_enable;
    bit          aging_enable;
    logic [28:0] digest;
    logic [2:0]  window;
    bit          window_known;
    aging_span_t spans[$];

    longint      count_desc;
    longint      count_learn;
    longint      count_move;
    longint      count_age_out;
    longint      count_evict;
    longint      count_install;
    longint      count_refused;
    longint      count_no_space;
    longint      count_no_space_unseen;
    longint      count_conflict;

    note_group_t expected[BANKS][$];
    note_group_t expected_install[BANKS][$];
    note_t       received[BANKS][$];
    command_t    pending[$];

    int          forced_move;
    int          errors;
    int          error_print_limit;
    int          notes_seen;
    int          age_outs_seen;
    bit          quiet;

    function new();
      error_print_limit = 30;
      forced_move = -1;
      reset_core();
      reset_control();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_print_limit) $display("ERROR: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < BANK_WAYS; w++) begin
            table_entry[b][s][w] = '0;
            age_time[b][s][w] = 0;
            recent_insert[b][s][w] = 0;
          end
        end
        expected[b].delete();
        expected_install[b].delete();
        received[b].delete();
      end
      foreach (es_table[i]) es_table[i] = '0;
      foreach (bd_table[i]) bd_table[i] = '0;
      foreach (group_table[i]) group_table[i] = '0;
      pending.delete();
      spans.delete();
      window = 3'd0;
      window_known = 1;
      count_desc = 0;
      count_learn = 0;
      count_move = 0;
      count_age_out = 0;
      count_evict = 0;
      count_install = 0;
      count_refused = 0;
      count_no_space = 0;
      count_no_space_unseen = 0;
      count_conflict = 0;
    endfunction

    function void reset_control();
      engine = 2'd0;
      learn_enable = 0;
      aging_enable = 0;
      digest = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Table search
    // ------------------------------------------------------------------------

    function int find_way(int b, int s, logic [47:0] mac, logic [11:0] bd);
      for (int w = 0; w < BANK_WAYS; w++) begin
        entry_t e;
        e = table_entry[b][s][w];
        if (e.valid && e.mac == mac && e.bd == bd) return w;
      end
      return -1;
    endfunction

    // Visits of the walker that may have reached an entry since it was written
    function void visit_bounds(longint since, longint now, output int low, output int high);
      low = 0;
      high = 0;
      foreach (spans[i]) begin
        longint from;
        longint upto;
        longint ticks;
        from = (spans[i].start > since) ? spans[i].start : since;
        upto = (spans[i].stop < 0 || spans[i].stop > now) ? now : spans[i].stop;
        if (upto <= from) continue;
        ticks = (upto - from) / spans[i].period;
        high += int'((ticks + 1) / SETS) + 1;
        if (spans[i].granted && ticks > 2) low += int'((ticks - 2) / SETS);
      end
    endfunction

    function void age_range(int b, int s, int w, longint now, output int low, output int high);
      entry_t e;
      int     visits_low;
      int     visits_high;
      e = table_entry[b][s][w];
      if (!e.is_local || e.is_static) begin
        low = e.age;
        high = e.age;
        return;
      end
      visit_bounds(age_time[b][s][w], now, visits_low, visits_high);
      low = int'(e.age) - visits_high;
      high = int'(e.age) - visits_low;
      if (low < 0) low = 0;
      if (high < 0) high = 0;
    endfunction

    // Victim of an insert: the lowest invalid way, else the local non-static
    // way of lowest age. Where ages are uncertain after aging, every way that
    // can be the first minimum is returned in candidates.
    function int victim(int b, int s, longint now, output bit candidates[BANK_WAYS]);
      int low[BANK_WAYS];
      int high[BANK_WAYS];
      bit eligible[BANK_WAYS];
      int first;
      foreach (candidates[w]) candidates[w] = 0;
      for (int w = 0; w < BANK_WAYS; w++) begin
        if (!table_entry[b][s][w].valid) begin
          candidates[w] = 1;
          return w;
        end
      end
      first = -1;
      for (int w = 0; w < BANK_WAYS; w++) begin
        entry_t e;
        e = table_entry[b][s][w];
        eligible[w] = e.is_local && !e.is_static;
        if (eligible[w]) age_range(b, s, w, now, low[w], high[w]);
      end
      for (int w = 0; w < BANK_WAYS; w++) begin
        bit possible;
        if (!eligible[w]) continue;
        possible = 1;
        for (int c = 0; c < BANK_WAYS; c++) begin
          if (!eligible[c] || c == w) continue;
          if (c < w && !(high[c] > low[w])) possible = 0;
          if (c > w && !(high[c] >= low[w])) possible = 0;
        end
        candidates[w] = possible;
        if (possible && first < 0) first = w;
      end
      return first;
    endfunction

    // ------------------------------------------------------------------------
    // Designated forwarder
    // ------------------------------------------------------------------------

    function bit election(logic [7:0] es, logic [11:0] bd);
      logic [127:0] entry;
      int           peers;
      int           members;
      logic [19:0]  key;
      logic [30:0]  local_weight;
      entry = es_table[es];
      if (es == 0 || !entry[ES_VALID]) return 1;
      peers = int'(entry[ES_PEERS +: 3]);
      if (peers > 4) peers = 4;
      members = peers + 1;
      if (!entry[ES_HRW]) return (int'(bd) % members) == int'(entry[ES_ORDINAL +: 3]);
      key = {bd, es};
      local_weight = hrw_weight(digest, key);
      for (int p = 0; p < members - 1; p++) begin
        logic [28:0] peer_digest;
        logic [30:0] peer_weight;
        peer_digest = entry[DIGEST_W * p +: DIGEST_W];
        peer_weight = hrw_weight(peer_digest, key);
        if (!(local_weight > peer_weight || (local_weight == peer_weight && digest >= peer_digest))) return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Learn capability of a descriptor's SA request
    // ------------------------------------------------------------------------

    function bit learn_capable(desc_t d);
      logic [63:0] bd_entry;
      bd_entry = bd_table[d.bd[9:0]];
      return !d.remote && d.port != EGRESS_PORT && bd_entry[BD_VALID] && bd_entry[BD_LEARN] &&
             d.bd[11:10] == engine && learn_enable;
    endfunction

    // ------------------------------------------------------------------------
    // Learn decision, without side effects
    // ------------------------------------------------------------------------

    typedef struct {
      int     outcome;
      bit     found;
      bit     write;
      int     way;
      entry_t entry;
      note_t  notes[$];
      bit     way_open[BANK_WAYS];
      bit     moves_open;
    } learn_plan_t;

    function void plan_learn(desc_t d, longint now, output learn_plan_t plan);
      int           b;
      int           s;
      int           w;
      logic [14:0]  port_dest;
      entry_t       e;
      entry_t       n;
      b = bank_of(d.sa, d.bd);
      s = set_of(d.sa, d.bd);
      port_dest = {4'b0000, d.port};
      plan.write = 0;
      plan.notes.delete();
      plan.moves_open = 0;
      foreach (plan.way_open[i]) plan.way_open[i] = 0;
      w = find_way(b, s, d.sa, d.bd);
      plan.found = (w >= 0);
      if (w >= 0) begin
        bit same;
        e = table_entry[b][s][w];
        same = (e.es == d.es && d.es != 0) || (e.es == 0 && d.es == 0 && e.dest == port_dest);
        plan.way = w;
        if (same) begin
          plan.outcome = SA_HIT;
          plan.write = 1;
          plan.entry = e;
          plan.entry.age = AGE_FRESH;
        end else if (e.frozen || e.is_static || e.sticky) begin
          plan.outcome = SA_PINNED;
        end else begin
          int low;
          int high;
          n = e;
          n.is_local = 1;
          n.es = d.es;
          n.dest = port_dest;
          n.seq = e.seq + 1;
          n.age = AGE_FRESH;
          if (window_known && e.stamp == window && !moves_may_clear(b, s, w, now)) begin
            n.moves = (e.moves == 3'd7) ? 3'd7 : e.moves + 3'd1;
          end else if (window_known && e.stamp != window) begin
            n.moves = 3'd1;
            n.stamp = window;
          end else begin
            // Window or move count uncertain after aging; the event settles it
            plan.moves_open = 1;
            n.moves = (e.moves == 3'd7) ? 3'd7 : e.moves + 3'd1;
            if (window_known) n.stamp = window;
            if (forced_move == SA_MOVED && n.moves >= 3'(MOVE_LIMIT)) n.moves = 3'd1;
          end
          n.frozen = (n.moves >= 3'(MOVE_LIMIT));
          plan.outcome = n.frozen ? SA_FROZE : SA_MOVED;
          plan.write = 1;
          plan.entry = n;
          plan.notes.push_back(note_of(n.frozen ? EV_FREEZE : EV_MOVE, n, w));
        end
      end else begin
        int v;
        v = victim(b, s, now, plan.way_open);
        if (v < 0) begin
          plan.outcome = SA_FULL;
        end else begin
          n = '0;
          n.mac = d.sa;
          n.bd = d.bd;
          n.seq = '0;
          n.es = d.es;
          n.dest = port_dest;
          n.valid = 1;
          n.is_local = 1;
          n.age = AGE_FRESH;
          n.stamp = window;
          plan.outcome = SA_LEARNED;
          plan.write = 1;
          plan.way = v;
          plan.entry = n;
          plan.notes.push_back(note_of(EV_LEARN, n, v));
          if (table_entry[b][s][v].valid) plan.notes.push_back(note_of(EV_EVICT, table_entry[b][s][v], v));
        end
      end
    endfunction

    function bit moves_may_clear(int b, int s, int w, longint now);
      int low;
      int high;
      visit_bounds(age_time[b][s][w], now, low, high);
      return !window_known || (spans.size() > 0 && high > 0);
    endfunction

    // Takes the DUT's own choice of way or move count from an event that has
    // already arrived, where the rules leave it open
    function void settle_plan(desc_t d, ref learn_plan_t plan);
      int b;
      int s;
      b = bank_of(d.sa, d.bd);
      s = set_of(d.sa, d.bd);
      if (plan.outcome == SA_LEARNED) begin
        int open;
        open = 0;
        foreach (plan.way_open[w]) open += plan.way_open[w];
        if (open > 1 || recent_way_taken(b, s, plan.way)) begin
          foreach (received[b][i]) begin
            note_t r;
            r = received[b][i];
            if (r.event_kind == EV_LEARN && r.mac == d.sa && r.bd == d.bd) begin
              int w;
              w = int'(r.way);
              if (w < BANK_WAYS && w != plan.way && (plan.way_open[w] || second_victim(b, s, plan.way) == w)) begin
                plan.way = w;
                plan.notes.delete();
                plan.notes.push_back(note_of(EV_LEARN, plan.entry, w));
                if (table_entry[b][s][w].valid) plan.notes.push_back(note_of(EV_EVICT, table_entry[b][s][w], w));
              end
              break;
            end
          end
        end
      end
      if ((plan.outcome == SA_MOVED || plan.outcome == SA_FROZE) && plan.moves_open) begin
        foreach (received[b][i]) begin
          note_t r;
          r = received[b][i];
          if ((r.event_kind == EV_MOVE || r.event_kind == EV_FREEZE) && r.mac == d.sa && r.bd == d.bd) begin
            entry_t old;
            old = table_entry[b][s][plan.way];
            if (r.moves == 3'd1 || r.moves == ((old.moves == 3'd7) ? 3'd7 : old.moves + 3'd1)) begin
              plan.entry.moves = r.moves;
              plan.entry.frozen = (r.moves >= 3'(MOVE_LIMIT));
              plan.outcome = plan.entry.frozen ? SA_FROZE : SA_MOVED;
              plan.notes.delete();
              plan.notes.push_back(note_of(plan.entry.frozen ? EV_FREEZE : EV_MOVE, plan.entry, plan.way));
            end
            break;
          end
        end
      end
    endfunction

    // Two inserts into one set in a row take different ways (Requests that
    // meet); the way after the first victim is the second victim.
    function bit recent_way_taken(int b, int s, int w);
      return recent_insert[b][s][w];
    endfunction

    function int second_victim(int b, int s, int first);
      for (int w = 0; w < BANK_WAYS; w++) begin
        entry_t e;
        e = table_entry[b][s][w];
        if (w != first && (!e.valid || (e.is_local && !e.is_static))) return w;
      end
      return -1;
    endfunction

    function void commit_learn(desc_t d, learn_plan_t plan, longint now, int origin);
      int b;
      int s;
      note_group_t group;
      b = bank_of(d.sa, d.bd);
      s = set_of(d.sa, d.bd);
      for (int w = 0; w < BANK_WAYS; w++) recent_insert[b][s][w] = 0;
      if (plan.write) begin
        table_entry[b][s][plan.way] = plan.entry;
        age_time[b][s][plan.way] = now;
        if (plan.outcome == SA_LEARNED) recent_insert[b][s][plan.way] = 1;
      end
      foreach (plan.notes[i]) begin
        case (plan.notes[i].event_kind)
          EV_LEARN: count_learn++;
          EV_MOVE, EV_FREEZE: count_move++;
          EV_EVICT: count_evict++;
          default: ;
        endcase
      end
      if (plan.notes.size() > 0) begin
        group.notes = plan.notes;
        group.origin = origin;
        group.moves_wild = plan.moves_open;
        expected[b].push_back(group);
        match(b);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Result of one descriptor
    // ------------------------------------------------------------------------

    function result_t assemble(desc_t d, bit da_hit, entry_t da, int sa_outcome, bit sa_hit);
      result_t      r;
      logic [63:0]  bd_entry;
      logic [127:0] es_entry;
      logic [63:0]  group_entry;
      bit           bd_valid;
      bit           foreign;
      bit           df;
      bit           egress;
      bit           single_active;
      bit           is_group;
      int           count;
      bd_entry = bd_table[d.bd[9:0]];
      bd_valid = bd_entry[BD_VALID];
      foreign = (d.bd[11:10] != engine);
      df = election(d.es, d.bd);
      egress = (d.port == EGRESS_PORT);
      es_entry = es_table[d.es];
      single_active = (d.es != 0) && es_entry[ES_VALID] && !es_entry[ES_ALL_ACTIVE];
      r = '0;
      r.tag = d.tag;
      r.sa_outcome = 3'(sa_outcome);
      r.sa_hit = sa_hit;
      r.da_hit = da_hit;
      r.df = df;
      r.bd = d.bd;
      r.bd_flags = bd_valid ? bd_entry[BD_FLAGS +: 14] : '0;
      is_group = 0;
      count = 0;
      if (da_hit) begin
        r.da_es = da.es;
        r.da_local = da.is_local;
        r.da_static = da.is_static;
        r.da_frozen = da.frozen;
        if (da.dest[14:13] == 2'b01) begin
          is_group = 1;
          group_entry = group_table[da.dest[9:0]];
          count = int'(group_entry[AG_COUNT +: 3]);
          r.group = da.dest[9:0];
          r.count = 3'(count);
          if (count >= 1 && count <= 4) r.member = 2'(d.entropy % 32'(count));
        end
      end
      r.out_kind = OUT_NONE;
      r.out_index = '0;
      if (!bd_valid) begin
        r.action = ACT_DROP;
        r.reason = WHY_BD_INVALID;
      end else if (foreign) begin
        r.action = ACT_DROP;
        r.reason = WHY_FOREIGN_BD;
      end else if (!egress && !d.remote && single_active && !df) begin
        r.action = ACT_DROP;
        r.reason = WHY_DF_INGRESS;
      end else if (egress && !df) begin
        r.action = ACT_DROP;
        r.reason = WHY_DF_EGRESS;
      end else if (egress) begin
        r.action = ACT_FORWARD;
        r.reason = WHY_EGRESS_PASS;
      end else if (d.da[40]) begin
        r.action = ACT_FLOOD;
        r.reason = WHY_BUM;
        r.out_kind = OUT_FLOOD;
        r.out_index = bd_entry[BD_FLOOD +: 14];
      end else if (!da_hit) begin
        r.action = ACT_FLOOD;
        r.reason = WHY_UNKNOWN;
        r.out_kind = OUT_FLOOD;
        r.out_index = bd_entry[BD_FLOOD +: 14];
      end else if (d.remote && d.es != 0 && d.es == da.es) begin
        r.action = ACT_DROP;
        r.reason = WHY_SPLIT_HORIZON;
      end else if (d.remote && !da.is_local) begin
        r.action = ACT_DROP;
        r.reason = WHY_CORE_TO_CORE;
      end else if (is_group && (count == 0 || count > 4)) begin
        r.action = ACT_DROP;
        r.reason = WHY_GROUP_INVALID;
      end else if (is_group) begin
        r.action = ACT_FORWARD;
        r.reason = WHY_NONE;
        r.out_kind = OUT_NEXTHOP;
        r.out_index = group_entry[AG_HOP0 + 14 * int'(r.member) +: 14];
      end else if (da.dest[14]) begin
        r.action = ACT_FORWARD;
        r.reason = WHY_NONE;
        r.out_kind = OUT_NEXTHOP;
        r.out_index = da.dest[13:0];
      end else begin
        r.action = ACT_FORWARD;
        r.reason = WHY_NONE;
        r.out_kind = OUT_PORT;
        r.out_index = {3'b000, da.dest[10:0]};
      end
      return r;
    endfunction

    // One descriptor as the DUT may have seen it: learning as dispatched or
    // turned into a plain lookup
    function result_t predict(desc_t d, bit as_learn, longint now, output learn_plan_t plan);
      int     b;
      int     s;
      int     w;
      bit     da_hit;
      entry_t da;
      int     sa_outcome;
      bit     sa_hit;
      b = bank_of(d.da, d.bd);
      s = set_of(d.da, d.bd);
      w = find_way(b, s, d.da, d.bd);
      da_hit = (w >= 0);
      da = da_hit ? table_entry[b][s][w] : '0;
      if (as_learn) begin
        plan_learn(d, now, plan);
        settle_plan(d, plan);
        sa_outcome = plan.outcome;
        sa_hit = plan.found;
      end else begin
        plan.write = 0;
        plan.notes.delete();
        plan.outcome = 0;
        sa_hit = (find_way(bank_of(d.sa, d.bd), set_of(d.sa, d.bd), d.sa, d.bd) >= 0);
        sa_outcome = sa_hit ? SA_HIT : SA_MISS;
      end
      return assemble(d, da_hit, da, sa_outcome, sa_hit);
    endfunction

    // Checks one DUT result. lookup_allowed: the SA may have gone as a plain
    // lookup (no notification space, or CTRL changing under a reset);
    // no_space: such a lookup counts in CNT_NO_SPACE.
    function bit check_result(desc_t d, result_t got, longint now, longint accepted, bit capable,
                              bit lookup_allowed, bit no_space_possible, bit unsure, output result_t want);
      learn_plan_t plan;
      bit          ok;
      ok = 0;
      forever begin
        want = predict(d, capable, now, plan);
        if (want == got) begin
          // A refresh and a plain lookup give the same result, so a turned
          // down learn may go unseen
          if (capable && no_space_possible && plan.outcome == SA_HIT) count_no_space_unseen++;
          commit_learn(d, plan, now, 0);
          ok = 1;
          break;
        end
        // Move counts open after aging: the DUT's MOVED or FROZE stands
        if (capable && plan.moves_open && (got.sa_outcome == SA_MOVED || got.sa_outcome == SA_FROZE)) begin
          result_t alternative;
          learn_plan_t forced_plan;
          forced_move = got.sa_outcome;
          alternative = predict(d, 1, now, forced_plan);
          forced_move = -1;
          if (alternative == got) begin
            commit_learn(d, forced_plan, now, 0);
            ok = 1;
            break;
          end
        end
        if (capable && lookup_allowed) begin
          learn_plan_t lookup_plan;
          result_t     alternative;
          alternative = predict(d, 0, now, lookup_plan);
          if (alternative == got) begin
            if (no_space_possible) count_no_space++;
            ok = 1;
            break;
          end
        end
        // Learning switched on while the descriptor was in flight
        if (!capable && unsure) begin
          learn_plan_t learn_plan;
          result_t     alternative;
          bit          enabled;
          enabled = learn_enable;
          learn_enable = 1;
          if (learn_capable(d)) begin
            alternative = predict(d, 1, now, learn_plan);
            if (alternative == got) begin
              learn_enable = enabled;
              commit_learn(d, learn_plan, now, 0);
              ok = 1;
              break;
            end
          end
          learn_enable = enabled;
        end
        // A command issued before acceptance may have taken effect already
        if (pending.size() > 0 && pending[0].issued <= accepted) begin
          apply_command(pending.pop_front(), now);
          capable = learn_capable(d);
          continue;
        end
        break;
      end
      count_desc++;
      if (bank_of(d.sa, d.bd) == bank_of(d.da, d.bd)) count_conflict++;
      if (!ok) begin
        fail($sformatf("result mismatch\n  desc %044h\n  want %s\n  got  %s", d, result_text(want), result_text(got)));
        // Keep the model in step with the first expectation
        want = predict(d, capable, now, plan);
        commit_learn(d, plan, now, 0);
      end
      return ok;
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    function void queue_command(int kind, logic [31:0] stage[5], longint issued, bit optional = 0);
      command_t c;
      c.kind = kind;
      c.stage = stage;
      c.issued = issued;
      c.optional = optional;
      pending.push_back(c);
    endfunction

    // Commands that a reset may have dropped are forgotten, the rest applied
    function void settle_commands(longint now);
      while (pending.size() > 0) begin
        command_t c;
        c = pending.pop_front();
        if (!c.optional) apply_command(c, now);
      end
    endfunction

    function void apply_command(command_t c, longint now);
      case (c.kind)
        1: apply_install(c.stage, now);
        2: apply_delete(c.stage);
        3: es_table[c.stage[4][7:0]] = {c.stage[3], c.stage[2], c.stage[1], c.stage[0]};
        4: bd_table[c.stage[4][9:0]] = {c.stage[1], c.stage[0]};
        5: group_table[c.stage[4][9:0]] = {c.stage[1], c.stage[0]};
        default: ;
      endcase
    endfunction

    function void apply_install(logic [31:0] stage[5], longint now);
      logic [47:0] mac;
      logic [11:0] bd;
      entry_t      n;
      int          b;
      int          s;
      int          w;
      mac = {stage[1][15:0], stage[0]};
      bd = stage[1][27:16];
      b = bank_of(mac, bd);
      s = set_of(mac, bd);
      n = '0;
      n.mac = mac;
      n.bd = bd;
      n.is_static = stage[1][28];
      n.sticky = stage[1][29];
      n.seq = stage[2];
      n.es = stage[3][7:0];
      n.dest = stage[3][22:8];
      n.valid = 1;
      n.age = AGE_FRESH;
      n.stamp = window;
      for (int i = 0; i < BANK_WAYS; i++) recent_insert[b][s][i] = 0;
      w = find_way(b, s, mac, bd);
      if (w >= 0) begin
        entry_t e;
        e = table_entry[b][s][w];
        if (e.is_local && !e.is_static && !newer(n.seq, e.seq)) begin
          count_refused++;
        end else begin
          table_entry[b][s][w] = n;
          age_time[b][s][w] = now;
          count_install++;
        end
      end else begin
        bit candidates[BANK_WAYS];
        int v;
        v = victim(b, s, now, candidates);
        if (v < 0) begin
          count_refused++;
        end else begin
          if (table_entry[b][s][v].valid) begin
            note_group_t group;
            group.notes.push_back(note_of(EV_EVICT, table_entry[b][s][v], v));
            group.origin = 1;
            expected_install[b].push_back(group);
            count_evict++;
          end
          table_entry[b][s][v] = n;
          age_time[b][s][v] = now;
          count_install++;
          match(b);
        end
      end
    endfunction

    function void apply_delete(logic [31:0] stage[5]);
      logic [47:0] mac;
      logic [11:0] bd;
      int          b;
      int          s;
      int          w;
      mac = {stage[1][15:0], stage[0]};
      bd = stage[1][27:16];
      b = bank_of(mac, bd);
      s = set_of(mac, bd);
      w = find_way(b, s, mac, bd);
      if (w >= 0) table_entry[b][s][w] = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Notifications
    // ------------------------------------------------------------------------

    function void receive(note_t n, longint now);
      int b;
      notes_seen++;
      b = bank_of(n.mac, n.bd);
      if (n.event_kind == EV_AGE_OUT) begin
        age_out(n, now);
        return;
      end
      received[b].push_back(n);
      match(b);
    endfunction

    function bit take_from(ref note_group_t groups[$], note_t n);
      if (groups.size() == 0) return 0;
      foreach (groups[0].notes[i]) begin
        note_t want;
        note_t seen;
        want = groups[0].notes[i];
        seen = n;
        if (groups[0].moves_wild) begin
          want.moves = '0;
          want.frozen = '0;
          want.event_kind = EV_MOVE;
          seen.moves = '0;
          seen.frozen = '0;
          if (seen.event_kind == EV_FREEZE) seen.event_kind = EV_MOVE;
        end
        if (want == seen) begin
          if (groups[0].moves_wild) adopt_moves(n);
          groups[0].notes.delete(i);
          if (groups[0].notes.size() == 0) void'(groups.pop_front());
          return 1;
        end
      end
      return 0;
    endfunction

    function void adopt_moves(note_t n);
      int b;
      int s;
      int w;
      b = bank_of(n.mac, n.bd);
      s = set_of(n.mac, n.bd);
      w = int'(n.way);
      if (w < BANK_WAYS && table_entry[b][s][w].valid && table_entry[b][s][w].mac == n.mac) begin
        table_entry[b][s][w].moves = n.moves;
        table_entry[b][s][w].frozen = n.frozen;
      end
    endfunction

    bit matching;

    function void match(int b);
      if (matching) return;
      matching = 1;
      while (received[b].size() > 0) begin
        note_t n;
        n = received[b][0];
        if (take_from(expected[b], n) || take_from(expected_install[b], n)) begin
          void'(received[b].pop_front());
          continue;
        end
        // An install's eviction may arrive before the model has placed it
        if (pending.size() > 0 && pending[0].kind == 1) begin
          matching = 0;
          apply_command(pending.pop_front(), 0);
          matching = 1;
          continue;
        end
        if (expected[b].size() == 0 && expected_install[b].size() == 0) break;
        if (expected[b].size() > 0) begin
          fail($sformatf("notification mismatch in bank %0d\n  want %s\n  got  %s", b,
                         note_text(expected[b][0].notes[0]), note_text(n)));
          void'(expected[b][0].notes.pop_front());
          if (expected[b][0].notes.size() == 0) void'(expected[b].pop_front());
        end else begin
          fail($sformatf("notification mismatch in bank %0d\n  want %s\n  got  %s", b,
                         note_text(expected_install[b][0].notes[0]), note_text(n)));
          void'(expected_install[b][0].notes.pop_front());
          if (expected_install[b][0].notes.size() == 0) void'(expected_install[b].pop_front());
        end
        void'(received[b].pop_front());
      end
      matching = 0;
    endfunction

    function void age_out(note_t n, longint now);
      int     b;
      int     s;
      int     w;
      entry_t e;
      int     low;
      int     high;
      b = bank_of(n.mac, n.bd);
      s = set_of(n.mac, n.bd);
      w = int'(n.way);
      age_outs_seen++;
      count_age_out++;
      if (w >= BANK_WAYS) begin
        fail($sformatf("age-out with way %0d: %s", w, note_text(n)));
        return;
      end
      e = table_entry[b][s][w];
      if (!e.valid || e.mac != n.mac || e.bd != n.bd) begin
        fail($sformatf("age-out of an entry the model does not hold: %s", note_text(n)));
        return;
      end
      if (!e.is_local || e.is_static) begin
        fail($sformatf("age-out of a remote or static entry: %s", note_text(n)));
      end
      age_range(b, s, w, now, low, high);
      if (low > 0) fail($sformatf("age-out before the entry can reach age 0 (age %0d..%0d): %s", low, high, note_text(n)));
      if (n.seq != e.seq || n.es != e.es || n.dest != e.dest || n.frozen != e.frozen ||
          n.sticky != e.sticky || n.is_static != e.is_static || (n.moves != e.moves && n.moves != 0)) begin
        fail($sformatf("age-out fields\n  want %s\n  got  %s", note_text(note_of(EV_AGE_OUT, e, w)), note_text(n)));
      end
      table_entry[b][s][w] = '0;
    endfunction

    function int outstanding_notes();
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++) begin
        foreach (expected[b][i]) total += expected[b][i].notes.size();
        foreach (expected_install[b][i]) total += expected_install[b][i].notes.size();
      end
      return total;
    endfunction

    function int unmatched_notes();
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++) total += received[b].size();
      return total;
    endfunction

    function void check_drained(string where);
      for (int b = 0; b < BANKS; b++) begin
        if (expected[b].size() > 0)
          fail($sformatf("%s: notification missing in bank %0d: %s", where, b, note_text(expected[b][0].notes[0])));
        if (expected_install[b].size() > 0)
          fail($sformatf("%s: install notification missing in bank %0d: %s", where, b,
                         note_text(expected_install[b][0].notes[0])));
        if (received[b].size() > 0)
          fail($sformatf("%s: unexpected notification in bank %0d: %s", where, b, note_text(received[b][0])));
        expected[b].delete();
        expected_install[b].delete();
        received[b].delete();
      end
    endfunction

    // Entries that must have expired by now and were never reported
    function void check_expired(longint now);
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < BANK_WAYS; w++) begin
            entry_t e;
            int     visits_low;
            int     visits_high;
            e = table_entry[b][s][w];
            if (!e.valid || !e.is_local || e.is_static) continue;
            visit_bounds(age_time[b][s][w], now, visits_low, visits_high);
            if (visits_low > int'(e.age))
              fail($sformatf("entry expired without an age-out: %s", note_text(note_of(EV_AGE_OUT, e, w))));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Aging spans
    // ------------------------------------------------------------------------

    function void span_begin(longint now, longint period, bit granted);
      aging_span_t span;
      span_end(now);
      span.start = now;
      span.stop = -1;
      span.period = (period < 1) ? 1 : period;
      span.granted = granted;
      spans.push_back(span);
      window_known = 0;
    endfunction

    function void span_end(longint now);
      foreach (spans[i]) if (spans[i].stop < 0) spans[i].stop = now;
    endfunction

  endclass

endpackage
