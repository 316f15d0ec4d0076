// ----------------------------------------------------------------------------
// evpn_tb.sv  Self-checking testbench of the EVPN lookup engine
// ----------------------------------------------------------------------------

module evpn_tb;

  import evpn_pkg::*;
  import evpn_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  real          period_ns;
  logic         clk;
  logic         ctl_clk_en;
  logic         rst_n;
  logic         ctl_rst_n;

  logic         desc_valid;
  logic [175:0] desc_data;
  logic         desc_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         res_ready;
  logic         ntf_valid;
  logic [127:0] ntf_data;
  logic         ntf_ready;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  // DUT pins. The bench computes its inputs at the rising edge and applies
  // them at the falling edge, and samples the outputs at the falling edge,
  // so that flip-flops behind the clock gates see no race with the bench.
  logic         pin_ctl_clk_en;
  logic         pin_rst_n;
  logic         pin_ctl_rst_n;
  logic         pin_desc_valid;
  logic [175:0] pin_desc_data;
  logic         pin_desc_ready;
  logic         pin_res_valid;
  logic [95:0]  pin_res_data;
  logic         pin_res_ready;
  logic         pin_ntf_valid;
  logic [127:0] pin_ntf_data;
  logic         pin_ntf_ready;
  logic         pin_axi_awvalid;
  logic         pin_axi_awready;
  logic [15:0]  pin_axi_awaddr;
  logic         pin_axi_wvalid;
  logic         pin_axi_wready;
  logic [31:0]  pin_axi_wdata;
  logic [3:0]   pin_axi_wstrb;
  logic         pin_axi_bvalid;
  logic         pin_axi_bready;
  logic [1:0]   pin_axi_bresp;
  logic         pin_axi_arvalid;
  logic         pin_axi_arready;
  logic [15:0]  pin_axi_araddr;
  logic         pin_axi_rvalid;
  logic         pin_axi_rready;
  logic [31:0]  pin_axi_rdata;
  logic [1:0]   pin_axi_rresp;
  logic         pin_test_mode;
  logic         pin_scan_en;
  logic [11:0]  pin_scan_in;
  logic [11:0]  pin_scan_out;

  // The bench reads the phase of the control clock from this copy, taken
  // at the falling edge, because a process resumed at the rising edge may
  // already see the enable of the next cycle.
  bit           ctl_edge_next;
  bit           prelude;
  logic         seen_desc_valid;
  logic         seen_res_ready;
  logic         seen_ntf_ready;
  logic         seen_axi_awvalid;
  logic [15:0]  seen_axi_awaddr;
  logic         seen_axi_wvalid;
  logic         seen_axi_bready;
  logic         seen_axi_arvalid;
  logic         seen_axi_rready;

  always @(negedge clk) begin
    ctl_edge_next = ctl_clk_en;
    seen_desc_valid = desc_valid;
    seen_res_ready = res_ready;
    seen_ntf_ready = ntf_ready;
    seen_axi_awvalid = axi_awvalid;
    seen_axi_awaddr = axi_awaddr;
    seen_axi_wvalid = axi_wvalid;
    seen_axi_bready = axi_bready;
    seen_axi_arvalid = axi_arvalid;
    seen_axi_rready = axi_rready;
    pin_ctl_clk_en = ctl_clk_en;
    pin_rst_n = rst_n;
    pin_ctl_rst_n = ctl_rst_n;
    pin_desc_valid = desc_valid;
    pin_desc_data = desc_data;
    pin_res_ready = res_ready;
    pin_ntf_ready = ntf_ready;
    pin_axi_awvalid = axi_awvalid;
    pin_axi_awaddr = axi_awaddr;
    pin_axi_wvalid = axi_wvalid;
    pin_axi_wdata = axi_wdata;
    pin_axi_wstrb = axi_wstrb;
    pin_axi_bready = axi_bready;
    pin_axi_arvalid = axi_arvalid;
    pin_axi_araddr = axi_araddr;
    pin_axi_rready = axi_rready;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    desc_ready = pin_desc_ready;
    res_valid = pin_res_valid;
    res_data = pin_res_data;
    ntf_valid = pin_ntf_valid;
    ntf_data = pin_ntf_data;
    axi_awready = pin_axi_awready;
    axi_wready = pin_axi_wready;
    axi_bvalid = pin_axi_bvalid;
    axi_bresp = pin_axi_bresp;
    axi_arready = pin_axi_arready;
    axi_rvalid = pin_axi_rvalid;
    axi_rdata = pin_axi_rdata;
    axi_rresp = pin_axi_rresp;
    scan_out = pin_scan_out;
  end

  evpn_top dut (
    .clk         (clk),
    .ctl_clk_en  (pin_ctl_clk_en),
    .rst_n       (pin_rst_n),
    .ctl_rst_n   (pin_ctl_rst_n),
    .desc_valid  (pin_desc_valid),
    .desc_data   (pin_desc_data),
    .desc_ready  (pin_desc_ready),
    .res_valid   (pin_res_valid),
    .res_data    (pin_res_data),
    .res_ready   (pin_res_ready),
    .ntf_valid   (pin_ntf_valid),
    .ntf_data    (pin_ntf_data),
    .ntf_ready   (pin_ntf_ready),
    .axi_awvalid (pin_axi_awvalid),
    .axi_awready (pin_axi_awready),
    .axi_awaddr  (pin_axi_awaddr),
    .axi_wvalid  (pin_axi_wvalid),
    .axi_wready  (pin_axi_wready),
    .axi_wdata   (pin_axi_wdata),
    .axi_wstrb   (pin_axi_wstrb),
    .axi_bvalid  (pin_axi_bvalid),
    .axi_bready  (pin_axi_bready),
    .axi_bresp   (pin_axi_bresp),
    .axi_arvalid (pin_axi_arvalid),
    .axi_arready (pin_axi_arready),
    .axi_araddr  (pin_axi_araddr),
    .axi_rvalid  (pin_axi_rvalid),
    .axi_rready  (pin_axi_rready),
    .axi_rdata   (pin_axi_rdata),
    .axi_rresp   (pin_axi_rresp),
    .test_mode   (pin_test_mode),
    .scan_en     (pin_scan_en),
    .scan_in     (pin_scan_in),
    .scan_out    (pin_scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_AGE_PERIOD  = 16'h000C;
  localparam logic [15:0] REG_WINDOW      = 16'h0010;
  localparam logic [15:0] REG_DIGEST      = 16'h0014;
  localparam logic [15:0] REG_STAGE0      = 16'h0020;
  localparam logic [15:0] REG_COMMAND     = 16'h0034;
  localparam logic [15:0] REG_CNT_DESC    = 16'h0040;
  localparam logic [15:0] REG_CNT_LEARN   = 16'h0044;
  localparam logic [15:0] REG_CNT_MOVE    = 16'h0048;
  localparam logic [15:0] REG_CNT_AGE_OUT = 16'h004C;
  localparam logic [15:0] REG_CNT_EVICT   = 16'h0050;
  localparam logic [15:0] REG_CNT_INSTALL = 16'h0054;
  localparam logic [15:0] REG_CNT_REFUSED = 16'h0058;
  localparam logic [15:0] REG_CNT_NO_SPACE = 16'h005C;
  localparam logic [15:0] REG_CNT_CONFLICT = 16'h0060;

  localparam logic [31:0] ID_VALUE        = 32'h45564E31;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'h00010000;
  localparam logic [31:0] WINDOW_RESET    = 32'h00000040;

  localparam int CMD_INSTALL = 1;
  localparam int CMD_DELETE  = 2;
  localparam int CMD_ES      = 3;
  localparam int CMD_BD      = 4;
  localparam int CMD_GROUP   = 5;

  localparam int SWEEP_LIMIT = 270;

  // ==========================================================================
  // Run state
  // ==========================================================================

  evpn_model    model;
  string        test_name;
  int           seed;
  longint       cycle;
  longint       watchdog_cycles;

  // Descriptor source
  typedef struct {
    desc_t d;
    int    gap;
    int    bound;
    bit    measure;
  } offer_t;

  typedef struct {
    desc_t  d;
    longint accepted;
    int     bound;
    bit     measure;
    bit     capable;
    bit     lookup_allowed;
    bit     no_space_possible;
    bit     unsure;
  } flight_t;

  offer_t       offers[$];
  flight_t      flight[$];
  desc_t        current_desc;
  offer_t       current_offer;
  bit           have_current;
  int           gap_count;
  bit           desc_hold;
  logic [15:0]  next_tag;
  longint       accepted_total;
  longint       results_total;
  longint       learn_recent[$];
  longint       stall_cycles;
  bit           measuring;
  longint       accepted_at[logic [15:0]];
  int           latency_of[logic [15:0]];
  result_t      result_of[logic [15:0]];

  // Figures of the measured window
  longint       measure_first;
  longint       measure_last;
  longint       measure_count;
  longint       measure_stalls;
  int           measure_latency;
  int           latency_max;
  int           latency_count[64];

  // Output sinks
  int           res_mode;
  int           res_percent;
  int           ntf_mode;
  int           ntf_percent;
  bit           core_discard;
  longint       last_progress;
  bit           capture_notes;
  note_t        captured[$];
  result_t      last_result;
  longint       aged_at[logic [47:0]];

  // Reset tracking
  longint       core_reset_from;
  longint       core_reset_to;
  longint       ctl_reset_from;
  longint       ctl_reset_to;
  bit           core_in_reset;
  bit           ctl_in_reset;
  longint       learn_unsure_from;
  longint       learn_unsure_to;

  // AXI master and monitor
  bit           axi_abort;
  bit           axi_random;
  logic [31:0]  stage_shadow[5];
  int           axi_aw_open;
  int           axi_w_open;
  longint       axi_writes_open[$];
  longint       axi_reads_open[$];
  int           axi_write_wait;
  int           axi_read_wait;
  bit           axi_write_due;
  bit           axi_read_due;
  bit           axi_quiet;
  bit           axi_prev_bvalid;
  bit           axi_prev_bready;
  logic [1:0]   axi_prev_bresp;
  bit           axi_prev_rvalid;
  bit           axi_prev_rready;
  logic [31:0]  axi_prev_rdata;

  // Output stability monitor
  bit           prev_res_valid;
  bit           prev_res_ready;
  logic [95:0]  prev_res_data;
  bit           prev_ntf_valid;
  bit           prev_ntf_ready;
  logic [127:0] prev_ntf_data;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  bench_random  rng;

  function automatic logic [31:0] rand32();
    return rng.next();
  endfunction

  function automatic int rand_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return rng.below(100) < percent;
  endfunction

  function automatic logic [47:0] rand_mac();
    return rng.mac();
  endfunction

  function automatic logic [47:0] mac_in(int bank, int set, logic [11:0] bd);
    return rng.mac_in(bank, set, bd);
  endfunction

  function automatic void tb_fail(string text);
    model.fail(text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) tb_fail(text);
  endfunction

  function automatic desc_t make_desc(logic [47:0] da, logic [47:0] sa, logic [11:0] bd, logic [10:0] port,
                                      logic [7:0] es, bit remote, logic [31:0] entropy);
    next_tag++;
    accepted_at.delete(next_tag);
    latency_of.delete(next_tag);
    result_of.delete(next_tag);
    return pack_desc(next_tag, da, sa, bd, port, es, remote, entropy);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // The AXI master runs on control edges: core edges at which ctl_clk_en was
  // high in the cycle before
  task automatic ctl_tick();
    do @(posedge clk); while (!ctl_edge_next);
  endtask

  // ==========================================================================
  // Clock, enable and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%g", period_ns)) period_ns = 0.933;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctl_clk_en <= ~ctl_clk_en;
    if (cycle > watchdog_cycles) begin
      tb_fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  end

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  function automatic int learn_pressure();
    int capable;
    capable = 0;
    foreach (flight[i]) if (model.learn_capable(flight[i].d)) capable++;
    return 2 * capable + model.outstanding_notes() + model.unmatched_notes() +
           (model.aging_enable ? BANKS * BANK_WAYS : 0) + model.pending.size() + 4;
  endfunction

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (!core_in_reset) begin
        flight_t f;
        f.d = current_desc;
        f.accepted = cycle;
        f.capable = model.learn_capable(current_desc);
        f.bound = current_offer.bound;
        f.measure = current_offer.measure;
        f.no_space_possible = model.learn_capable(current_desc) && (learn_pressure() + 2 > NTF_DEPTH);
        f.lookup_allowed = f.no_space_possible || (cycle >= learn_unsure_from && cycle <= learn_unsure_to);
        f.unsure = (cycle >= learn_unsure_from && cycle <= learn_unsure_to);
        if (f.unsure) f.no_space_possible = 0;
        flight.push_back(f);
        accepted_at[current_desc.tag] = cycle;
        accepted_total++;
        if (current_offer.measure) begin
          if (measure_count == 0) measure_first = cycle;
          measure_last = cycle;
          measure_count++;
        end
      end
      have_current = 0;
    end else if (desc_valid && current_offer.measure) begin
      measure_stalls++;
    end
    stall_cycles = (desc_valid && !desc_ready && !core_in_reset) ? stall_cycles + 1 : 0;
    if (stall_cycles > 5000) begin
      tb_fail($sformatf("desc_ready low for 5000 cycles with a descriptor offered, at cycle %0d", cycle));
      finish_run();
    end
    if (!have_current && offers.size() > 0 && !desc_hold) begin
      if (gap_count < offers[0].gap) begin
        gap_count++;
      end else begin
        current_offer = offers.pop_front();
        current_desc = current_offer.d;
        have_current = 1;
        gap_count = 0;
      end
    end
    if (!prelude) begin
      desc_valid <= have_current;
      if (have_current) desc_data <= current_desc;
    end
  end

  task automatic offer(desc_t d, int gap = 0, int bound = 0, bit measure = 0);
    offer_t o;
    o.d = d;
    o.gap = gap;
    o.bound = bound;
    o.measure = measure;
    offers.push_back(o);
  endtask

  // ==========================================================================
  // Result and notification sinks
  // ==========================================================================

  function automatic bit sink_ready(int mode, int percent);
    case (mode)
      0: return 1'b1;
      1: return chance(percent);
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (res_valid && res_ready && !core_discard) begin
      last_progress = cycle;
      results_total++;
      if (flight.size() == 0) begin
        tb_fail($sformatf("result with no descriptor in flight: %s", result_text(result_t'(res_data))));
      end else begin
        flight_t f;
        result_t want;
        int      latency;
        f = flight.pop_front();
        latency = int'(cycle - f.accepted);
        void'(model.check_result(f.d, result_t'(res_data), cycle, f.accepted, f.capable, f.lookup_allowed,
                                 f.no_space_possible, f.unsure, want));
        last_result = result_t'(res_data);
        latency_of[f.d.tag] = latency;
        result_of[f.d.tag] = result_t'(res_data);
        if (f.bound > 0 && latency > f.bound)
          tb_fail($sformatf("latency %0d above %0d for tag %04h", latency, f.bound, f.d.tag));
        if (f.measure && latency > measure_latency) measure_latency = latency;
        if (f.measure && latency < 64) latency_count[latency]++;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (ntf_valid && ntf_ready && !core_discard) begin
      last_progress = cycle;
      model.receive(note_t'(ntf_data), cycle);
      if (capture_notes) captured.push_back(note_t'(ntf_data));
      begin
        note_t note;
        note = note_t'(ntf_data);
        if (note.event_kind == EV_AGE_OUT) aged_at[note.mac] = cycle;
      end
    end
    if (!prelude) begin
      res_ready <= sink_ready(res_mode, res_percent);
      ntf_ready <= sink_ready(ntf_mode, ntf_percent);
    end
    if (flight.size() == 0 || !res_ready) last_progress = cycle;
    if (cycle - last_progress > 3000 && !core_discard) begin
      tb_fail($sformatf("no result for 3000 cycles with %0d descriptors in flight", flight.size()));
      finish_run();
    end
  end

  // ==========================================================================
  // Protocol and reset monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (!core_discard && !core_in_reset) begin
      if (prev_res_valid && !prev_res_ready && (!res_valid || res_data != prev_res_data))
        tb_fail("res_valid dropped or res_data changed before res_ready");
      if (prev_ntf_valid && !prev_ntf_ready && (!ntf_valid || ntf_data != prev_ntf_data))
        tb_fail("ntf_valid dropped or ntf_data changed before ntf_ready");
    end
    prev_res_valid = res_valid;
    prev_res_ready = seen_res_ready;
    prev_res_data = res_data;
    prev_ntf_valid = ntf_valid;
    prev_ntf_ready = seen_ntf_ready;
    prev_ntf_data = ntf_data;

    if (core_in_reset && cycle >= core_reset_from + 4) begin
      if (desc_ready) tb_fail($sformatf("desc_ready high in core reset at cycle %0d", cycle));
      if (res_valid) tb_fail($sformatf("res_valid high in core reset at cycle %0d", cycle));
      if (ntf_valid) tb_fail($sformatf("ntf_valid high in core reset at cycle %0d", cycle));
    end
  end

  // Trace of the AXI ports, for debugging a run
  bit trace_axi;

  always @(posedge clk) begin
    if (trace_axi)
      $display("axi %0d en=%0d aw=%0d/%0d w=%0d/%0d b=%0d/%0d ar=%0d/%0d r=%0d/%0d", cycle, ctl_edge_next, seen_axi_awvalid,
               axi_awready, seen_axi_wvalid, axi_wready, axi_bvalid, seen_axi_bready, seen_axi_arvalid, axi_arready, axi_rvalid,
               seen_axi_rready);
  end

  // AXI checks on control edges. Every write or read that the block takes
  // is answered once: its response rises within AXI_ANSWER_LIMIT control
  // cycles and stays valid until taken, a core reset alone notwithstanding.
  // A control reset also resets the master, so it clears what is open.
  localparam int AXI_ANSWER_LIMIT = 200;

  function automatic void axi_forget();
    axi_aw_open = 0;
    axi_w_open = 0;
    axi_writes_open.delete();
    axi_reads_open.delete();
    axi_write_wait = 0;
    axi_read_wait = 0;
    axi_prev_bvalid = 0;
    axi_prev_rvalid = 0;
  endfunction

  always @(posedge clk) begin
    if (ctl_edge_next) begin
      bit reset_window;
      reset_window = (core_in_reset && cycle >= core_reset_from + 6) || (ctl_in_reset && cycle >= ctl_reset_from + 6) ||
                     (!core_in_reset && cycle <= core_reset_to + 2 && cycle >= core_reset_from + 6) ||
                     (!ctl_in_reset && cycle <= ctl_reset_to + 2 && cycle >= ctl_reset_from + 6);
      if (reset_window && (axi_awready || axi_wready || axi_arready))
        tb_fail($sformatf("AXI ready high during a reset at cycle %0d (aw %0d w %0d ar %0d)", cycle,
                          axi_awready, axi_wready, axi_arready));
      if (axi_quiet || ctl_in_reset) begin
        axi_forget();
      end else begin

        // A response that falls before its handshake is lost
        if (axi_prev_bvalid && !axi_prev_bready && !axi_bvalid) begin
          tb_fail($sformatf("axi_bvalid dropped before bready at cycle %0d, write taken at cycle %0d", cycle,
                            axi_writes_open.size() > 0 ? axi_writes_open[0] : -1));
          if (axi_writes_open.size() > 0) void'(axi_writes_open.pop_front());
        end else if (axi_prev_bvalid && !axi_prev_bready && axi_bresp != axi_prev_bresp) begin
          tb_fail($sformatf("axi_bresp changed before bready at cycle %0d", cycle));
        end
        if (axi_prev_rvalid && !axi_prev_rready && !axi_rvalid) begin
          tb_fail($sformatf("axi_rvalid dropped before rready at cycle %0d, read taken at cycle %0d", cycle,
                            axi_reads_open.size() > 0 ? axi_reads_open[0] : -1));
          if (axi_reads_open.size() > 0) void'(axi_reads_open.pop_front());
        end else if (axi_prev_rvalid && !axi_prev_rready && axi_rdata != axi_prev_rdata) begin
          tb_fail($sformatf("axi_rdata changed before rready at cycle %0d", cycle));
        end

        // Responses against what was taken at earlier edges
        if (axi_bvalid && axi_writes_open.size() == 0)
          tb_fail($sformatf("axi_bvalid with no write outstanding at cycle %0d", cycle));
        if (axi_rvalid && axi_reads_open.size() == 0)
          tb_fail($sformatf("axi_rvalid with no read outstanding at cycle %0d", cycle));
        if (axi_bvalid && seen_axi_bready && axi_writes_open.size() > 0) void'(axi_writes_open.pop_front());
        if (axi_rvalid && seen_axi_rready && axi_reads_open.size() > 0) void'(axi_reads_open.pop_front());

        // Waits for a response; one never given is reported once and forgotten
        axi_write_wait = (axi_writes_open.size() > 0 && !axi_bvalid) ? axi_write_wait + 1 : 0;
        axi_read_wait = (axi_reads_open.size() > 0 && !axi_rvalid) ? axi_read_wait + 1 : 0;
        if (axi_write_wait > AXI_ANSWER_LIMIT) begin
          tb_fail($sformatf("write taken at cycle %0d not answered within %0d control cycles", axi_writes_open[0],
                            AXI_ANSWER_LIMIT));
          void'(axi_writes_open.pop_front());
          axi_write_wait = 0;
        end
        if (axi_read_wait > AXI_ANSWER_LIMIT) begin
          tb_fail($sformatf("read taken at cycle %0d not answered within %0d control cycles", axi_reads_open[0],
                            AXI_ANSWER_LIMIT));
          void'(axi_reads_open.pop_front());
          axi_read_wait = 0;
        end

        // Transfers taken at this edge
        if (seen_axi_awvalid && axi_awready) axi_aw_open++;
        if (seen_axi_wvalid && axi_wready) axi_w_open++;
        if (axi_aw_open > 0 && axi_w_open > 0) begin
          axi_aw_open--;
          axi_w_open--;
          axi_writes_open.push_back(cycle);
        end
        if (seen_axi_arvalid && axi_arready) axi_reads_open.push_back(cycle);
        axi_prev_bvalid = axi_bvalid;
        axi_prev_rvalid = axi_rvalid;
      end
      axi_prev_bready = seen_axi_bready;
      axi_prev_bresp = axi_bresp;
      axi_prev_rready = seen_axi_rready;
      axi_prev_rdata = axi_rdata;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // A reset withdraws what the block has not taken yet. What it has taken is
  // still answered, unless the master is reset with the control domain.
  task automatic axi_write_now(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    bit aw_on;
    bit w_on;
    bit aw_done;
    bit w_done;
    int aw_wait;
    int w_wait;
    int waited;
    aw_on = 0;
    w_on = 0;
    aw_done = 0;
    w_done = 0;
    aw_wait = axi_random ? rand_below(3) : 0;
    w_wait = axi_random ? rand_below(3) : 0;
    waited = 0;
    resp = 2'b11;
    ctl_tick();
    forever begin
      if (axi_awvalid && axi_awready) aw_done = 1;
      if (axi_wvalid && axi_wready) w_done = 1;
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        axi_bready <= 1'b0;
        axi_write_due = 0;
        return;
      end
      axi_write_due = aw_done || w_done;
      if (axi_abort && (!axi_write_due || ctl_in_reset || waited > AXI_ANSWER_LIMIT)) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_write_due = 0;
        return;
      end
      if (axi_write_due) waited++;
      if (!aw_done && !aw_on && aw_wait == 0) begin
        aw_on = 1;
        axi_awvalid <= 1'b1;
        axi_awaddr <= addr;
      end else if (aw_done) begin
        axi_awvalid <= 1'b0;
      end
      if (!w_done && !w_on && w_wait == 0) begin
        w_on = 1;
        axi_wvalid <= 1'b1;
        axi_wdata <= data;
        axi_wstrb <= strb;
      end else if (w_done) begin
        axi_wvalid <= 1'b0;
      end
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      axi_bready <= (axi_abort || !axi_random || chance(60));
      ctl_tick();
    end
  endtask

  task automatic axi_read_now(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    int waited;
    ar_done = 0;
    waited = 0;
    resp = 2'b11;
    data = '0;
    ctl_tick();
    if (axi_random) repeat (rand_below(2)) ctl_tick();
    axi_arvalid <= 1'b1;
    axi_araddr <= addr;
    forever begin
      axi_rready <= (axi_abort || !axi_random || chance(60));
      ctl_tick();
      if (axi_arvalid && axi_arready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        axi_rready <= 1'b0;
        axi_read_due = 0;
        return;
      end
      axi_read_due = ar_done;
      if (axi_abort && (!ar_done || ctl_in_reset || waited > AXI_ANSWER_LIMIT)) begin
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        axi_read_due = 0;
        return;
      end
      if (ar_done) waited++;
    end
  endtask

  // Write and read channels each have their own engine, so that a read can
  // pass a write held off by a full install FIFO
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_op_t;

  axi_op_t      write_ops[$];
  axi_op_t      read_ops[$];
  longint       write_issued;
  longint       write_done;
  longint       read_issued;
  longint       read_done;
  logic [1:0]   write_resp;
  logic [31:0]  read_data;
  logic [1:0]   read_resp;

  initial begin : write_engine
    write_issued = 0;
    write_done = 0;
    forever begin
      axi_op_t    op;
      logic [1:0] resp;
      wait (write_ops.size() > 0);
      op = write_ops[0];
      axi_write_now(op.addr, op.data, op.strb, resp);
      write_resp = resp;
      void'(write_ops.pop_front());
      write_done++;
    end
  end

  initial begin : read_engine
    read_issued = 0;
    read_done = 0;
    forever begin
      axi_op_t     op;
      logic [31:0] data;
      logic [1:0]  resp;
      wait (read_ops.size() > 0);
      op = read_ops[0];
      axi_read_now(op.addr, data, resp);
      read_data = data;
      read_resp = resp;
      void'(read_ops.pop_front());
      read_done++;
    end
  end

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    longint ticket;
    write_ops.push_back('{addr: addr, data: data, strb: strb});
    write_issued++;
    ticket = write_issued;
    wait (write_done >= ticket);
    resp = write_resp;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint ticket;
    read_ops.push_back('{addr: addr, data: '0, strb: '0});
    read_issued++;
    ticket = read_issued;
    wait (read_done >= ticket);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (!axi_abort) check(resp == 2'b00, $sformatf("write %04h answered %0d", addr, resp));
    if (addr >= REG_STAGE0 && addr < REG_COMMAND && strb == 4'hF) stage_shadow[(addr - REG_STAGE0) / 4] = data;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (!axi_abort) check(resp == 2'b00, $sformatf("read %04h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (want & mask), $sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, want, mask));
  endtask

  // ==========================================================================
  // Configuration and commands
  // ==========================================================================

  task automatic set_ctrl(logic [1:0] engine, bit learn, bit aging);
    // Descriptors around a change under traffic may see either setting
    if (flight.size() > 0 || offers.size() > 0 || have_current) begin
      learn_unsure_from = cycle - 16;
      learn_unsure_to = 64'h7FFF_FFFF_FFFF;
    end
    reg_write(REG_CTRL, {28'd0, aging, learn, engine});
    if (learn_unsure_to == 64'h7FFF_FFFF_FFFF && !ctl_in_reset) learn_unsure_to = cycle + 24;
    model.engine = engine;
    model.learn_enable = learn;
    model.aging_enable = aging;
  endtask

  task automatic set_digest(logic [28:0] value);
    reg_write(REG_DIGEST, {3'd0, value});
    model.digest = value;
  endtask

  bit model_commands = 1;

  task automatic command(int kind, logic [31:0] stage[5], bit optional = 0);
    longint issued;
    for (int i = 0; i < 5; i++) begin
      if (stage[i] != stage_shadow[i]) reg_write(REG_STAGE0 + 16'(4 * i), stage[i]);
    end
    issued = cycle;
    reg_write(REG_COMMAND, 32'(kind));
    if (kind >= 1 && kind <= 5 && !axi_abort && model_commands) model.queue_command(kind, stage, issued, optional);
  endtask

  task automatic mac_install(logic [47:0] mac, logic [11:0] bd, logic [31:0] seq, logic [7:0] es,
                             logic [14:0] dest, bit is_static = 0, bit sticky = 0);
    logic [31:0] stage[5];
    stage[0] = mac[31:0];
    stage[1] = {2'b00, sticky, is_static, bd, mac[47:32]};
    stage[2] = seq;
    stage[3] = {9'd0, dest, es};
    stage[4] = stage_shadow[4];
    command(CMD_INSTALL, stage);
  endtask

  task automatic mac_delete(logic [47:0] mac, logic [11:0] bd);
    logic [31:0] stage[5];
    stage = stage_shadow;
    stage[0] = mac[31:0];
    stage[1] = {4'd0, bd, mac[47:32]};
    command(CMD_DELETE, stage);
  endtask

  task automatic es_write(logic [7:0] index, bit valid, bit all_active, bit hrw, logic [2:0] ordinal,
                          logic [2:0] peers, logic [115:0] digests);
    logic [127:0] entry;
    logic [31:0]  stage[5];
    entry = '0;
    entry[ES_VALID] = valid;
    entry[ES_ALL_ACTIVE] = all_active;
    entry[ES_HRW] = hrw;
    entry[ES_ORDINAL +: 3] = ordinal;
    entry[ES_PEERS +: 3] = peers;
    entry[115:0] = digests;
    stage[0] = entry[31:0];
    stage[1] = entry[63:32];
    stage[2] = entry[95:64];
    stage[3] = entry[127:96];
    stage[4] = {24'd0, index};
    command(CMD_ES, stage);
  endtask

  task automatic bd_write(logic [9:0] index, bit valid, bit learn, logic [13:0] flood, logic [13:0] flags);
    logic [63:0] entry;
    logic [31:0] stage[5];
    entry = '0;
    entry[BD_VALID] = valid;
    entry[BD_LEARN] = learn;
    entry[BD_FLOOD +: 14] = flood;
    entry[BD_FLAGS +: 14] = flags;
    stage = stage_shadow;
    stage[0] = entry[31:0];
    stage[1] = entry[63:32];
    stage[4] = {22'd0, index};
    command(CMD_BD, stage);
  endtask

  task automatic group_write(logic [9:0] index, logic [2:0] count, logic [55:0] hops, bit optional = 0);
    logic [63:0] entry;
    logic [31:0] stage[5];
    entry = '0;
    entry[AG_COUNT +: 3] = count;
    entry[55:0] = hops;
    stage = stage_shadow;
    stage[0] = entry[31:0];
    stage[1] = entry[63:32];
    stage[4] = {22'd0, index};
    command(CMD_GROUP, stage, optional);
  endtask

  // Waits until the install FIFO and the pipe are empty, then applies what is
  // still pending in the model
  task automatic settle(int extra = 24);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[3:1] == 0 && !status[4]) break;
      polls++;
      if (polls > 400) begin
        tb_fail($sformatf("install FIFO does not drain, STATUS %08h", status));
        break;
      end
    end
    wait_idle(extra);
    model.settle_commands(cycle);
  endtask

  task automatic wait_idle(int extra = 24);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || have_current || flight.size() > 0) && waited < 20000) begin
      tick();
      waited++;
    end
    tick(extra);
    waited = 0;
    while ((model.outstanding_notes() > 0 || model.unmatched_notes() > 0) && waited < 400 && ntf_mode == 0) begin
      tick();
      waited++;
    end
  endtask

  task automatic send(desc_t d, int extra = 20);
    offer(d);
    wait_idle(extra);
  endtask

  // Sends one descriptor alone and returns its result
  task automatic probe(desc_t d, output result_t r);
    send(d, 16);
    r = last_result;
  endtask

  task automatic check_counters(string where);
    reg_expect(REG_CNT_DESC, 32'(model.count_desc), '1, {where, " CNT_DESC"});
    reg_expect(REG_CNT_LEARN, 32'(model.count_learn), '1, {where, " CNT_LEARN"});
    reg_expect(REG_CNT_MOVE, 32'(model.count_move), '1, {where, " CNT_MOVE"});
    reg_expect(REG_CNT_AGE_OUT, 32'(model.count_age_out), '1, {where, " CNT_AGE_OUT"});
    reg_expect(REG_CNT_EVICT, 32'(model.count_evict), '1, {where, " CNT_EVICT"});
    reg_expect(REG_CNT_INSTALL, 32'(model.count_install), '1, {where, " CNT_INSTALL"});
    reg_expect(REG_CNT_REFUSED, 32'(model.count_refused), '1, {where, " CNT_REFUSED"});
    begin
      logic [31:0] no_space;
      reg_read(REG_CNT_NO_SPACE, no_space);
      check(longint'(no_space) >= model.count_no_space &&
            longint'(no_space) <= model.count_no_space + model.count_no_space_unseen,
            $sformatf("%s CNT_NO_SPACE reads %0d, expected %0d to %0d", where, no_space, model.count_no_space,
                      model.count_no_space + model.count_no_space_unseen));
    end
    reg_expect(REG_CNT_CONFLICT, 32'(model.count_conflict), '1, {where, " CNT_CONFLICT"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic begin_core_reset();
    rst_n <= 1'b0;
    core_in_reset = 1;
    core_discard = 1;
    core_reset_from = cycle + 1;
    core_reset_to = 64'h7FFF_FFFF_FFFF;
    model.reset_core();
    flight.delete();
  endtask

  task automatic end_core_reset();
    rst_n <= 1'b1;
    core_in_reset = 0;
    core_discard = 0;
    core_reset_to = cycle + 1;
  endtask

  task automatic begin_ctl_reset();
    ctl_rst_n <= 1'b0;
    ctl_in_reset = 1;
    ctl_reset_from = cycle + 1;
    ctl_reset_to = 64'h7FFF_FFFF_FFFF;
    axi_quiet = 1;
    learn_unsure_from = cycle - 16;
    learn_unsure_to = 64'h7FFF_FFFF_FFFF;
  endtask

  task automatic end_ctl_reset();
    ctl_rst_n <= 1'b1;
    ctl_in_reset = 0;
    ctl_reset_to = cycle + 1;
    learn_unsure_to = cycle + 24;
    model.reset_control();
    foreach (stage_shadow[i]) stage_shadow[i] = '0;
  endtask

  // AXI starts again once both domains are out of reset
  task automatic axi_restart();
    while (core_in_reset || ctl_in_reset || axi_write_due || axi_read_due) tick();
    axi_abort = 0;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    tick(2);
    axi_quiet = 0;
  endtask

  // A transfer offered in the first control cycle after the readies rise
  task automatic first_transfers(string where);
    logic [31:0] value;
    int          waited;
    value = rand32();
    waited = 0;
    while (!(axi_awready && axi_wready) && waited < 400) begin
      ctl_tick();
      waited++;
    end
    check(axi_awready && axi_wready, {where, ": AXI write readies never rose"});
    axi_awvalid <= 1'b1;
    axi_awaddr <= REG_STAGE0 + 16'h10;
    axi_wvalid <= 1'b1;
    axi_wdata <= value;
    axi_wstrb <= 4'hF;
    axi_bready <= 1'b1;
    ctl_tick();
    check(axi_awready && axi_wready, {where, ": first write after reset not taken at once"});
    while (!(axi_awvalid && axi_awready) && waited < 800) begin
      ctl_tick();
      waited++;
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    while (!axi_bvalid && waited < 800) begin
      ctl_tick();
      waited++;
    end
    axi_bready <= 1'b0;
    stage_shadow[4] = value;
    waited = 0;
    while (!axi_arready && waited < 400) begin
      ctl_tick();
      waited++;
    end
    reg_expect(REG_STAGE0 + 16'h10, value, '1, {where, " first write after reset"});
  endtask

  // Reset outputs return: ready within the sweep, no response pending
  task automatic await_ready(string where, bit check_sweep = 1);
    int waited;
    logic [31:0] status;
    waited = 0;
    while (!desc_ready && waited < 2000) begin
      tick();
      waited++;
    end
    if (check_sweep) check(waited <= SWEEP_LIMIT, $sformatf("%s: desc_ready rose %0d cycles after reset", where, waited));
    check(desc_ready, $sformatf("%s: desc_ready never rose", where));
    axi_restart();
    first_transfers(where);
    reg_read(REG_STATUS, status);
    check(status[0] == 1'b1, $sformatf("%s: STATUS %08h not ready", where, status));
    check(status[3:1] == 0 && !status[4], $sformatf("%s: STATUS %08h shows installs after reset", where, status));
  endtask

  task automatic reset_both(int core_cycles = 8, int ctl_cycles = 8, int skew = 0);
    axi_quiet = 1;
    axi_abort = 1;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    if (skew >= 0) begin
      begin_core_reset();
      tick(skew);
      begin_ctl_reset();
    end else begin
      begin_ctl_reset();
      tick(-skew);
      begin_core_reset();
    end
    begin
      // Two branches joined by a flag, because the simulator's fork-join
      // loses its join state when a long process is split into functions.
      bit branch_done_1;
      branch_done_1 = 0;
      fork
        begin
          begin
            tick(core_cycles - ((skew >= 0) ? skew : 0));
            end_core_reset();
          end
          branch_done_1 = 1;
        end
      join_none
        begin
          tick(ctl_cycles - ((skew < 0) ? -skew : 0));
          end_ctl_reset();
        end
      wait (branch_done_1);
    end
  endtask

  task automatic initial_reset();
    rst_n <= 1'b1;
    ctl_rst_n <= 1'b1;
    tick(2 + rand_below(4));
    reset_both(10, 10, 0);
    await_ready("initial reset");
  endtask

  // ==========================================================================
  // Finish
  // ==========================================================================

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic final_checks(string where);
    res_mode = 0;
    ntf_mode = 0;
    desc_hold = 0;
    settle();
    wait_idle(40);
    model.check_drained(where);
    check_counters(where);
  endtask

  // ==========================================================================
  // Common scenery
  // ==========================================================================

  typedef struct {
    logic [47:0] mac;
    logic [11:0] bd;
    logic [10:0] port;
    logic [7:0]  es;
  } host_t;

  logic [1:0]   engine;
  logic [11:0]  bds[$];
  host_t        hosts[$];
  host_t        remotes[$];

  function automatic logic [11:0] bd_number(int i);
    return {engine, 10'(16 + 37 * i)};
  endfunction

  // BDs with learning, a few ES entries and groups, and remote MACs as targets
  task automatic scenery(int bd_count, int remote_count, bit learn = 1);
    bds.delete();
    remotes.delete();
    for (int i = 0; i < bd_count; i++) begin
      bds.push_back(bd_number(i));
      bd_write(bd_number(i)[9:0], 1, 1, 14'(100 + i), 14'(rand32()));
    end
    es_write(8'd1, 1, 1, 0, 3'd0, 3'd1, '0);
    es_write(8'd2, 1, 0, 0, 3'd1, 3'd1, '0);
    es_write(8'd3, 1, 0, 1, 3'd0, 3'd2, {58'd0, 29'(rand32()), 29'(rand32())});
    es_write(8'd4, 1, 1, 1, 3'd0, 3'd3, {29'(rand32()), 29'(rand32()), 29'(rand32()), 29'(rand32())});
    for (int g = 1; g <= 4; g++) group_write(10'(g), 3'(g), {14'(rand32()), 14'(rand32()), 14'(rand32()), 14'(rand32())});
    for (int i = 0; i < remote_count; i++) begin
      host_t h;
      logic [14:0] dest;
      h.bd = bds[rand_below(bds.size())];
      h.mac = rand_mac();
      h.port = '0;
      h.es = 8'(rand_below(6));
      case (rand_below(3))
        0: dest = {1'b1, 14'(rand32())};
        1: dest = {2'b01, 3'b000, 10'(1 + rand_below(4))};
        default: dest = {4'b0000, 11'(rand_below(2047))};
      endcase
      remotes.push_back(h);
      mac_install(h.mac, h.bd, rand32(), h.es, dest, chance(20), chance(10));
    end
    set_ctrl(engine, learn, 0);
    settle();
  endtask

  function automatic host_t new_host(int avoid_set_parity = -1);
    host_t h;
    h.bd = bds[rand_below(bds.size())];
    forever begin
      h.mac = rand_mac();
      if (avoid_set_parity < 0 || set_of(h.mac, h.bd) % 2 != avoid_set_parity) break;
    end
    h.port = 11'(1 + rand_below(200));
    h.es = chance(30) ? 8'(1 + rand_below(4)) : 8'd0;
    return h;
  endfunction

  // A mix of learns, refreshes, moves and lookups
  function automatic desc_t traffic_desc(bit conflict_free, int new_percent, int remote_percent,
                                         int avoid_set_parity = -1);
    host_t       source;
    logic [47:0] da;
    logic [11:0] bd;
    bit          remote;
    logic [10:0] port;
    logic [7:0]  es;
    if (hosts.size() == 0 || chance(new_percent)) begin
      source = new_host(avoid_set_parity);
      hosts.push_back(source);
    end else begin
      int pick;
      pick = rand_below(hosts.size());
      if (chance(5)) begin
        hosts[pick].port = 11'(1 + rand_below(200));
        if (chance(50)) hosts[pick].es = chance(50) ? 8'(1 + rand_below(4)) : 8'd0;
      end
      source = hosts[pick];
    end
    bd = source.bd;
    remote = chance(remote_percent);
    port = source.port;
    es = source.es;
    if (chance(2)) port = EGRESS_PORT;
    for (int attempt = 0; attempt < 20; attempt++) begin
      int kind;
      kind = rand_below(100);
      if (kind < 40 && hosts.size() > 0) begin
        host_t t;
        t = hosts[rand_below(hosts.size())];
        da = t.mac;
        bd = t.bd;
      end else if (kind < 70 && remotes.size() > 0) begin
        host_t t;
        t = remotes[rand_below(remotes.size())];
        da = t.mac;
        bd = t.bd;
      end else if (kind < 75) begin
        da = rand_mac() | 48'h0100_0000_0000;
      end else begin
        da = rand_mac();
      end
      if (bd != source.bd) begin
        bd = source.bd;
        da = rand_mac();
      end
      if (!conflict_free || bank_of(da, bd) != bank_of(source.mac, bd)) break;
    end
    if (conflict_free) begin
      while (bank_of(da, bd) == bank_of(source.mac, bd)) da = rand_mac();
    end
    return make_desc(da, source.mac, bd, port, es, remote, rand32());
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int warm;
    int window;
    engine = 2'(rand_below(4));
    scenery(32, 48);
    warm = 400;
    window = 3000;
    for (int i = 0; i < warm; i++) offer(traffic_desc(1, 60, 10), 0, 16);
    wait_idle(30);
    for (int i = 0; i < window; i++) offer(traffic_desc(1, 25, 10), 0, 16, 1);
    wait_idle(40);
    if (measure_count > 0) begin
      real rate;
      rate = real'(measure_count) / real'(measure_last - measure_first + 1);
      $display("FIGURE desc_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", measure_latency);
      foreach (latency_count[l]) if (latency_count[l] > 0) $display("latency %0d: %0d results", l, latency_count[l]);
      // The port pauses where a bank may run short of free cycles for the
      // writes of the local SAs that it is sent, so conflict-free traffic
      // is held to the sustained rate and not to an unbroken stream.
      $display("workload: desc_ready low in %0d cycles of conflict-free traffic", measure_stalls);
      check(rate >= 0.99, $sformatf("workload: %0.4f descriptors per cycle, at least 0.99 expected", rate));
    end else begin
      tb_fail("workload: no descriptor measured");
    end
    final_checks("workload");
  endtask

  // ==========================================================================
  // Test: learn
  // ==========================================================================

  task automatic expect_outcome(result_t r, int outcome, string what);
    check(r.sa_outcome == 3'(outcome), $sformatf("%s: SA outcome %0d, expected %0d", what, r.sa_outcome, outcome));
  endtask

  task automatic learn_to_set(int distance, bit full_local);
    logic [11:0] bd;
    int          bank;
    int          set;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] gateway;
    bd = bds[0];
    bank = rand_below(4);
    set = rand_below(SETS);
    gateway = mac_in((bank + 1) % 4, -1, bd);
    for (int w = 0; w < BANK_WAYS - (full_local ? 0 : 1); w++) begin
      logic [47:0] mac;
      mac = mac_in(bank, set, bd);
      if (full_local) send(make_desc(gateway, mac, bd, 11'(w + 1), 8'd0, 0, rand32()), 4);
      else mac_install(mac, bd, 32'(w), 8'd0, {1'b1, 14'(w)});
    end
    settle();
    first = mac_in(bank, set, bd);
    second = mac_in(bank, set, bd);
    offer(make_desc(gateway, first, bd, 11'd30, 8'd0, 0, rand32()));
    offer(make_desc(gateway, second, bd, 11'd31, 8'd0, 0, rand32()), distance - 1);
    wait_idle(30);
    // Both learns must be visible: the second must not have overwritten the first
    begin
      result_t r;
      probe(make_desc(first, gateway, bd, 11'd9, 8'd0, 1, 0), r);
      probe(make_desc(second, gateway, bd, 11'd9, 8'd0, 1, 0), r);
      check(r.da_hit, $sformatf("learn at distance %0d lost the second MAC", distance));
    end
  endtask

  // The other ways of the set hold remote entries, so every learn of a new
  // MAC evicts the last one from the same way at the bank's full rate, while
  // the evicted entry often still sits in the write buffer. Remote entries in
  // higher ways move meanwhile, which writes other ways of the set, and are
  // installed again after each part of the stream.
  task automatic churn_set(logic [11:0] bd, int parts, int count);
    int          bank;
    int          set;
    logic [47:0] held[BANK_WAYS];
    logic [10:0] held_port[BANK_WAYS];
    bank = rand_below(4);
    set = empty_set(bank, bd);
    foreach (held[w]) begin
      held[w] = mac_in(bank, set, bd);
      held_port[w] = 11'(200 + 2 * w);
      mac_install(held[w], bd, 32'd1, 8'd0, {1'b1, 14'(300 + w)});
    end
    settle();
    for (int way = 0; way < BANK_WAYS; way++) begin
      logic [47:0] last;
      mac_delete(held[way], bd);
      settle();
      last = held[(way + 1) % BANK_WAYS];
      for (int part = 0; part < parts; part++) begin
        for (int i = 0; i < count; i++) begin
          logic [47:0] sa;
          logic [47:0] da;
          logic [10:0] port;
          port = 11'(1 + rand_below(100));
          if (chance(25) && way < BANK_WAYS - 1) begin
            int v;
            v = way + 1 + rand_below(BANK_WAYS - 1 - way);
            held_port[v] = held_port[v] ^ 11'd1;
            sa = held[v];
            port = held_port[v];
          end else begin
            sa = mac_in(bank, set, bd);
          end
          case (rand_below(3))
            0:       da = last;
            1:       da = held[rand_below(BANK_WAYS)];
            default: da = mac_in(bank, -1, bd);
          endcase
          offer(make_desc(da, sa, bd, port, 8'd0, 0, rand32()), chance(10) ? rand_below(3) : 0);
          last = sa;
        end
        wait_idle(30);
        for (int v = way + 1; v < BANK_WAYS; v++)
          mac_install(held[v], bd, 32'(1000 * (way * parts + part + 1)), 8'd0, {1'b1, 14'(300 + v)});
        settle();
      end
      mac_install(held[way], bd, 32'd1, 8'd0, {1'b1, 14'(300 + way)});
      settle();
    end
  endtask

  // Learns that evict from a full set in every bank at once, so that all
  // four banks compete for the landing turn. The refreshes among them give
  // their event room back when they are decided rather than when an event
  // leaves.
  task automatic churn_banks(logic [11:0] bd, int count);
    int          sets[BANKS];
    logic [47:0] last[BANKS];
    logic [10:0] last_port[BANKS];
    for (int b = 0; b < BANKS; b++) begin
      sets[b] = empty_set(b, bd);
      for (int w = 0; w < BANK_WAYS; w++) begin
        last[b] = mac_in(b, sets[b], bd);
        last_port[b] = 11'(10 + w);
        offer(make_desc(mac_in((b + 1) % BANKS, -1, bd), last[b], bd, last_port[b], 8'd0, 0, rand32()));
      end
    end
    wait_idle(30);
    for (int i = 0; i < count; i++) begin
      int          b;
      int          other;
      logic [47:0] da;
      b = rand_below(BANKS);
      other = (b + 1 + rand_below(BANKS - 1)) % BANKS;
      da = chance(50) ? last[other] : mac_in(other, -1, bd);
      if (chance(30)) begin
        offer(make_desc(da, last[b], bd, last_port[b], 8'd0, 0, rand32()));
      end else begin
        last[b] = mac_in(b, sets[b], bd);
        last_port[b] = 11'(1 + rand_below(100));
        offer(make_desc(da, last[b], bd, last_port[b], 8'd0, 0, rand32()));
      end
    end
    wait_idle(30);
  endtask

  // Each round is an insert that evicts, then a learn into an empty set:
  // three events. As 3 and the 32 entries of a bank's event FIFO have no
  // common factor, 32 rounds put an eviction event on every entry.
  task automatic evictions_round_event_fifo(logic [11:0] bd);
    for (int b = 0; b < BANKS; b++) begin
      int          set;
      logic [47:0] gateway;
      set = empty_set(b, bd);
      gateway = mac_in((b + 1) % BANKS, -1, bd);
      for (int w = 0; w < BANK_WAYS; w++)
        offer(make_desc(gateway, mac_in(b, set, bd), bd, 11'(110 + w), 8'd0, 0, rand32()), 2);
      wait_idle(30);
      for (int round = 0; round < 32; round++) begin
        int spare;
        do spare = empty_set(b, bd); while (spare == set);
        offer(make_desc(gateway, mac_in(b, set, bd), bd, 11'(120 + round), 8'd0, 0, rand32()), 2);
        offer(make_desc(gateway, mac_in(b, spare, bd), bd, 11'(160 + round), 8'd0, 0, rand32()), 2);
      end
      wait_idle(30);
    end
  endtask

  // Bursts of five learns that evict, one per cycle, from full sets of all
  // four banks in every bank order, the last bank learning twice, back to
  // back and then a cycle apart. That bank has four events ready while the
  // banks ahead of it hold the landing turn, and only its 2 credits keep a
  // third event out of its full landing buffer.
  task automatic landing_bursts(logic [11:0] bd);
    int sets[BANKS];

    // Full sets
    for (int b = 0; b < BANKS; b++) begin
      sets[b] = empty_set(b, bd);
      for (int w = 0; w < BANK_WAYS; w++)
        offer(make_desc(mac_in((b + 2) % BANKS, -1, bd), mac_in(b, sets[b], bd), bd, 11'(130 + w), 8'd0, 0,
                        rand32()), 2);
    end
    wait_idle(30);

    // Every bank order
    for (int gap = 0; gap < 2; gap++) begin
      for (int first = 0; first < BANKS; first++) begin
        for (int second = 0; second < BANKS; second++) begin
          for (int third = 0; third < BANKS; third++) begin
            int fourth;
            int order[5];
            if (second == first || third == first || third == second) continue;
            fourth = 6 - first - second - third;
            order = '{first, second, third, fourth, fourth};
            foreach (order[i])
              offer(make_desc(mac_in((order[i] + 2) % BANKS, -1, bd), mac_in(order[i], sets[order[i]], bd), bd,
                              11'(140 + i), 8'd0, 0, rand32()), (i == 4) ? gap : 0);
            wait_idle(30);
          end
        end
      end
    end
  endtask

  // A stream from local hosts already learned at the same port: every SA
  // learn hits with the same attachment and a fresh age, so no bank writes,
  // and the port takes one descriptor per cycle, at least 0.99 sustained.
  // The DAs lie in other banks, so no descriptor clashes.
  task automatic known_host_stream(logic [11:0] bd, int hosts, int count);
    logic [47:0] macs[$];
    int          bank;
    longint      start;
    longint      first;
    longint      last;
    real         rate;
    result_t     r;
    bank = rand_below(BANKS);
    for (int h = 0; h < hosts; h++) begin
      macs.push_back(mac_in(bank, -1, bd));
      probe(make_desc(mac_in((bank + 1) % BANKS, -1, bd), macs[h], bd, 11'(200 + h), 8'd0, 0, rand32()), r);
    end
    start = accepted_total;
    for (int i = 0; i < count; i++)
      offer(make_desc(mac_in((bank + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd), macs[i % hosts], bd,
                      11'(200 + i % hosts), 8'd0, 0, rand32()), 0, 16);
    wait (accepted_total == start + 1);
    first = cycle;
    wait (accepted_total == start + count);
    last = cycle;
    wait_idle(30);
    rate = real'(count) / real'(last - first + 1);
    $display("known_host_stream: %0d hosts of bank %0d, %0d descriptors over %0d cycles, %0.4f per cycle", hosts,
             bank, count, last - first + 1, rate);
    check(rate >= 0.99, $sformatf("stream from %0d known local hosts of bank %0d: %0.4f descriptors per cycle, at least 0.99 expected",
                                  hosts, bank, rate));
  endtask

  task automatic test_learn();
    logic [11:0] bd;
    logic [47:0] gateway;
    logic [47:0] mac;
    result_t     r;
    engine = 2'(rand_below(4));
    scenery(4, 8);
    bd = bds[0];
    gateway = remotes[0].mac;

    // Learn, refresh and plain lookup
    mac = mac_in(-1, -1, bd);
    gateway = mac_in((bank_of(mac, bd) + 1) % 4, -1, bd);
    probe(make_desc(gateway, mac, bd, 11'd5, 8'd0, 0, 1), r);
    expect_outcome(r, SA_LEARNED, "first learn");
    probe(make_desc(gateway, mac, bd, 11'd5, 8'd0, 0, 2), r);
    expect_outcome(r, SA_HIT, "refresh");
    probe(make_desc(gateway, mac, bd, 11'd5, 8'd0, 1, 3), r);
    expect_outcome(r, SA_HIT, "remote lookup");
    probe(make_desc(mac, gateway, bd, 11'd5, 8'd0, 1, 3), r);

    // Moves up to the freeze, then pinned
    for (int i = 1; i <= 6; i++) begin
      probe(make_desc(gateway, mac, bd, (i % 2) ? 11'd6 : 11'd5, 8'd0, 0, 32'(i)), r);
      if (i < 5) expect_outcome(r, SA_MOVED, $sformatf("move %0d", i));
      else if (i == 5) expect_outcome(r, SA_FROZE, "fifth move");
      else expect_outcome(r, SA_PINNED, "move of a frozen entry");
    end
    probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
    check(r.da_frozen && r.da_local, "frozen entry reads frozen and local");
    mac_install(mac, bd, 32'd100, 8'd0, {1'b1, 14'd77});
    settle();
    probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
    check(!r.da_frozen && !r.da_local, "reinstalled entry is remote and not frozen");

    // Same-ES refresh on an all-active segment
    mac = mac_in(-1, -1, bd);
    mac_install(mac, bd, 32'd7, 8'd1, {1'b1, 14'd300});
    settle();
    for (int i = 0; i < 8; i++) begin
      probe(make_desc(gateway, mac, bd, 11'(10 + i), 8'd1, 0, 0), r);
      expect_outcome(r, SA_HIT, "local frame on the same all-active ES");
    end
    probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
    check(!r.da_local && !r.da_frozen, "all-active entry stays remote");
    probe(make_desc(gateway, mac, bd, 11'd12, 8'd2, 0, 0), r);
    expect_outcome(r, SA_MOVED, "move to another ES");
    probe(make_desc(gateway, mac, bd, 11'd13, 8'd2, 0, 0), r);
    expect_outcome(r, SA_HIT, "other port on the same nonzero ES");

    // Installs in serial-number arithmetic, with wrap
    begin
      logic [31:0] base[4];
      base = '{32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h1234_5678, 32'hFFFF_FFFE};
      foreach (base[k]) begin
        logic [31:0] now_seq;
        mac = mac_in(-1, -1, bd);
        mac_install(mac, bd, base[k], 8'd0, {1'b1, 14'd5});
        settle();
        probe(make_desc(gateway, mac, bd, 11'd40, 8'd0, 0, 0), r);
        expect_outcome(r, SA_MOVED, "local move of an installed MAC");
        now_seq = base[k] + 1;
        mac_install(mac, bd, now_seq, 8'd0, {1'b1, 14'd6});
        mac_install(mac, bd, now_seq + 32'h8000_0000, 8'd0, {1'b1, 14'd6});
        mac_install(mac, bd, now_seq - 1, 8'd0, {1'b1, 14'd6});
        settle();
        probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
        check(r.da_local, "older installs refused");
        mac_install(mac, bd, now_seq + 32'h7FFF_FFFF, 8'd0, {1'b1, 14'd7});
        settle();
        probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
        check(!r.da_local && r.out_index == 14'd7, "newer install replaces");
        mac_install(mac, bd, 32'd0, 8'd0, {1'b1, 14'd8});
        settle();
        probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
        check(r.out_index == 14'd8, "install over a remote entry replaces whatever its seq");
      end
    end

    // Static and sticky entries are pinned
    for (int k = 0; k < 2; k++) begin
      mac = mac_in(-1, -1, bd);
      mac_install(mac, bd, 32'd3, 8'd2, {1'b1, 14'd11}, k == 0, k == 1);
      settle();
      probe(make_desc(gateway, mac, bd, 11'd50, 8'd0, 0, 0), r);
      expect_outcome(r, SA_PINNED, k == 0 ? "static entry" : "sticky entry");
      probe(make_desc(gateway, mac, bd, 11'd50, 8'd2, 0, 0), r);
      expect_outcome(r, SA_HIT, "pinned entry, same ES");
    end

    // Evictions by learns and installs
    begin
      int          bank;
      int          set;
      logic [47:0] set_macs[$];
      bank = rand_below(4);
      set = rand_below(SETS);
      gateway = mac_in((bank + 2) % 4, -1, bd);
      for (int w = 0; w < BANK_WAYS + 2; w++) begin
        mac = mac_in(bank, set, bd);
        set_macs.push_back(mac);
        probe(make_desc(gateway, mac, bd, 11'(60 + w), 8'd0, 0, 0), r);
        expect_outcome(r, SA_LEARNED, "learn into a filling set");
      end
      mac = mac_in(bank, set, bd);
      mac_install(mac, bd, 32'd9, 8'd3, {1'b1, 14'd12});
      settle();
      probe(make_desc(mac, gateway, bd, 11'd9, 8'd0, 0, 0), r);
      check(r.da_hit, "install into a set of local entries inserts");
      mac = mac_in(bank, set, bd);
      mac_delete(mac, bd);
      mac_delete(set_macs[BANK_WAYS + 1], bd);
      settle();
      probe(make_desc(set_macs[BANK_WAYS + 1], gateway, bd, 11'd9, 8'd0, 0, 0), r);
      check(!r.da_hit, "deleted entry misses");

      // A set of remote entries refuses learns and installs
      set = (set + 1) % SETS;
      for (int w = 0; w < BANK_WAYS; w++) mac_install(mac_in(bank, set, bd), bd, 32'd1, 8'd0, {1'b1, 14'(w)}, w == 3);
      settle();
      mac = mac_in(bank, set, bd);
      probe(make_desc(gateway, mac, bd, 11'd70, 8'd0, 0, 0), r);
      expect_outcome(r, SA_FULL, "learn into a set of remote entries");
      mac_install(mac_in(bank, set, bd), bd, 32'd1, 8'd0, {1'b1, 14'd1});
      settle();
    end

    // DA and SA on one MAC in one descriptor
    mac = mac_in(-1, -1, bd);
    probe(make_desc(mac, mac, bd, 11'd80, 8'd0, 0, 0), r);
    check(!r.da_hit && r.sa_outcome == SA_LEARNED, "DA looked up before the frame's own learn");
    probe(make_desc(mac, mac, bd, 11'd80, 8'd0, 0, 0), r);
    check(r.da_hit && r.sa_outcome == SA_HIT, "second frame sees the learn");

    // Learning gated by CTRL, by the frame and by the BD
    set_ctrl(engine, 0, 0);
    mac = mac_in(-1, -1, bd);
    probe(make_desc(gateway, mac, bd, 11'd81, 8'd0, 0, 0), r);
    expect_outcome(r, SA_MISS, "learning off in CTRL");
    set_ctrl(engine, 1, 0);
    probe(make_desc(gateway, mac, bd, EGRESS_PORT, 8'd0, 0, 0), r);
    expect_outcome(r, SA_MISS, "flood copy never learns");
    probe(make_desc(gateway, mac, bd, 11'd81, 8'd0, 1, 0), r);
    expect_outcome(r, SA_MISS, "remote frame never learns");

    // Learns to one set at distances 1, 2 and 3
    for (int distance = 1; distance <= 3; distance++) begin
      learn_to_set(distance, 0);
      learn_to_set(distance, 1);
    end

    // Evictions from one way at a time under a saturated bank, then from
    // every bank at once
    churn_set(bds[3], 3, 25);
    churn_banks(bds[1], 400);

    // Evictions on every entry of each event FIFO
    evictions_round_event_fifo(bds[2]);

    // Event bursts from every bank against the landing turn
    landing_bursts(bds[0]);

    // Back-to-back learns and lookups across banks
    for (int i = 0; i < 600; i++) offer(traffic_desc(0, 40, 10), rand_below(2));
    wait_idle(40);

    // Streams from one known local host and from sixteen in one bank
    known_host_stream(bds[0], 1, 4000);
    known_host_stream(bds[1], 16, 2000);
    final_checks("learn");
  endtask

  // ==========================================================================
  // Test: conflict
  // ==========================================================================

  function automatic string latency_list(logic [15:0] tags[$]);
    string text;
    text = "";
    foreach (tags[i]) text = {text, $sformatf(" %0d", latency_of.exists(tags[i]) ? latency_of[tags[i]] : -1)};
    return text;
  endfunction

  // Back-to-back descriptors: an SA/DA clash costs its own descriptor one
  // cycle and the descriptors behind it none
  task automatic clash_latency();
    logic [11:0] bd;
    bit          patterns[2][10];
    string       names[2];
    bd = {engine, 10'd1};
    set_ctrl(engine, 0, 0);
    bd_write(10'd1, 1, 1, 14'd21, 14'd22);
    settle();
    names = '{"six clashing then four clear", "clashing and clear in turn"};
    foreach (patterns[p, i]) patterns[p][i] = (p == 0) ? (i < 6) : (i % 2 == 0);

    foreach (patterns[p]) begin
      logic [15:0] tags[$];
      string       want;
      bit          exact;
      want = "";
      for (int i = 0; i < 10; i++) begin
        logic [47:0] sa;
        logic [47:0] da;
        int          bank;
        bank = rand_below(BANKS);
        sa = mac_in(bank, -1, bd);
        da = mac_in(patterns[p][i] ? bank : (bank + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd);
        offer(make_desc(da, sa, bd, 11'(i + 1), 8'd0, 0, rand32()));
        tags.push_back(next_tag);
        want = {want, patterns[p][i] ? " 16" : " 15"};
      end
      wait_idle(30);
      exact = 1;
      foreach (tags[i]) if (!latency_of.exists(tags[i]) || latency_of[tags[i]] != (patterns[p][i] ? 16 : 15)) exact = 0;
      check(exact, $sformatf("clash latency, %s: latencies%s, expected%s", names[p], latency_list(tags), want));
    end
    set_ctrl(engine, 1, 0);
  endtask

  // Inserts that evict from full sets of one bank, then a stream of reads of
  // that bank: no clash-free descriptor waits more than 16 cycles, however
  // many inserts went before
  task automatic inserts_before_reads(logic [11:0] bd, int inserts);
    int          bank;
    int          sets[5];
    logic [15:0] tags[$];
    bank = rand_below(BANKS);

    // Five full sets of local entries
    foreach (sets[k]) begin
      bit taken;
      do begin
        sets[k] = empty_set(bank, bd);
        taken = 0;
        for (int j = 0; j < k; j++) if (sets[j] == sets[k]) taken = 1;
      end while (taken);
      for (int w = 0; w < BANK_WAYS; w++)
        offer(make_desc(mac_in((bank + 1) % BANKS, -1, bd), mac_in(bank, sets[k], bd), bd, 11'(100 + w), 8'd0, 0,
                        rand32()));
    end
    wait_idle(30);

    // Inserts with evictions, then reads, back to back
    for (int i = 0; i < inserts; i++) begin
      offer(make_desc(mac_in((bank + 1 + i % 3) % BANKS, -1, bd), mac_in(bank, sets[i % 5], bd), bd, 11'(40 + i), 8'd0,
                      0, rand32()));
      tags.push_back(next_tag);
    end
    for (int i = 0; i < 10; i++) begin
      offer(make_desc(mac_in(bank, -1, bd), mac_in((bank + 1 + i % 3) % BANKS, -1, bd), bd, 11'd7, 8'd0, 1, rand32()));
      tags.push_back(next_tag);
    end
    wait_idle(30);
    begin
      bit bounded;
      bounded = 1;
      foreach (tags[i]) if (!latency_of.exists(tags[i]) || latency_of[tags[i]] > 16) bounded = 0;
      check(bounded, $sformatf("%0d inserts then 10 reads of bank %0d: latencies%s, expected at most 16", inserts, bank,
                              latency_list(tags)));
    end
  endtask

  task automatic test_conflict();
    logic [11:0] bd;
    logic [47:0] gateway;
    result_t     r;
    longint      start;
    engine = 2'(rand_below(4));
    scenery(8, 16);
    bd = bds[1];

    // Exact latencies around clashes, and reads behind evicting inserts
    clash_latency();
    inserts_before_reads(bds[2], 5);
    inserts_before_reads(bds[3], 8);

    // SA and DA in one bank: desc_ready low for one cycle each
    begin
      int count;
      count = 20;
      start = accepted_total;
      for (int i = 0; i < count; i++) begin
        logic [47:0] sa;
        logic [47:0] da;
        sa = mac_in(-1, -1, bd);
        da = mac_in(bank_of(sa, bd), -1, bd);
        offer(make_desc(da, sa, bd, 11'(i + 1), 8'd0, 0, rand32()));
      end
      begin
        longint first;
        longint last;
        wait (accepted_total == start + 1);
        first = cycle;
        wait (accepted_total == start + count);
        last = cycle;
        // The intake and the two stages before dispatch may hold a few
        // descriptors, so only the rate is checked
        check(last - first >= 2 * (count - 1) - 4 && last - first <= 2 * count + 4,
              $sformatf("same-bank descriptors accepted over %0d cycles for %0d", last - first, count));
      end
      wait_idle(30);
    end

    // Hot DA bank with inserts: 5, 8 and 11 learns into bank 0, then a
    // stream of DAs to one gateway in bank 0; every result within 16 cycles
    for (int round = 0; round < 3; round++) begin
      gateway = mac_in(0, -1, bd);
      mac_install(gateway, bd, 32'd1, 8'd0, {1'b1, 14'd99});
      settle();
      for (int i = 0; i < 5 + 3 * round; i++) begin
        logic [47:0] sa;
        sa = mac_in(0, -1, bd);
        offer(make_desc(mac_in(1 + rand_below(3), -1, bd), sa, bd, 11'(i + 1), 8'd0, 0, rand32()), 0, 16);
      end
      for (int i = 0; i < 60; i++) begin
        logic [47:0] sa;
        sa = mac_in(1 + rand_below(3), -1, bd);
        offer(make_desc(gateway, sa, bd, 11'(i + 1), 8'd0, 0, rand32()), 0, 16);
      end
      wait_idle(30);
    end

    // Random traffic with conflicts, at full offered rate
    for (int i = 0; i < 1200; i++) offer(traffic_desc(0, 30, 15));
    wait_idle(40);
    final_checks("conflict");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [11:0] bd;
    logic [47:0] target;
    engine = 2'(rand_below(4));
    scenery(8, 16);
    bd = bds[0];

    // Random readies
    res_mode = 1;
    res_percent = 50;
    ntf_mode = 1;
    ntf_percent = 30;
    for (int i = 0; i < 800; i++) offer(traffic_desc(0, 40, 10), chance(20) ? rand_below(4) : 0);
    wait_idle(40);

    // Long result stall: intake must stop, nothing is lost
    res_mode = 2;
    for (int i = 0; i < 100; i++) offer(traffic_desc(0, 40, 10));
    tick(600);
    check(flight.size() <= ROB_DEPTH + 8, $sformatf("%0d descriptors accepted with results held", flight.size()));
    res_mode = 0;
    wait_idle(40);

    // Long notification stall: learns turn into lookups, results keep flowing
    ntf_mode = 2;
    for (int i = 0; i < 400; i++) offer(traffic_desc(0, 70, 0), 0, 0);
    tick(800);
    check(flight.size() == 0 && offers.size() == 0, "results stopped while notifications were held");
    ntf_mode = 0;
    wait_idle(60);

    // Aliasing-group install under result backpressure
    target = mac_in(-1, -1, bd);
    mac_install(target, bd, 32'd1, 8'd0, {2'b01, 3'b000, 10'd9});
    group_write(10'd9, 3'd2, {14'd1, 14'd2, 14'd3, 14'd4});
    settle();
    for (int round = 0; round < 3; round++) begin
      res_mode = 1;
      res_percent = 20 + 30 * round;
      for (int i = 0; i < 120; i++) begin
        logic [47:0] sa;
        sa = mac_in(-1, -1, bd);
        while (bank_of(sa, bd) == bank_of(target, bd)) sa = mac_in(-1, -1, bd);
        offer(make_desc(target, sa, bd, 11'd3, 8'd0, 0, rand32()));
      end
      tick(40);
      group_write(10'd9, 3'(1 + (round % 4)), {14'(rand32()), 14'(rand32()), 14'(rand32()), 14'(rand32())});
      tick(60);
      res_mode = 0;
      wait_idle(30);
      settle();
    end
    final_checks("backpressure");
  endtask

  // ==========================================================================
  // Test: aging
  // ==========================================================================

  function automatic int empty_set(int bank, logic [11:0] bd);
    forever begin
      int set;
      bit empty;
      set = rand_below(SETS);
      empty = 1;
      for (int w = 0; w < BANK_WAYS; w++) if (model.table_entry[bank][set][w].valid) empty = 0;
      if (empty) return set;
    end
  endfunction

  // Eight MACs learned, moved, then moved again at steps of a few windows.
  // The sets lie 32 apart, so that most of them see no walker visit between
  // two steps that would clear the count.
  task automatic moves_windows_apart(logic [47:0] gateway, logic [11:0] bd, int bank, int period, int windows,
                                     int steps);
    logic [47:0] movers[8];
    int          first_set;
    longint      step_start;
    first_set = rand_below(32);
    foreach (movers[k]) begin
      movers[k] = mac_in(bank, first_set + 32 * k, bd);
      offer(make_desc(gateway, movers[k], bd, 11'd100, 8'd0, 0, rand32()), 16);
    end
    wait_idle(20);
    step_start = cycle + 1;
    foreach (movers[k]) offer(make_desc(gateway, movers[k], bd, 11'd101, 8'd0, 0, rand32()), 16);
    wait_idle(20);
    for (int step = 1; step <= steps; step++) begin
      logic [10:0] port;
      port = (step % 2 == 1) ? 11'd100 : 11'd101;
      while (cycle + 1 < step_start + longint'(period * WINDOW_MIN * windows)) tick();
      step_start = cycle + 1;
      capture_notes = 1;
      captured.delete();
      foreach (movers[k]) offer(make_desc(gateway, movers[k], bd, port, 8'd0, 0, rand32()), 16);
      wait_idle(20);
      capture_notes = 0;
      foreach (movers[k]) begin
        int found;
        found = 0;
        foreach (captured[i]) begin
          if (captured[i].mac == movers[k] && captured[i].event_kind != EV_AGE_OUT) begin
            found++;
            check(captured[i].event_kind == EV_MOVE && captured[i].moves == 3'd1,
                  $sformatf("move %0d windows later: event %0d with move count %0d for %012h", windows,
                            captured[i].event_kind, captured[i].moves, movers[k]));
          end
        end
        check(found == 1, $sformatf("move %0d windows later: %0d events for %012h", windows, found, movers[k]));
      end
    end
  endtask

  localparam int WRAP_WINDOWS = 8;

  // Learns a MAC and moves it until one window holds four of its moves.
  // Returns the acceptance cycles of the first and the fourth of them.
  task automatic four_moves(logic [47:0] mac, logic [47:0] gateway, logic [11:0] bd, inout logic [10:0] port,
                            output longint first, output longint fourth);
    result_t r;
    int      moves;
    int      tries;
    probe(make_desc(gateway, mac, bd, port, 8'd0, 0, 0), r);
    moves = 0;
    tries = 0;
    first = 0;
    while (moves < 4 && tries < 20) begin
      port = port ^ 11'd1;
      capture_notes = 1;
      captured.delete();
      probe(make_desc(gateway, mac, bd, port, 8'd0, 0, 0), r);
      capture_notes = 0;
      foreach (captured[i]) if (captured[i].mac == mac) moves = int'(captured[i].moves);
      if (moves == 1) first = accepted_at[r.tag];
      tries++;
    end
    fourth = accepted_at[r.tag];
    check(moves == 4, $sformatf("four moves of %012h in one window not reached", mac));
  endtask

  // One more move of a MAC, checked against the event it must give
  task automatic move_once_more(logic [47:0] mac, logic [47:0] gateway, logic [11:0] bd, inout logic [10:0] port,
                                input int want_event, input int want_moves, input string label, output longint taken);
    logic [15:0] tag;
    int          found;
    port = port ^ 11'd1;
    capture_notes = 1;
    captured.delete();
    offer(make_desc(gateway, mac, bd, port, 8'd0, 0, rand32()));
    tag = next_tag;
    wait_idle(20);
    capture_notes = 0;
    taken = accepted_at.exists(tag) ? accepted_at[tag] : -1;
    found = 0;
    foreach (captured[i]) begin
      if (captured[i].mac == mac && captured[i].event_kind != EV_AGE_OUT) begin
        found++;
        check(captured[i].event_kind == 3'(want_event) && captured[i].moves == 3'(want_moves),
              $sformatf("%s: event %0d with move count %0d and frozen %0d, expected event %0d with move count %0d",
                        label, captured[i].event_kind, captured[i].moves, captured[i].frozen, want_event, want_moves));
      end
    end
    check(found == 1, $sformatf("%s: %0d events for %012h", label, found, mac));
  endtask

  // The tick and the window count run whenever AGE_PERIOD is not zero, with
  // aging on or off, so a move three quiet windows after four others counts
  // as the first. With AGE_PERIOD at zero the window stands still and the
  // same move freezes the entry.
  task automatic window_without_aging(logic [11:0] bd, int period);
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);
    reg_write(REG_WINDOW, 32'd37);
    model.window_known = 0;
    for (int k = 0; k < 2; k++) begin
      logic [47:0] mac;
      logic [47:0] gateway;
      logic [10:0] port;
      longint      first;
      longint      fourth;
      longint      taken;
      reg_write(REG_AGE_PERIOD, (k == 0) ? 32'(period) : 32'd0);
      mac = mac_in(-1, -1, bd);
      gateway = mac_in((bank_of(mac, bd) + 1) % BANKS, -1, bd);
      port = 11'd20;
      four_moves(mac, gateway, bd, port, first, fourth);
      tick(3 * 37 * period);
      if (k == 0)
        move_once_more(mac, gateway, bd, port, EV_MOVE, 1, "move after three quiet windows with aging off", taken);
      else
        move_once_more(mac, gateway, bd, port, EV_FREEZE, MOVE_LIMIT, "fifth move with AGE_PERIOD 0", taken);
    end
    reg_write(REG_AGE_PERIOD, AGE_PERIOD_RESET);
  endtask

  // Eight windows of reads of one bank at one per cycle must not hold off its
  // walker, so a move after the window number comes round counts as the first
  task automatic walker_under_reads(logic [11:0] bd, int bank, int period);
    logic [47:0] mover;
    logic [47:0] gateway;
    logic [10:0] port;
    longint      first;
    longint      fourth;
    longint      wrap;
    longint      target;
    longint      taken;
    mover = mac_in(bank, -1, bd);
    gateway = mac_in((bank + 1) % BANKS, -1, bd);
    port = 11'd30;
    four_moves(mover, gateway, bd, port, first, fourth);

    // The fifth move must reach the same window number as the first four
    wrap = longint'(WRAP_WINDOWS * 37 * period);
    target = (first + fourth) / 2 + wrap;
    while (cycle + 4 < target) begin
      if (offers.size() < 2)
        offer(make_desc(mac_in(bank, -1, bd), mac_in((bank + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd), bd, 11'd7,
                        8'd0, 1, rand32()));
      tick();
    end
    move_once_more(mover, gateway, bd, port, EV_MOVE, 1,
                   $sformatf("move after eight windows of reads of bank %0d", bank), taken);
    check(taken >= first + wrap && taken <= fourth + wrap,
          $sformatf("walker under reads of bank %0d: fifth move accepted at %0d, outside %0d to %0d", bank, taken,
                    first + wrap, fourth + wrap));
  endtask

  // One local entry in every set of a bank, aged out while bursts of 48
  // reads of that bank come every 298 cycles. The walker keeps one set per
  // tick, so the age-outs span one pass of 256 ticks, and two ticks more for
  // the grant and the notification path.
  task automatic walker_pass_under_bursts(logic [11:0] bd, int bank, int period);
    logic [47:0] macs[SETS];
    longint      start;
    longint      first_out;
    longint      last_out;
    int          missing;
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);
    reg_write(REG_AGE_PERIOD, 32'(period));

    // One local entry in every set; a learn turned down for lack of
    // notification space is sent again
    foreach (macs[s]) macs[s] = mac_in(bank, s, bd);
    for (int round = 0; round < 3; round++) begin
      foreach (macs[s])
        if (model.find_way(bank, s, macs[s], bd) < 0)
          offer(make_desc(mac_in((bank + 1 + s % 3) % BANKS, -1, bd), macs[s], bd, 11'(1 + s % 200), 8'd0, 0, rand32()));
      wait_idle(30);
    end

    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, period, 1);
    start = cycle;
    while (cycle < start + longint'(6 * SETS * period)) begin
      int out;
      out = 0;
      foreach (macs[s]) if (aged_at.exists(macs[s]) && aged_at[macs[s]] > start) out++;
      if (out == SETS) break;
      for (int i = 0; i < 48; i++)
        offer(make_desc(mac_in(bank, -1, bd), mac_in((bank + 1 + i % 3) % BANKS, -1, bd), bd, 11'd7, 8'd0, 1, rand32()));
      tick(298);
    end
    wait_idle(30);
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);

    missing = 0;
    first_out = -1;
    last_out = -1;
    foreach (macs[s]) begin
      if (!aged_at.exists(macs[s]) || aged_at[macs[s]] <= start) begin
        missing++;
      end else begin
        if (first_out < 0 || aged_at[macs[s]] < first_out) first_out = aged_at[macs[s]];
        if (aged_at[macs[s]] > last_out) last_out = aged_at[macs[s]];
      end
    end
    check(missing == 0, $sformatf("walker pass under bursts: %0d of %0d entries of bank %0d never aged out", missing, SETS,
                                  bank));
    check(last_out - first_out <= longint'((SETS + 2) * period),
          $sformatf("walker pass under bursts: age-outs of bank %0d span %0d cycles (%0d ticks), expected at most %0d ticks",
                    bank, last_out - first_out, (last_out - first_out) / period, SETS + 2));
  endtask

  localparam int MOVER_STEP = 4;

  // Eight windows of learns into one bank must not hold off its walker
  // either. An entry in every fourth set moves once before them and once
  // more when the window number has come round; the walker has visited its
  // set in between and cleared the count, so the later move counts as the
  // first.
  task automatic walker_under_learns(logic [11:0] bd, int bank, int period);
    logic [47:0] movers[SETS / MOVER_STEP];
    logic [15:0] tags[SETS / MOVER_STEP];
    longint      moved_at[SETS / MOVER_STEP];
    logic [47:0] gateway;
    int          first_set;
    longint      wrap;
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);
    reg_write(REG_AGE_PERIOD, 32'(period));
    reg_write(REG_WINDOW, 32'd37);
    model.window_known = 0;
    gateway = mac_in((bank + 1) % BANKS, -1, bd);
    first_set = rand_below(MOVER_STEP);
    wrap = longint'(WRAP_WINDOWS * WINDOW_MIN * period);

    // Movers learned and moved once
    foreach (movers[k]) movers[k] = mac_in(bank, first_set + MOVER_STEP * k, bd);
    for (int round = 0; round < 3; round++) begin
      foreach (movers[k])
        if (model.find_way(bank, first_set + MOVER_STEP * k, movers[k], bd) < 0)
          offer(make_desc(gateway, movers[k], bd, 11'd40, 8'd0, 0, rand32()), 3);
      wait_idle(20);
    end
    foreach (movers[k]) begin
      offer(make_desc(gateway, movers[k], bd, 11'd41, 8'd0, 0, rand32()), 3);
      tags[k] = next_tag;
    end
    wait_idle(20);
    foreach (movers[k]) moved_at[k] = accepted_at.exists(tags[k]) ? accepted_at[tags[k]] : cycle;

    // New local MACs into the other sets, one offered in every cycle. They
    // stop early enough for their notifications to drain, so that no later
    // move is turned down for notification space.
    while (cycle + 200 < moved_at[0] + wrap) begin
      if (offers.size() < 2) begin
        logic [47:0] sa;
        do sa = mac_in(bank, -1, bd); while (set_of(sa, bd) % MOVER_STEP == first_set);
        offer(make_desc(mac_in((bank + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd), sa, bd, 11'(1 + rand_below(200)),
                        8'd0, 0, rand32()));
      end
      tick();
    end
    wait_idle(10);

    // Each mover moves back exactly eight windows after its first move,
    // in a window of the same number
    capture_notes = 1;
    captured.delete();
    foreach (movers[k]) begin
      while (cycle + 1 < moved_at[k] + wrap) tick();
      offer(make_desc(gateway, movers[k], bd, 11'd40, 8'd0, 0, rand32()));
    end
    wait_idle(20);
    capture_notes = 0;

    // Every later move counts as the first
    foreach (movers[k]) begin
      int found;
      found = 0;
      foreach (captured[i]) begin
        if (captured[i].mac == movers[k] && captured[i].bd == bd) begin
          found++;
          check(captured[i].event_kind == EV_MOVE && captured[i].moves == 3'd1,
                $sformatf("walker under learns, bank %0d set %0d: move eight windows on gave event %0d, move count %0d",
                          bank, first_set + MOVER_STEP * k, captured[i].event_kind, captured[i].moves));
        end
      end
      check(found == 1, $sformatf("walker under learns, bank %0d set %0d: %0d events for the move eight windows on",
                                  bank, first_set + MOVER_STEP * k, found));
    end
    reg_write(REG_AGE_PERIOD, AGE_PERIOD_RESET);
  endtask

  task automatic test_aging();
    logic [11:0] bd;
    logic [47:0] gateway;
    logic [47:0] learned[$];
    logic [47:0] wanderer;
    result_t     r;
    int          period;
    int          gate_bank;
    engine = 2'(rand_below(4));
    scenery(4, 16);
    bd = bds[0];
    period = 14;
    gateway = mac_in(-1, -1, bd);
    gate_bank = bank_of(gateway, bd);
    mac_install(gateway, bd, 32'd5, 8'd0, {1'b1, 14'd42}, 1, 0);
    settle();

    // Local entries across the other banks
    for (int i = 0; i < 48; i++) begin
      logic [47:0] mac;
      mac = mac_in((gate_bank + 1 + i % 3) % 4, -1, bd);
      learned.push_back(mac);
      offer(make_desc(gateway, mac, bd, 11'(1 + i), 8'd0, 0, rand32()), 1);
    end
    wait_idle(40);

    // Aging with notifications held off while lookups keep flowing
    reg_write(REG_AGE_PERIOD, 32'(period));
    reg_write(REG_WINDOW, 32'd3);
    model.window_known = 0;
    ntf_mode = 2;
    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, period, 0);
    for (int i = 0; i < 700; i++) begin
      logic [47:0] sa;
      sa = mac_in((gate_bank + 1 + rand_below(3)) % 4, -1, bd);
      offer(make_desc(gateway, sa, bd, 11'd7, 8'd0, 1, rand32()), 3, 16);
    end
    wait_idle(20);
    tick(period * SETS * 4);
    check(flight.size() == 0, "results stopped while aging with notifications held");

    // Release: every expired entry is reported, and all local entries expire
    ntf_mode = 0;
    model.span_begin(cycle, period, 1);
    tick(period * SETS * 6);
    wait_idle(40);
    model.check_expired(cycle);
    foreach (learned[i]) begin
      probe(make_desc(learned[i], gateway, bd, 11'd7, 8'd0, 1, 0), r);
      check(!r.da_hit, $sformatf("local MAC %012h still present after aging", learned[i]));
    end
    probe(make_desc(gateway, gateway, bd, 11'd7, 8'd0, 1, 0), r);
    check(r.da_hit, "static entry aged out");
    foreach (remotes[i]) begin
      if (remotes[i].bd == bd) begin
        probe(make_desc(remotes[i].mac, gateway, bd, 11'd7, 8'd0, 1, 0), r);
        check(r.da_hit, "remote entry aged out");
      end
    end

    // Window wrap: four moves in one window, a quiet period of more than
    // eight windows, then one move that must count as the first
    wanderer = mac_in((gate_bank + 1) % 4, -1, bd);
    probe(make_desc(gateway, wanderer, bd, 11'd1, 8'd0, 0, 0), r);
    begin
      int          moves;
      int          tries;
      logic [10:0] port;
      moves = 0;
      tries = 0;
      port = 11'd1;
      while (moves < 4 && tries < 20) begin
        port = (port == 11'd2) ? 11'd3 : 11'd2;
        capture_notes = 1;
        captured.delete();
        probe(make_desc(gateway, wanderer, bd, port, 8'd0, 0, 0), r);
        capture_notes = 0;
        foreach (captured[i]) if (captured[i].mac == wanderer) moves = int'(captured[i].moves);
        tries++;
      end
      check(moves == 4, "window wrap: four moves in one window not reached");
      tick(period * 37 * 4);
      probe(make_desc(gateway, wanderer, bd, port, 8'd0, 0, 0), r);
      expect_outcome(r, SA_HIT, "window wrap: refresh while quiet");
      tick(period * 37 * 5);
      port = (port == 11'd2) ? 11'd3 : 11'd2;
      capture_notes = 1;
      captured.delete();
      probe(make_desc(gateway, wanderer, bd, port, 8'd0, 0, 0), r);
      capture_notes = 0;
      expect_outcome(r, SA_MOVED, "window wrap: one move after eight windows");
      foreach (captured[i])
        if (captured[i].mac == wanderer)
          check(captured[i].moves == 3'd1, $sformatf("window wrap: move counted as %0d", captured[i].moves));
    end

    // Moves four, two and one windows apart fall in different window numbers,
    // so each later move counts as the first. Three steps of two windows
    // start one pair of them at a window number with bit 1 clear.
    moves_windows_apart(gateway, bd, (gate_bank + 1) % 4, period, 4, 1);
    moves_windows_apart(gateway, bd, (gate_bank + 1) % 4, period, 2, 2);
    moves_windows_apart(gateway, bd, (gate_bank + 1) % 4, period, 1, 2);

    // Victim by age: entries that lived through aging go before fresh ones,
    // and entries of one set age together, so the lowest-numbered goes first
    begin
      int          bank;
      int          set;
      logic [47:0] old_macs[$];
      logic [47:0] fresh;
      logic [47:0] frozen;
      logic [10:0] frozen_port;
      bank = (gate_bank + 2) % 4;
      set = empty_set(bank, bd);
      for (int w = 0; w < BANK_WAYS; w++) begin
        logic [47:0] mac;
        mac = mac_in(bank, set, bd);
        old_macs.push_back(mac);
        probe(make_desc(gateway, mac, bd, 11'(20 + w), 8'd0, 0, 0), r);
      end
      for (int w = 0; w < BANK_WAYS / 2; w++) mac_delete(old_macs[w], bd);
      settle();

      // A frozen entry in another bank ages with them
      frozen = mac_in((gate_bank + 3) % 4, -1, bd);
      frozen_port = 11'd90;
      probe(make_desc(gateway, frozen, bd, frozen_port, 8'd0, 0, 0), r);
      for (int i = 0; i < 24 && r.sa_outcome != SA_FROZE; i++) begin
        frozen_port = frozen_port ^ 11'd1;
        probe(make_desc(gateway, frozen, bd, frozen_port, 8'd0, 0, 0), r);
      end
      expect_outcome(r, SA_FROZE, "freeze under aging");

      tick(period * SETS * 3 / 2);
      set_ctrl(engine, 1, 0);
      model.span_end(cycle);
      tick(period * 2);

      // The walker's visits and a refresh after them keep the freeze
      probe(make_desc(frozen, gateway, bd, 11'd9, 8'd0, 1, 0), r);
      check(r.da_hit && r.da_frozen, "frozen entry after walker visits");
      probe(make_desc(gateway, frozen, bd, frozen_port, 8'd0, 0, 0), r);
      expect_outcome(r, SA_HIT, "refresh of an aged frozen entry");
      probe(make_desc(gateway, frozen, bd, frozen_port ^ 11'd1, 8'd0, 0, 0), r);
      expect_outcome(r, SA_PINNED, "move of a frozen entry after its refresh");
      probe(make_desc(frozen, gateway, bd, 11'd9, 8'd0, 1, 0), r);
      check(r.da_hit && r.da_frozen, "frozen entry after its refresh");

      for (int w = 0; w < BANK_WAYS / 2; w++)
        probe(make_desc(gateway, mac_in(bank, set, bd), bd, 11'(40 + w), 8'd0, 0, 0), r);
      fresh = mac_in(bank, set, bd);
      capture_notes = 1;
      captured.delete();
      probe(make_desc(gateway, fresh, bd, 11'd60, 8'd0, 0, 0), r);
      capture_notes = 0;
      expect_outcome(r, SA_LEARNED, "learn into a full set after aging");
      foreach (captured[i])
        if (captured[i].event_kind == EV_EVICT)
          check(captured[i].mac == old_macs[BANK_WAYS / 2], "victim is the lowest-numbered entry of lowest age");
    end

    // Walker visits between learns to one set
    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, period, 1);
    begin
      int bank;
      int sets[3];
      bank = (gate_bank + 3) % 4;
      foreach (sets[k]) sets[k] = empty_set(bank, bd);
      for (int i = 0; i < 18; i++)
        offer(make_desc(gateway, mac_in(bank, sets[i % 3], bd), bd, 11'(i + 1), 8'd0, 0, 0), rand_below(period));
    end
    wait_idle(40);
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);

    // Move window with aging off, the walker under load with aging off, then
    // with aging on
    window_without_aging(bds[3], 8);
    reg_write(REG_AGE_PERIOD, 32'd8);
    for (int bank = 0; bank < BANKS; bank++) walker_under_reads(bds[2], bank, 8);
    reg_write(REG_AGE_PERIOD, 32'd16);
    reg_write(REG_WINDOW, 32'd37);
    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, 16, 1);
    for (int bank = 0; bank < BANKS; bank++) walker_under_reads(bds[2], bank, 16);
    walker_pass_under_bursts(bds[1], rand_below(BANKS), 16);
    walker_under_learns(bds[3], rand_below(BANKS), 12);
    final_checks("aging");
  endtask

  // ==========================================================================
  // Test: resolve
  // ==========================================================================

  // Operands TIE_STEP apart have weights one apart, because HRW_MULT times
  // TIE_STEP is -1 modulo 2^31
  localparam logic [28:0] TIE_STEP = 29'd289805467;

  // Elections on ES rows whose peer weights lie one above or one below the
  // local weight, so that an error in any bit of a weight but the lowest
  // turns the result. Even rounds put all four peers one below; odd rounds
  // put one peer one above and the others far below.
  task automatic election_ties(int rounds);
    for (int round = 0; round < rounds; round++) begin
      bit          above;
      int          rows;
      logic [28:0] digest;
      logic [11:0] row_bd[4];
      above = round % 2 == 1;
      rows = above ? 4 : 3;

      // Bits 28:20 of an operand are those of the digest, as a key has 20 bits
      digest = 29'(rand32());
      digest[28:20] = above ? 9'(277 + rand_below(235)) : 9'(rand_below(235));
      set_digest(digest);

      for (int row = 0; row < rows; row++) begin
        logic [7:0]   es;
        logic [11:0]  v;
        logic [19:0]  key;
        logic [28:0]  local_operand;
        logic [30:0]  local_weight;
        logic [115:0] digests;
        es = 8'(64 + row);
        forever begin
          v = {engine, 10'(rand32())};
          key = {v, es};
          local_weight = hrw_weight(digest, key);
          if (above ? local_weight >= 31'h4000_0000 && local_weight != '1 : local_weight != '0) break;
        end
        local_operand = digest ^ 29'(key);
        for (int p = 0; p < 4; p++) begin
          logic [28:0] operand;
          logic [30:0] want;
          if (!above) begin
            operand = local_operand + TIE_STEP;
            want = local_weight - 31'd1;
          end else if (p == row) begin
            operand = local_operand - TIE_STEP;
            want = local_weight + 31'd1;
          end else begin
            do operand = 29'(rand32()); while (hrw_weight(operand ^ 29'(key), key) >= local_weight - 31'h1000_0000);
            want = hrw_weight(operand ^ 29'(key), key);
          end
          digests[29 * p +: 29] = operand ^ 29'(key);
          check(hrw_weight(digests[29 * p +: 29], key) == want, "tied election: peer weight not as built");
        end
        es_write(es, 1, 1, 1, 3'd0, 3'd4, digests);
        row_bd[row] = v;
      end
      settle();

      for (int row = 0; row < rows; row++) begin
        check(model.election(8'(64 + row), row_bd[row]) == !above, "tied election: winner not as built");
        offer(make_desc(rand_mac(), rand_mac(), row_bd[row], 11'd5, 8'(64 + row), 0, rand32()), 1);
        offer(make_desc(rand_mac(), rand_mac(), row_bd[row], EGRESS_PORT, 8'(64 + row), 1, rand32()), 1);
      end
      wait_idle(20);
    end
  endtask

  // Modulus elections on engine 3, whose BDs reach 4095, at BD values whose
  // nibbles are all ones or random, for every peer count and ordinal. Each
  // ES row is single-active, and gets one flood copy and one local frame.
  task automatic modulus_at_high_bds();
    logic [11:0] values[$];
    set_ctrl(2'd3, 0, 0);

    // ES rows from 10: peer counts 4 to 7 first, then 0 to 3
    for (int peers = 0; peers < 8; peers++)
      for (int ordinal = 0; ordinal < 8; ordinal++)
        es_write(8'(10 + 8 * ((peers + 4) % 8) + ordinal), 1, 0, 0, 3'(ordinal), 3'(peers), '0);

    // BD values with all-ones nibbles, 4095 first
    for (int top = 15; top >= 12; top--)
      for (int ones = 3; ones >= 0; ones--)
        values.push_back({4'(top), ones[1] ? 4'hF : 4'(rand32()), ones[0] ? 4'hF : 4'(rand32())});
    foreach (values[i]) bd_write(values[i][9:0], 1, 0, 14'(i), 14'(i));
    settle();

    foreach (values[i]) begin
      logic [15:0] copies[8][8];
      logic [15:0] frames[8][8];
      logic [11:0] v;
      v = values[i];
      for (int peers = 0; peers < 8; peers++) begin
        for (int ordinal = 0; ordinal < 8; ordinal++) begin
          logic [7:0] es;
          es = 8'(10 + 8 * ((peers + 4) % 8) + ordinal);
          check(model.election(es, v) == ((int'(v) % ((peers > 4 ? 4 : peers) + 1)) == ordinal),
                $sformatf("model election by modulus wrong at BD %03h, ES %0d", v, es));
          offer(make_desc(rand_mac() | 48'h0100_0000_0000, rand_mac(), v, EGRESS_PORT, es, 0, rand32()), 1);
          copies[peers][ordinal] = next_tag;
          offer(make_desc(rand_mac(), rand_mac(), v, 11'd5, es, 0, rand32()), 1);
          frames[peers][ordinal] = next_tag;
        end
      end
      wait_idle(20);

      // Ordinals that won, against the one that must
      for (int peers = 0; peers < 8; peers++) begin
        int    n;
        string want;
        string passed;
        string kept;
        n = (peers > 4 ? 4 : peers) + 1;
        want = "";
        passed = "";
        kept = "";
        for (int ordinal = 0; ordinal < 8; ordinal++) begin
          result_t copy;
          result_t frame;
          copy = result_of.exists(copies[peers][ordinal]) ? result_of[copies[peers][ordinal]] : '0;
          frame = result_of.exists(frames[peers][ordinal]) ? result_of[frames[peers][ordinal]] : '0;
          if (int'(v) % n == ordinal) want = {want, $sformatf(" %0d", ordinal)};
          if (copy.df && copy.reason == WHY_EGRESS_PASS) passed = {passed, $sformatf(" %0d", ordinal)};
          else if (copy.df || copy.reason != WHY_DF_EGRESS) passed = {passed, $sformatf(" %0d?", ordinal)};
          if (frame.df && frame.reason != WHY_DF_INGRESS) kept = {kept, $sformatf(" %0d", ordinal)};
          else if (frame.df || frame.reason != WHY_DF_INGRESS) kept = {kept, $sformatf(" %0d?", ordinal)};
        end
        check(passed == want && kept == want,
              {$sformatf("DF by modulus at BD %03h, peer count %0d: ", v, peers),
               $sformatf("flood copies pass at ordinals {%s }, local frames kept at {%s }, expected {%s }", passed, kept,
                         want)});
      end
    end
    set_ctrl(engine, 1, 0);
  endtask

  task automatic test_resolve();
    logic [11:0] bd;
    logic [47:0] mac;
    logic [47:0] local_host;
    logic [47:0] remote_host;
    logic [47:0] grouped;
    result_t     r;
    engine = 2'(rand_below(4));
    scenery(8, 8);
    bd = bds[0];
    set_digest(29'(rand32()));

    // Elections over many BDs: modulus and HRW, peer counts up to 7
    for (int es = 10; es < 26; es++) begin
      logic [115:0] digests;
      digests = {29'(rand32()), 29'(rand32()), 29'(rand32()), 29'(rand32())};
      if (es == 25) digests[28:0] = model.digest;
      es_write(8'(es), 1, es % 2, es >= 18, 3'(es % 5), 3'(es % 8), digests);
    end
    for (int i = 0; i < 16; i++) bd_write(10'(200 + i), 1, 1, 14'(i), 14'(i * 3));
    settle();
    for (int es = 10; es < 26; es++) begin
      for (int i = 0; i < 16; i++) begin
        logic [11:0] v;
        v = {engine, 10'(200 + i)};
        offer(make_desc(rand_mac(), rand_mac(), v, 11'd5, 8'(es), 0, rand32()), 1);
        offer(make_desc(rand_mac(), rand_mac(), v, EGRESS_PORT, 8'(es), 1, rand32()), 1);
      end
    end
    wait_idle(30);
    election_ties(12);
    set_digest(29'(rand32()));

    // Split horizon with source ES 0 and nonzero
    local_host = mac_in(-1, -1, bd);
    probe(make_desc(remotes[0].mac, local_host, bd, 11'd9, 8'd0, 0, 0), r);
    probe(make_desc(local_host, rand_mac(), bd, 11'd1, 8'd0, 1, 0), r);
    check(r.reason == WHY_NONE && r.action == ACT_FORWARD, "remote frame between single-homed hosts forwarded");
    mac = mac_in(-1, -1, bd);
    probe(make_desc(remotes[0].mac, mac, bd, 11'd9, 8'd1, 0, 0), r);
    probe(make_desc(mac, rand_mac(), bd, 11'd1, 8'd1, 1, 0), r);
    check(r.reason == WHY_SPLIT_HORIZON, "remote frame back to its own segment dropped");
    probe(make_desc(mac, rand_mac(), bd, 11'd1, 8'd2, 1, 0), r);
    remote_host = mac_in(-1, -1, bd);
    mac_install(remote_host, bd, 32'd1, 8'd0, {1'b1, 14'd55});
    settle();
    probe(make_desc(remote_host, rand_mac(), bd, 11'd1, 8'd0, 1, 0), r);
    check(r.reason == WHY_CORE_TO_CORE, "remote frame to a remote entry dropped");

    // Single-active ingress filter, all-active never filtered, egress copies
    es_write(8'd5, 1, 1, 0, 3'd1, 3'd1, '0);
    es_write(8'd6, 1, 0, 0, 3'd1, 3'd1, '0);
    bd_write(10'd10, 1, 1, 14'd10, 14'd10);
    settle();
    begin
      logic [11:0] v;
      v = {engine, 10'd10};
      probe(make_desc(remote_host, rand_mac(), v, 11'd4, 8'd5, 0, 0), r);
      check(r.reason != WHY_DF_INGRESS, "all-active ES filtered at ingress");
      probe(make_desc(remote_host, rand_mac(), v, 11'd4, 8'd6, 0, 0), r);
      probe(make_desc(rand_mac() | 48'h0100_0000_0000, rand_mac(), v, EGRESS_PORT, 8'd5, 1, 0), r);
      probe(make_desc(rand_mac() | 48'h0100_0000_0000, rand_mac(), v, EGRESS_PORT, 8'd6, 1, 0), r);
      probe(make_desc(rand_mac(), rand_mac(), v, EGRESS_PORT, 8'd0, 1, 0), r);
      check(r.reason == WHY_EGRESS_PASS, "egress copy to no segment passes");
      probe(make_desc(rand_mac(), rand_mac(), {engine, 10'd11}, EGRESS_PORT, 8'd5, 1, 0), r);

      // Ports one bit away from the egress port are ordinary ports
      for (int i = 0; i < 11; i++) begin
        logic [10:0] port;
        port = EGRESS_PORT ^ (11'd1 << i);
        offer(make_desc(remote_host, rand_mac(), v, port, 8'd6, 0, rand32()), 1);
        offer(make_desc(rand_mac() | 48'h0100_0000_0000, rand_mac(), v, port, 8'd5, 1, rand32()), 1);
        offer(make_desc(rand_mac(), rand_mac(), v, port, 8'd0, 0, rand32()), 1);
      end
      wait_idle(20);
    end

    // Group counts from 0 to 7
    grouped = mac_in(-1, -1, bd);
    mac_install(grouped, bd, 32'd1, 8'd0, {2'b01, 3'b000, 10'd700});
    settle();
    for (int count = 0; count < 8; count++) begin
      group_write(10'd700, 3'(count), {14'd1001, 14'd1002, 14'd1003, 14'd1004});
      settle();
      for (int i = 0; i < 6; i++) offer(make_desc(grouped, rand_mac(), bd, 11'd9, 8'd0, 0, rand32()), 1);
      wait_idle(20);
      if (count == 0 || count > 4) check(last_result.reason == WHY_GROUP_INVALID, "invalid group count forwarded");
    end

    // Group rows that differ in one address bit, in every group SRAM. Each
    // pair is written in both orders so that a row that aliases its partner
    // shows the wrong entry.
    begin
      logic [9:0]  pair_group[64];
      logic [47:0] pair_mac[64];
      for (int p = 0; p < 32; p++) begin
        logic [9:0] group;
        group = {2'(p / 8), 8'(rand32())};
        group[p % 8] = 1'b0;
        if (group == 10'd0) group[(p + 1) % 8] = 1'b1;
        pair_group[2 * p] = group;
        group[p % 8] = 1'b1;
        pair_group[2 * p + 1] = group;
      end
      foreach (pair_mac[i]) begin
        pair_mac[i] = mac_in(-1, -1, bd);
        mac_install(pair_mac[i], bd, 32'd1, 8'd0, {2'b01, 3'b000, pair_group[i]});
      end
      for (int order = 0; order < 2; order++) begin
        for (int i = 0; i < 64; i++) begin
          int k;
          k = (order == 0) ? i : i ^ 1;
          group_write(pair_group[k], 3'(1 + rand_below(4)),
                      {14'(rand32()), 14'(rand32()), 14'(rand32()), 14'(rand32())});
        end
        settle();
        for (int i = 0; i < 64; i++) offer(make_desc(pair_mac[i], rand_mac(), bd, 11'd9, 8'd0, 0, rand32()), 1);
        wait_idle(20);
      end
    end

    // Invalid, foreign and learning-disabled BDs, and what they learn
    bd_write(10'd30, 0, 1, 14'd1, 14'd1);
    bd_write(10'd31, 1, 0, 14'd2, 14'd2);
    bd_write(10'd32, 1, 1, 14'd3, 14'd3);
    settle();
    for (int k = 0; k < 3; k++) begin
      logic [11:0] v;
      logic [47:0] sa;
      sa = rand_mac();
      v = (k == 2) ? {engine + 2'd1, 10'd32} : {engine, 10'(30 + k)};
      probe(make_desc(rand_mac(), sa, v, 11'd3, 8'd0, 0, 0), r);
      expect_outcome(r, SA_MISS, "no learn in an invalid, learning-disabled or foreign BD");
      probe(make_desc(rand_mac(), sa, v, 11'd3, 8'd0, 1, 0), r);
      check(!r.sa_hit, "nothing learned in an invalid, learning-disabled or foreign BD");
    end

    // BD and ES writes under traffic: one switch point
    for (int i = 0; i < 200; i++) offer(traffic_desc(0, 20, 20), rand_below(2));
    tick(50);
    bd_write(bd[9:0], 1, 1, 14'd333, 14'd444);
    es_write(8'd2, 1, 0, 0, 3'd0, 3'd1, '0);
    wait_idle(20);
    settle();

    // Elections by modulus up to BD 4095
    modulus_at_high_bds();
    final_checks("resolve");
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  task automatic block_fifo(logic [11:0] bd, output logic [47:0] target);
    // Holds the reorder-buffer head so that a group write stays in flight
    // and the commands behind it wait in the FIFO.
    target = mac_in(-1, -1, bd);
    res_mode = 2;
    offer(make_desc(target, rand_mac(), bd, 11'd3, 8'd0, 1, 0));
    tick(30);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] status;
    logic [11:0] bd;
    logic [47:0] target;
    logic [1:0]  resp;
    engine = 2'd0;
    axi_random = 1;

    // Reset values
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 32'd0, '1, "CTRL");
    reg_expect(REG_STATUS, 32'd1, 32'h1F, "STATUS");
    reg_expect(REG_AGE_PERIOD, AGE_PERIOD_RESET, '1, "AGE_PERIOD");
    reg_expect(REG_WINDOW, WINDOW_RESET, '1, "WINDOW");
    reg_expect(REG_DIGEST, 32'd0, '1, "DIGEST");
    for (int i = 0; i < 4; i++) reg_expect(REG_STAGE0 + 16'(4 * i), 32'd0, '1, "STAGE");
    reg_expect(REG_STAGE0 + 16'h10, stage_shadow[4], '1, "STAGE4 after the first write");
    for (int a = REG_CNT_DESC; a <= REG_CNT_CONFLICT; a += 4) reg_expect(16'(a), 32'd0, '1, "counter after reset");

    // Unmapped offsets and decoding on bits 7:2
    begin
      logic [15:0] unmapped[7];
      unmapped = '{16'h18, 16'h1C, 16'h38, 16'h3C, 16'h64, 16'h80, 16'hFC};
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 32'd0, '1, $sformatf("unmapped %02h", unmapped[i]));
        reg_write(unmapped[i], rand32());
        reg_expect(unmapped[i], 32'd0, '1, $sformatf("unmapped %02h after a write", unmapped[i]));
      end
    end
    reg_expect(16'h0100, ID_VALUE, '1, "ID through bits 7:2");
    reg_expect(16'h0003, ID_VALUE, '1, "ID with low address bits");

    // RW registers with strobes
    begin
      logic [15:0] rw_regs[9];
      logic [31:0] masks[9];
      logic [31:0] shadow[9];
      rw_regs = '{REG_CTRL, REG_AGE_PERIOD, REG_WINDOW, REG_DIGEST, 16'h20, 16'h24, 16'h28, 16'h2C, 16'h30};
      masks = '{32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h1FFF_FFFF, '1, '1, '1, '1, '1};
      shadow = '{32'd0, AGE_PERIOD_RESET, WINDOW_RESET, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
      for (int round = 0; round < 6; round++) begin
        foreach (rw_regs[i]) begin
          logic [31:0] value;
          logic [3:0]  strb;
          value = rand32();
          if (i == 0) value[3:0] = {2'b00, value[1:0]};
          strb = (round == 0) ? 4'hF : 4'(rand32());
          reg_write(rw_regs[i], value, strb);
          for (int b = 0; b < 4; b++) if (strb[b]) shadow[i][8 * b +: 8] = value[8 * b +: 8];
          reg_expect(rw_regs[i], shadow[i], masks[i], $sformatf("register %02h after strobe %h", rw_regs[i], strb));
        end
      end
      for (int i = 0; i < 5; i++) stage_shadow[i] = shadow[4 + i];
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_AGE_PERIOD, AGE_PERIOD_RESET);
      reg_write(REG_WINDOW, WINDOW_RESET);
      reg_write(REG_DIGEST, 32'd0);
    end

    // Writes to read-only offsets are ignored
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CNT_DESC, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_STATUS, 32'd1, 32'h1F, "STATUS after a write");
    reg_expect(REG_CNT_DESC, 32'd0, '1, "CNT_DESC after a write");

    // Traffic so that every counter moves
    scenery(4, 8);
    bd = bds[0];
    for (int i = 0; i < 300; i++) offer(traffic_desc(0, 50, 10), rand_below(3));
    wait_idle(30);
    check_counters("axi traffic");

    // Fill the install FIFO behind a group write held in flight
    block_fifo(bd, target);
    group_write(10'd50, 3'd1, 56'd1);
    tick(20);
    reg_read(REG_STATUS, status);
    check(status[4] == 1'b1 && status[3:1] == 0, $sformatf("STATUS %08h: group install not in flight", status));
    group_write(10'd51, 3'd2, 56'd1);
    reg_write(REG_COMMAND, 32'd0);
    reg_write(REG_COMMAND, 32'd6);
    reg_write(REG_COMMAND, 32'd7);
    reg_read(REG_STATUS, status);
    check(status[3:1] == 3'd1, $sformatf("STATUS %08h: codes 0, 6 or 7 pushed a command", status));
    for (int i = 2; i < 5; i++) group_write(10'(50 + i), 3'd2, 56'(i));
    reg_read(REG_STATUS, status);
    check(status[3:1] == 3'd4, $sformatf("STATUS %08h: FIFO level not 4", status));

    // A fifth command is held off until an entry frees
    begin
      bit done;
      done = 0;
      begin
        // Two branches joined by a flag, because the simulator's fork-join
        // loses its join state when a long process is split into functions.
        bit branch_done_2;
        branch_done_2 = 0;
        fork
          begin
            begin
              mac_install(mac_in(-1, -1, bd), bd, 32'd1, 8'd0, {1'b1, 14'd1});
              done = 1;
            end
            branch_done_2 = 1;
          end
        join_none
          begin
            repeat (60) begin
              ctl_tick();
              if (seen_axi_awvalid && seen_axi_wvalid)
                check(!(seen_axi_awaddr == REG_COMMAND && (axi_awready || axi_wready)), "COMMAND accepted with the FIFO full");
            end
            reg_read(REG_STATUS, status);
            check(status[3:1] == 3'd4 && !done, $sformatf("STATUS %08h while a command is held off", status));
            res_mode = 0;
          end
        wait (branch_done_2);
      end
    end
    settle();

    // Random AXI with traffic and counters
    for (int i = 0; i < 200; i++) offer(traffic_desc(0, 50, 10), rand_below(3));
    for (int i = 0; i < 20; i++) reg_read(16'(4 * rand_below(26)), data);
    wait_idle(30);
    final_checks("axi");
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================

  task automatic restore_scenery();
    set_ctrl(engine, 1, 0);
    for (int i = 0; i < bds.size(); i++) bd_write(bds[i][9:0], 1, 1, 14'(100 + i), 14'(i));
    settle();
  endtask

  task automatic traffic_burst(int count);
    for (int i = 0; i < count; i++) offer(traffic_desc(0, 40, 10), chance(30) ? rand_below(3) : 0);
  endtask

  task automatic check_defaults(string where, bit control);
    if (control) begin
      reg_expect(REG_CTRL, 32'd0, '1, {where, " CTRL"});
      reg_expect(REG_AGE_PERIOD, AGE_PERIOD_RESET, '1, {where, " AGE_PERIOD"});
      reg_expect(REG_WINDOW, WINDOW_RESET, '1, {where, " WINDOW"});
      reg_expect(REG_DIGEST, 32'd0, '1, {where, " DIGEST"});
      for (int i = 0; i < 4; i++) reg_expect(REG_STAGE0 + 16'(4 * i), 32'd0, '1, {where, " STAGE"});
    end
    reg_expect(REG_ID, ID_VALUE, '1, {where, " ID"});
  endtask

  task automatic core_reset_at(int length, string where);
    desc_t first;
    begin_core_reset();
    tick(length);
    end_core_reset();
    // A descriptor is already offered when desc_ready rises
    first = make_desc(rand_mac(), rand_mac(), bds[0], 11'd1, 8'd0, 0, 0);
    offers.delete();
    offers.push_back('{d: first, gap: 0, bound: 0, measure: 0});
    await_ready(where);
    wait_idle(20);
    check(last_result.reason == WHY_BD_INVALID, {where, ": tables not swept"});
    check_counters({where, " counters"});
  endtask

  task automatic ctl_reset_for(int length);
    begin_ctl_reset();
    tick(length);
    end_ctl_reset();
    axi_restart();
  endtask

  // Install FIFO partly full at the reset: a group write held in flight by
  // the reorder-buffer head, and a group write and a MAC install behind it
  task automatic fill_fifo_then(bit core, bit control, string where);
    logic [47:0] target;
    logic [47:0] queued;
    logic [47:0] grouped;
    logic [31:0] status;
    logic [11:0] bd;
    result_t     r;
    bd = bds[0];
    queued = mac_in(-1, -1, bd);
    grouped = mac_in(-1, -1, bd);
    mac_install(grouped, bd, 32'd1, 8'd0, {2'b01, 3'b000, 10'd61});
    group_write(10'd61, 3'd0, 56'd0);
    settle();
    block_fifo(bd, target);
    group_write(10'd60, 3'd3, 56'd11, 1);
    tick(20);
    model_commands = 0;
    group_write(10'd61, 3'd3, 56'd12);
    mac_install(queued, bd, 32'd1, 8'd0, {1'b1, 14'd1});
    model_commands = 1;
    reg_read(REG_STATUS, status);
    check(status[3:1] == 3'd2 && status[4], $sformatf("%s: STATUS %08h before reset", where, status));
    if (core && control) begin
      axi_abort = 1;
      reset_both(8, 8, 0);
    end else if (core) begin
      axi_abort = 1;
      begin_core_reset();
      tick(8);
      end_core_reset();
    end else begin
      ctl_reset_for(8);
    end
    if (core) await_ready(where);
    reg_read(REG_STATUS, status);
    check(status[3:1] == 0, $sformatf("%s: STATUS %08h, FIFO not empty after reset", where, status));
    res_mode = 0;
    wait_idle(30);
    if (core) begin
      model.pending.delete();
      restore_scenery();
    end else begin
      set_ctrl(engine, 1, 0);
    end
    probe(make_desc(queued, rand_mac(), bd, 11'd1, 8'd0, 1, 0), r);
    check(!r.da_hit, $sformatf("%s: queued install carried out after reset", where));
    probe(make_desc(grouped, rand_mac(), bd, 11'd1, 8'd0, 0, 0), r);
    if (!core) check(r.count == 3'd0, $sformatf("%s: queued group write carried out after reset", where));
    settle();
  endtask

  // Every BD row of the engine once, each with an ES row of its own number
  task automatic lookup_every_row();
    for (int row = 0; row < 1024; row++)
      offer(make_desc(rand_mac(), rand_mac(), {engine, 10'(row)}, 11'(1 + rand_below(200)), 8'(row), 0, rand32()));
    wait_idle(30);
  endtask

  logic [9:0]  table_rows[$];
  logic [7:0]  es_rows[$];

  // Rows at both ends and inside every BD and group SRAM, and a few ES rows
  // that filter at ingress
  task automatic write_rows();
    table_rows.delete();
    es_rows.delete();
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        logic [9:0] row;
        row = {2'(t), (k == 0) ? 8'h00 : (k == 1) ? 8'hFF : 8'(1 + rand_below(254))};
        table_rows.push_back(row);
        bd_write(row, 1, 1, 14'(rand32()), 14'(rand32()));
        group_write(row, 3'(1 + rand_below(4)), {14'(rand32()), 14'(rand32()), 14'(rand32()), 14'(rand32())});
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic [7:0] es;
      es = (k == 0) ? 8'hFF : 8'(5 + rand_below(250));
      es_rows.push_back(es);
      es_write(es, 1, 0, 0, 3'd1, 3'd1, '0);
    end
    settle();
  endtask

  // Each BD row with one of the ES rows, and each group row through a remote
  // MAC installed for it, as the MAC table may have been swept since
  task automatic read_rows();
    logic [47:0] grouped[$];
    foreach (table_rows[i]) begin
      grouped.push_back(mac_in(-1, -1, bds[0]));
      mac_install(grouped[i], bds[0], 32'd1, 8'd0, {2'b01, 3'b000, table_rows[i]});
    end
    settle();
    foreach (table_rows[i]) begin
      offer(make_desc(rand_mac(), rand_mac(), {engine, table_rows[i]}, 11'd5, es_rows[i % es_rows.size()], 0,
                      rand32()), 1);
      offer(make_desc(grouped[i], rand_mac(), bds[0], 11'd5, 8'd0, 0, rand32()), 1);
    end
    wait_idle(30);
  endtask

  // A read of STAGE0 offered 0, 1 or 2 core cycles after rst_n falls, with
  // the control domain running. The block may hold it off until the reset
  // ends, but a read that it takes is answered.
  task automatic read_into_core_reset(int delay, bit phase, string where);
    logic [31:0] value;
    longint      fall;
    longint      taken;
    bit          answered;
    int          waited;
    bit          branch_done_5;
    value = stage_shadow[0];
    while (ctl_edge_next != phase) tick();
    fall = cycle;
    begin_core_reset();
    branch_done_5 = 0;
    fork
      begin
        tick(8);
        end_core_reset();
        branch_done_5 = 1;
      end
    join_none
    tick(delay);
    axi_araddr <= REG_STAGE0;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;

    taken = -1;
    waited = 0;
    while (taken < 0 && waited < 400) begin
      ctl_tick();
      waited++;
      if (axi_arvalid && axi_arready) taken = cycle;
    end
    axi_arvalid <= 1'b0;
    check(taken >= 0, $sformatf("%s: read of STAGE0 never taken", where));

    answered = 0;
    waited = 0;
    while (taken >= 0 && !answered && waited <= AXI_ANSWER_LIMIT) begin
      ctl_tick();
      waited++;
      if (axi_rvalid && axi_rready) begin
        answered = 1;
        check(axi_rdata == value && axi_rresp == 2'b00,
              $sformatf("%s: STAGE0 read %08h resp %0d, expected %08h", where, axi_rdata, axi_rresp, value));
      end
    end
    axi_rready <= 1'b0;
    if (taken >= 0)
      check(answered, $sformatf("%s: read taken %0d core cycles after rst_n fell and never answered", where,
                                taken - fall));
    wait (branch_done_5);
    await_ready(where);
  endtask

  // A write or a read of STAGE2 whose response is up when rst_n falls, 0 to
  // 2 core cycles after the bench sees it, with the ready held low for 40
  // control cycles. The response stays valid, with its data, until taken.
  task automatic response_across_core_reset(bit write, int delay, string where);
    logic [31:0] value;
    longint      risen;
    longint      dropped;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          answered;
    int          waited;
    bit          branch_done_6;
    value = rand32();
    if (!write) reg_write(REG_STAGE0 + 16'h8, value);

    // Transfer taken with the ready low
    ctl_tick();
    if (write) begin
      axi_awaddr <= REG_STAGE0 + 16'h8;
      axi_awvalid <= 1'b1;
      axi_wdata <= value;
      axi_wstrb <= 4'hF;
      axi_wvalid <= 1'b1;
      axi_bready <= 1'b0;
    end else begin
      axi_araddr <= REG_STAGE0 + 16'h8;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b0;
    end
    aw_done = !write;
    w_done = !write;
    ar_done = write;
    waited = 0;
    while (!(aw_done && w_done && ar_done) && waited < 400) begin
      ctl_tick();
      waited++;
      if (axi_awvalid && axi_awready) begin
        aw_done = 1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
      end
    end
    check(aw_done && w_done && ar_done, $sformatf("%s: transfer never taken", where));

    // Core reset once the response is up
    waited = 0;
    while (!(write ? axi_bvalid : axi_rvalid) && waited < 2 * AXI_ANSWER_LIMIT) begin
      tick();
      waited++;
    end
    risen = cycle;
    tick(delay);
    begin_core_reset();
    branch_done_6 = 0;
    fork
      begin
        tick(8);
        end_core_reset();
        branch_done_6 = 1;
      end
    join_none

    // Ready held low for 40 control cycles, then the handshake
    dropped = -1;
    for (int i = 0; i < 40; i++) begin
      ctl_tick();
      if (dropped < 0 && !(write ? axi_bvalid : axi_rvalid)) dropped = cycle;
    end
    check(dropped < 0, $sformatf("%s: response dropped %0d core cycles after it rose, before its handshake", where,
                                 dropped - risen));
    if (write) axi_bready <= 1'b1;
    else axi_rready <= 1'b1;
    answered = 0;
    waited = 0;
    while (!answered && waited < 8) begin
      ctl_tick();
      waited++;
      if (write && axi_bvalid && axi_bready) begin
        answered = 1;
        check(axi_bresp == 2'b00, $sformatf("%s: STAGE2 write answered %0d", where, axi_bresp));
      end
      if (!write && axi_rvalid && axi_rready) begin
        answered = 1;
        check(axi_rdata == value && axi_rresp == 2'b00,
              $sformatf("%s: STAGE2 read %08h resp %0d, expected %08h", where, axi_rdata, axi_rresp, value));
      end
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    if (dropped < 0) check(answered, $sformatf("%s: response never taken", where));
    wait (branch_done_6);
    await_ready(where);
    if (write) stage_shadow[2] = value;
    reg_expect(REG_STAGE0 + 16'h8, stage_shadow[2], '1, {where, " STAGE2 after the reset"});
  endtask

  // AXI transfers across a core reset alone, with the control domain and
  // the master running through it
  task automatic axi_across_core_reset();
    wait_idle(20);
    for (int delay = 0; delay < 3; delay++)
      for (int phase = 0; phase < 2; phase++)
        read_into_core_reset(delay, phase[0], $sformatf("read %0d cycles into a core reset, phase %0d", delay, phase));
    for (int write = 0; write < 2; write++) begin
      string kind;
      if (write) kind = "write";
      else kind = "read";
      for (int delay = 0; delay < 3; delay++)
        response_across_core_reset(write[0], delay, $sformatf("%s response, core reset %0d cycles after it rose", kind,
                                                               delay));
    end
    model.pending.delete();
    restore_scenery();
  endtask

  // With AGE_PERIOD 0 no walker moves, with aging on as well, so every
  // local entry keeps age 3. After a refresh of way 0 of a full set, an
  // insert still evicts way 0, the lowest-numbered of equal ages.
  task automatic aging_without_ticks(string where);
    logic [11:0] bd;
    logic [47:0] held[BANKS][BANK_WAYS];
    result_t     r;
    bd = bds[0];
    reg_write(REG_AGE_PERIOD, 32'd0);

    // Set 0 of every bank full of local entries
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < BANK_WAYS; w++) begin
        held[b][w] = mac_in(b, 0, bd);
        offer(make_desc(mac_in((b + 1) % BANKS, -1, bd), held[b][w], bd, 11'(10 + w), 8'd0, 0, rand32()), 2);
      end
    end
    wait_idle(30);

    set_ctrl(engine, 1, 1);
    tick(200);

    // Refresh of way 0, then an insert
    for (int b = 0; b < BANKS; b++) begin
      logic [47:0] gateway;
      logic [47:0] fresh;
      gateway = mac_in((b + 1) % BANKS, -1, bd);
      probe(make_desc(gateway, held[b][0], bd, 11'd10, 8'd0, 0, 0), r);
      expect_outcome(r, SA_HIT, $sformatf("%s: refresh in bank %0d with AGE_PERIOD 0", where, b));
      fresh = mac_in(b, 0, bd);
      capture_notes = 1;
      captured.delete();
      probe(make_desc(gateway, fresh, bd, 11'd20, 8'd0, 0, 0), r);
      capture_notes = 0;
      expect_outcome(r, SA_LEARNED, $sformatf("%s: insert in bank %0d with AGE_PERIOD 0", where, b));
      foreach (captured[i])
        if (captured[i].event_kind == EV_EVICT)
          check(captured[i].mac == held[b][0],
                $sformatf("%s: insert in bank %0d with AGE_PERIOD 0 evicted %012h from way %0d, expected way 0", where, b,
                          captured[i].mac, captured[i].way));
    end
    set_ctrl(engine, 1, 0);
    reg_write(REG_AGE_PERIOD, AGE_PERIOD_RESET);
  endtask

  // The walkers leave a core reset together and step on the same ticks, so
  // one entry learned into the same set of every bank ages out in every bank
  // at the same tick
  task automatic walkers_in_step(string where);
    logic [11:0] bd;
    logic [47:0] macs[BANKS];
    result_t     r;
    int          set;
    longint      start;
    longint      first;
    longint      last;
    int          out;
    string       times;
    int          period;
    bd = bds[0];
    period = 16;
    set = 1 + rand_below(32);
    for (int b = 0; b < BANKS; b++) begin
      macs[b] = mac_in(b, set, bd);
      probe(make_desc(mac_in((b + 1) % BANKS, -1, bd), macs[b], bd, 11'(30 + b), 8'd0, 0, rand32()), r);
      expect_outcome(r, SA_LEARNED, $sformatf("%s: learn into set %0d of bank %0d", where, set, b));
    end

    reg_write(REG_AGE_PERIOD, 32'(period));
    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, period, 1);
    start = cycle;
    out = 0;
    while (out < BANKS && cycle < start + longint'(5 * SETS * period)) begin
      tick(period);
      out = 0;
      foreach (macs[b]) if (aged_at.exists(macs[b]) && aged_at[macs[b]] > start) out++;
    end
    set_ctrl(engine, 1, 0);
    model.span_end(cycle);
    reg_write(REG_AGE_PERIOD, AGE_PERIOD_RESET);
    wait_idle(30);

    check(out == BANKS, $sformatf("%s: %0d of %0d entries in set %0d aged out", where, out, BANKS, set));
    first = -1;
    last = -1;
    times = "";
    foreach (macs[b]) begin
      if (!aged_at.exists(macs[b]) || aged_at[macs[b]] <= start) begin
        times = {times, " none"};
        continue;
      end
      if (first < 0 || aged_at[macs[b]] < first) first = aged_at[macs[b]];
      if (aged_at[macs[b]] > last) last = aged_at[macs[b]];
      times = {times, $sformatf(" %0d", aged_at[macs[b]] - start)};
    end
    check(last - first < period, $sformatf("%s: age-outs of set %0d span %0d cycles, at%s cycles in banks 0 to %0d", where,
                                           set, last - first, times, BANKS - 1));
  endtask

  task automatic test_reset(bit core, bit control);
    string where;
    engine = 2'd0;
    where = core && control ? "reset_both" : core ? "reset_core" : "reset_ctl";

    // The sweep after the first reset leaves every row empty, whatever the
    // SRAMs held before
    lookup_every_row();
    scenery(6, 12);

    // Resets in mid-traffic, at each phase of the control period
    for (int phase = 0; phase < 4; phase++) begin
      string label;
      label = $sformatf("%s phase %0d", where, phase);
      traffic_burst(300);
      tick(60 + rand_below(40));
      while (ctl_edge_next != phase[0]) tick();
      if (core && control) begin
        // Traffic stops at the reset, apart from the descriptor on the port
        offers.delete();
        reset_both(8 + (phase == 3 ? 4 : 0), 8, phase - 2);
        await_ready(label);
        check_defaults(label, 1);
        wait_idle(20);
        check_counters({label, " after reset"});
        restore_scenery();
      end else if (core) begin
        axi_abort = 1;
        core_reset_at(8 + (phase == 3 ? 5 : 0), label);
        check_defaults(label, 0);
        reg_expect(REG_CTRL, {28'd0, 2'b01, engine}, '1, {label, " CTRL kept"});
        restore_scenery();
      end else begin
        ctl_reset_for(8 + (phase == 3 ? 3 : 0));
        first_transfers(label);
        check_defaults(label, 1);
        wait_idle(30);
        set_ctrl(engine, 1, 0);
      end
      wait_idle(30);
    end

    // A reset in each cycle of an AXI install command
    for (int offset = 0; offset < 8; offset++) begin
      logic [47:0] mac;
      logic [31:0] stage[5];
      result_t     r;
      mac = mac_in(-1, -1, bds[0]);
      stage[0] = mac[31:0];
      stage[1] = {4'd0, bds[0], mac[47:32]};
      stage[2] = 32'd9;
      stage[3] = {9'd0, 15'h4321, 8'd0};
      stage[4] = '0;
      for (int i = 0; i < 5; i++) reg_write(REG_STAGE0 + 16'(4 * i), stage[i]);
      begin
        // Two branches joined by a flag, because the simulator's fork-join
        // loses its join state when a long process is split into functions.
        bit branch_done_3;
        branch_done_3 = 0;
        fork
          begin
            begin
              logic [1:0] resp;
              axi_write(REG_COMMAND, 32'(CMD_INSTALL), 4'hF, resp);
            end
            branch_done_3 = 1;
          end
        join_none
          begin
            tick(offset);
            axi_abort = 1;
            if (core && control) begin
              reset_both(8, 8, 0);
            end else if (core) begin
              begin_core_reset();
              tick(8);
              end_core_reset();
            end else begin
              begin_ctl_reset();
              tick(8);
              end_ctl_reset();
            end
          end
        wait (branch_done_3);
      end
      if (core) begin
        await_ready($sformatf("%s during a transfer", where));
        model.pending.delete();
        restore_scenery();
      end else begin
        axi_restart();
        settle();
        set_ctrl(engine, 1, 0);
        // The install either went in whole before the reset or not at all
        model.queue_command(CMD_INSTALL, stage, 0, 1);
      end
      probe(make_desc(mac, rand_mac(), bds[0], 11'd1, 8'd0, 1, 0), r);
      if (core) check(!r.da_hit, $sformatf("%s: install survived a core reset", where));
      model.settle_commands(cycle);
    end

    // Rows written before a core reset read as empty after it
    if (core) begin
      string label;
      label = {where, " after table writes"};
      write_rows();
      read_rows();
      axi_abort = 1;
      if (control) begin
        reset_both(8, 8, 0);
        await_ready(label);
      end else begin
        core_reset_at(8, label);
      end
      model.pending.delete();
      restore_scenery();
      aging_without_ticks(label);
      walkers_in_step(label);
      read_rows();
    end

    // AXI transfers across a core reset alone
    if (core && !control) axi_across_core_reset();

    // Install FIFO partly full at the reset
    fill_fifo_then(core, control, {where, " with the FIFO partly full"});

    traffic_burst(300);
    wait_idle(30);
    final_checks(where);
  endtask

  // Random inputs before the first reset, as a random start state
  task automatic random_prelude(int count);
    repeat (count) begin
      @(posedge clk);
      desc_valid <= rand32()[0];
      desc_data <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32()[15:0]};
      res_ready <= rand32()[0];
      ntf_ready <= rand32()[0];
      axi_awvalid <= rand32()[0];
      axi_awaddr <= 16'(rand32());
      axi_wvalid <= rand32()[0];
      axi_wdata <= rand32();
      axi_wstrb <= 4'(rand32());
      axi_bready <= rand32()[0];
      axi_arvalid <= rand32()[0];
      axi_araddr <= 16'(rand32());
      axi_rready <= rand32()[0];
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
  endtask

  // ==========================================================================
  // Test: vectors
  // ==========================================================================

  typedef struct {
    byte          kind;
    logic [31:0]  words[6];
    logic [175:0] desc;
    logic [95:0]  result;
    logic [127:0] note;
    int           count;
  } record_t;

  task automatic test_vectors();
    int          file;
    string       line;
    string       kind;
    record_t     records[$];
    int          line_number;
    file = $fopen("tests/cases/vectors.txt", "r");
    if (file == 0) begin
      tb_fail("vectors: tests/cases/vectors.txt is missing");
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      record_t rec;
      int      fields;
      byte     first;
      line_number++;
      if (line.len() == 0) continue;
      first = line.getc(0);
      rec.kind = first;
      case (first)
        "R": fields = $sscanf(line, "R %h %h", rec.words[0], rec.words[1]);
        "C": fields = $sscanf(line, "C %h %h %h %h %h %h", rec.words[0], rec.words[1], rec.words[2], rec.words[3],
                              rec.words[4], rec.words[5]);
        "D": fields = $sscanf(line, "D %h %h", rec.desc, rec.result);
        "N": fields = $sscanf(line, "N %h", rec.note);
        "W": fields = $sscanf(line, "W %d", rec.count);
        default: fields = -1;
      endcase
      if (fields < 0) continue;
      if ((first == "R" && fields != 2) || (first == "C" && fields != 6) || (first == "D" && fields != 2) ||
          (first == "N" && fields != 1) || (first == "W" && fields != 1)) begin
        tb_fail($sformatf("vectors: line %0d not understood: %s", line_number, line));
        continue;
      end
      records.push_back(rec);
    end
    $fclose(file);
    if (records.size() == 0) begin
      tb_fail("vectors: no records");
      return;
    end
    $display("vectors: %0d records", records.size());
    for (int i = 0; i < records.size(); i++) begin
      record_t rec;
      rec = records[i];
      case (rec.kind)
        "R": begin
          logic [15:0] offset;
          offset = rec.words[0][15:0];
          reg_write(offset, rec.words[1]);
          case (offset[7:0])
            8'h04: begin
              model.engine = rec.words[1][1:0];
              model.learn_enable = rec.words[1][2];
              model.aging_enable = rec.words[1][3];
              if (rec.words[1][3]) model.span_begin(cycle, 1, 0);
              else model.span_end(cycle);
            end
            8'h0C, 8'h10: model.window_known = model.window_known && (rec.words[1] == ((offset[7:0] == 8'h0C) ?
                                                                       AGE_PERIOD_RESET : WINDOW_RESET));
            8'h14: model.digest = rec.words[1][28:0];
            default: ;
          endcase
        end
        "C": begin
          logic [31:0] stage[5];
          for (int k = 0; k < 5; k++) stage[k] = rec.words[1 + k];
          command(int'(rec.words[0]), stage);
          settle();
        end
        "D": begin
          note_t expected_notes[$];
          int    j;
          capture_notes = 1;
          captured.delete();
          send(desc_t'(rec.desc), 24);
          capture_notes = 0;
          check(last_result == result_t'(rec.result),
                $sformatf("vectors: record %0d result\n  file %s\n  got  %s", i, result_text(result_t'(rec.result)),
                          result_text(last_result)));
          j = i + 1;
          while (j < records.size() && records[j].kind == "N") begin
            expected_notes.push_back(note_t'(records[j].note));
            j++;
          end
          foreach (expected_notes[k]) begin
            int found;
            found = -1;
            foreach (captured[c]) if (found < 0 && captured[c] == expected_notes[k]) found = c;
            if (found < 0) tb_fail($sformatf("vectors: record %0d notification missing: %s", i,
                                             note_text(expected_notes[k])));
            else captured.delete(found);
          end
          foreach (captured[c]) tb_fail($sformatf("vectors: record %0d extra notification: %s", i, note_text(captured[c])));
        end
        "W": tick(rec.count);
        default: ;
      endcase
    end
    final_checks("vectors");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    engine = 2'(rand_below(4));
    axi_random = 1;
    scenery(12, 24);
    for (int phase = 0; phase < 8; phase++) begin
      int count;
      count = 150 + rand_below(250);
      res_mode = rand_below(2);
      res_percent = 30 + rand_below(70);
      ntf_mode = rand_below(2);
      ntf_percent = 20 + rand_below(80);
      begin
        // Two branches joined by a flag, because the simulator's fork-join
        // loses its join state when a long process is split into functions.
        bit branch_done_4;
        branch_done_4 = 0;
        fork
          begin
            for (int i = 0; i < count; i++) offer(traffic_desc(0, 30, 15, 1), chance(40) ? rand_below(4) : 0);
            branch_done_4 = 1;
          end
        join_none
          begin
            // Installs and deletes in sets that no local frame learns into
            repeat (3 + rand_below(5)) begin
              host_t h;
              h = new_host(0);
              if (chance(70)) begin
                mac_install(h.mac, h.bd, rand32(), 8'(rand_below(5)), {1'b1, 14'(rand32())}, chance(20), chance(20));
                remotes.push_back(h);
              end else if (remotes.size() > 0) begin
                host_t t;
                t = remotes[rand_below(remotes.size())];
                if (set_of(t.mac, t.bd) % 2 == 1) mac_delete(t.mac, t.bd);
              end
              tick(rand_below(40));
            end
          end
        wait (branch_done_4);
      end
      res_mode = 0;
      ntf_mode = 0;
      wait_idle(30);
      settle();
      case (rand_below(4))
        0: set_digest(29'(rand32()));
        1: es_write(8'(1 + rand_below(4)), 1, rand32()[0], rand32()[0], 3'(rand_below(3)), 3'(rand_below(6)),
                    {29'(rand32()), 29'(rand32()), 29'(rand32()), 29'(rand32())});
        2: bd_write(bds[rand_below(bds.size())][9:0], 1, chance(80), 14'(rand32()), 14'(rand32()));
        default: group_write(10'(1 + rand_below(4)), 3'(rand_below(6)), {14'(rand32()), 14'(rand32()),
                                                                         14'(rand32()), 14'(rand32())});
      endcase
      settle();
      check_counters($sformatf("random phase %0d", phase));
    end
    final_checks("random");
  endtask

  // ==========================================================================
  // Test: aging_rate, a measurement that the CI list does not run
  // ==========================================================================

  // Six local entries in every set of the banks in mask
  task automatic fill_banks(logic [3:0] mask);
    reg_write(REG_AGE_PERIOD, 32'd0);
    for (int way = 0; way < BANK_WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [11:0] bd;
          if (!mask[bank]) continue;
          bd = bds[rand_below(bds.size())];
          offer(make_desc(mac_in((bank + 1) % BANKS, -1, bd), mac_in(bank, set, bd), bd,
                          11'(1 + rand_below(200)), 8'd0, 0, rand32()), 2);
        end
      end
    end
    while (offers.size() > 0) tick(1);
    wait_idle(30);
  endtask

  // Clash-free lookups offered in every cycle with aging enabled at the
  // AGE_PERIOD given by +age_period (default 16), over +count descriptors
  // (default 20,000), after local entries were learned for the walkers to
  // age: prints the descriptors taken per cycle. The lookups come from
  // remote MACs that no bank holds, to MACs in another bank, so that no
  // result depends on when an entry ages out.
  //
  // +fill=MASK (hex) learns six local entries into every set of each bank
  // in MASK instead, and no other entries, so that every aging visit in
  // those banks writes all six ways and every other visit writes none. The
  // lookups then stop at the end of the first pass, or after +count if it
  // is given. +da_bank and +sa_bank place every DA or SA in one bank, and
  // the other address in another bank.
  task automatic test_aging_rate();
    int     period;
    int     count;
    bit     filled;
    int     fill;
    int     da_bank;
    int     sa_bank;
    int     offered;
    longint start;
    longint pass_end;
    engine = 2'(rand_below(4));
    filled = $value$plusargs("fill=%h", fill);
    if (!$value$plusargs("da_bank=%d", da_bank)) da_bank = -1;
    if (!$value$plusargs("sa_bank=%d", sa_bank)) sa_bank = -1;
    if (!$value$plusargs("age_period=%d", period)) period = 16;
    if (!$value$plusargs("count=%d", count)) count = filled ? SETS * period : 20000;
    check(da_bank < 0 || da_bank != sa_bank, "aging_rate: DA and SA in one bank");

    if (filled) begin
      scenery(32, 0);
      fill_banks(4'(fill));
    end else begin
      scenery(32, 48);
      for (int i = 0; i < 400; i++) offer(traffic_desc(1, 60, 10), 0, 16);
      wait_idle(30);
    end

    reg_write(REG_AGE_PERIOD, 32'(period));
    set_ctrl(engine, 1, 1);
    model.span_begin(cycle, period, 1);
    watchdog_cycles = cycle + 8 * longint'(count) + 100000;
    start = accepted_total;

    // Every aging visit up to pass_end belongs to the first pass
    pass_end = cycle + longint'(SETS - 1) * period;
    offered = 0;
    while (offered < count) begin
      logic [11:0] bd;
      logic [47:0] sa;
      if (filled) begin
        while (offers.size() >= 16) tick(1);
        if (cycle >= pass_end) break;
      end
      bd = bds[rand_below(bds.size())];
      if (sa_bank >= 0) sa = mac_in(sa_bank, -1, bd);
      else if (da_bank >= 0) sa = mac_in((da_bank + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd);
      else sa = rand_mac() & ~48'h0100_0000_0000;
      offer(make_desc(da_bank >= 0 ? mac_in(da_bank, -1, bd)
                                   : mac_in((bank_of(sa, bd) + 1 + rand_below(BANKS - 1)) % BANKS, -1, bd),
                      sa, bd, 11'd7, 8'd0, 1, rand32()), 0, 0, 1);
      offered++;
    end
    wait (accepted_total == start + offered);
    wait_idle(40);

    if (measure_count > 0) begin
      real    rate;
      longint span;
      span = measure_last - measure_first + 1;
      rate = real'(measure_count) / real'(span);
      $display("FIGURE aging_rate AGE_PERIOD %0d: %0.4f descriptors per cycle over %0d", period, rate, measure_count);
      $display("aging_rate: %0.2f cycles without a descriptor per tick, over %0d cycles",
               real'(span - measure_count) * period / real'(span), span);
    end else begin
      tb_fail("aging_rate: no descriptor measured");
    end
    final_checks("aging_rate");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("errors=%d", model.error_print_limit)) ;
    trace_axi = $test$plusargs("trace_axi");
    begin
      logic [63:0] mix;
      mix = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      foreach (test_name[i]) mix = mix * 64'd31 + 64'(test_name[i]);
      rng = new(mix);
    end
    cycle = 0;
    watchdog_cycles = 400000;
    ctl_clk_en = rand32()[0];
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    res_ready = 1'b1;
    ntf_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    res_mode = 0;
    ntf_mode = 0;
    res_percent = 100;
    ntf_percent = 100;
    core_reset_from = -100;
    core_reset_to = -100;
    ctl_reset_from = -100;
    ctl_reset_to = -100;
    learn_unsure_from = -100;
    learn_unsure_to = -100;
    axi_quiet = 1;
    axi_write_due = 0;
    axi_read_due = 0;
    stall_cycles = 0;
    core_discard = 1;
    next_tag = 16'(rand32());
    foreach (stage_shadow[i]) stage_shadow[i] = '0;

    if (test_name == "reset_both") begin
      prelude = 1;
      random_prelude(20 + rand_below(60));
      prelude = 0;
    end
    else tick(1 + rand_below(3));
    initial_reset();

    case (test_name)
      "workload":     test_workload();
      "learn":        test_learn();
      "conflict":     test_conflict();
      "backpressure": test_backpressure();
      "aging":        test_aging();
      "resolve":      test_resolve();
      "axi":          test_axi();
      "reset_core", "reset_ctl", "reset_both": test_reset(test_name != "reset_ctl", test_name != "reset_core");
      "vectors":      test_vectors();
      "random":       test_random();
      "aging_rate":   test_aging_rate();
      default:        tb_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
