// ----------------------------------------------------------------------------
// evpn_top.sv  EVPN MAC lookup engine top level
// ----------------------------------------------------------------------------

module evpn_top
  import evpn_pkg::*;
(
  input  logic               clk,
  input  logic               ctl_clk_en,
  input  logic               rst_n,
  input  logic               ctl_rst_n,

  input  logic               desc_valid,
  input  logic [DESC_W-1:0]  desc_data,
  output logic               desc_ready,

  output logic               res_valid,
  output logic [RES_W-1:0]   res_data,
  input  logic               res_ready,

  output logic               ntf_valid,
  output logic [NTF_W-1:0]   ntf_data,
  input  logic               ntf_ready,

  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [15:0]        axi_awaddr,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  input  logic [15:0]        axi_araddr,
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [11:0]        scan_in,
  output logic [11:0]        scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_sync_n;
  logic core_up_ctl;
  logic ctl_up_core;

  clock_gate u_ctl_clock_gate (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .rst_out_n (ctl_rst_sync_n)
  );

  // Each domain sees the other's reset as a registered level
  always_ff @(posedge ctl_clk) begin
    core_up_ctl <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    ctl_up_core <= ctl_rst_sync_n;
  end

  // ==========================================================================
  // Partition wiring
  // ==========================================================================

  logic [BANKS-1:0]            bank_req_valid;
  logic [BANKS-1:0][REQ_W-1:0] bank_req_data;
  logic [BANKS-1:0]            bank_req_credit;
  logic [BANKS-1:0]            bank_rsp_valid;
  logic [BANKS-1:0][RSP_W-1:0] bank_rsp_data;
  logic [BANKS-1:0]            bank_rsp_write;
  logic [BANKS-1:0]            bank_evt_valid;
  logic [BANKS-1:0][NTF_W-1:0] bank_evt_data;
  logic [BANKS-1:0]            bank_evt_credit;
  logic [BANKS-1:0]            bank_age_req;
  logic [BANKS-1:0]            bank_age_grant;
  logic [BANKS-1:0]            bank_init_done;
  logic                        age_tick;
  logic [2:0]                  age_window;

  logic                        in_valid;
  logic [1:0]                  in_kind;
  logic [TAG_W-1:0]            in_tag;
  logic [RIN_W-1:0]            in_data;
  logic                        lk_valid;
  logic                        lk_learn;
  logic                        hd_valid;
  logic [TAG_W-1:0]            hd_tag;
  logic [HEAD_W-1:0]           hd_data;
  logic                        rs_valid;
  logic [RES_W-1:0]            rs_data;
  logic                        resolve_init_done;

  logic [1:0]                  engine;
  logic                        learn_enable;
  logic                        aging_enable;
  logic [31:0]                 age_period;
  logic [15:0]                 window_ticks;
  logic [DIGEST_W-1:0]         digest;

  // ==========================================================================
  // MAC banks
  // ==========================================================================

  mac_bank u_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .req_valid  (bank_req_valid[0]),
    .req_data   (bank_req_data[0]),
    .req_credit (bank_req_credit[0]),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_data   (bank_rsp_data[0]),
    .rsp_write  (bank_rsp_write[0]),
    .evt_valid  (bank_evt_valid[0]),
    .evt_data   (bank_evt_data[0]),
    .evt_credit (bank_evt_credit[0]),
    .age_tick   (age_tick),
    .age_enable (aging_enable),
    .age_window (age_window),
    .age_req    (bank_age_req[0]),
    .age_grant  (bank_age_grant[0]),
    .init_done  (bank_init_done[0])
  );

  mac_bank u_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .req_valid  (bank_req_valid[1]),
    .req_data   (bank_req_data[1]),
    .req_credit (bank_req_credit[1]),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_data   (bank_rsp_data[1]),
    .rsp_write  (bank_rsp_write[1]),
    .evt_valid  (bank_evt_valid[1]),
    .evt_data   (bank_evt_data[1]),
    .evt_credit (bank_evt_credit[1]),
    .age_tick   (age_tick),
    .age_enable (aging_enable),
    .age_window (age_window),
    .age_req    (bank_age_req[1]),
    .age_grant  (bank_age_grant[1]),
    .init_done  (bank_init_done[1])
  );

  mac_bank u_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .req_valid  (bank_req_valid[2]),
    .req_data   (bank_req_data[2]),
    .req_credit (bank_req_credit[2]),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_data   (bank_rsp_data[2]),
    .rsp_write  (bank_rsp_write[2]),
    .evt_valid  (bank_evt_valid[2]),
    .evt_data   (bank_evt_data[2]),
    .evt_credit (bank_evt_credit[2]),
    .age_tick   (age_tick),
    .age_enable (aging_enable),
    .age_window (age_window),
    .age_req    (bank_age_req[2]),
    .age_grant  (bank_age_grant[2]),
    .init_done  (bank_init_done[2])
  );

  mac_bank u_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .req_valid  (bank_req_valid[3]),
    .req_data   (bank_req_data[3]),
    .req_credit (bank_req_credit[3]),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_data   (bank_rsp_data[3]),
    .rsp_write  (bank_rsp_write[3]),
    .evt_valid  (bank_evt_valid[3]),
    .evt_data   (bank_evt_data[3]),
    .evt_credit (bank_evt_credit[3]),
    .age_tick   (age_tick),
    .age_enable (aging_enable),
    .age_window (age_window),
    .age_req    (bank_age_req[3]),
    .age_grant  (bank_age_grant[3]),
    .init_done  (bank_init_done[3])
  );

  // ==========================================================================
  // Resolution
  // ==========================================================================

  resolve u_resolve (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .cfg_engine (engine),
    .cfg_digest (digest),
    .lk_valid   (lk_valid),
    .lk_learn   (lk_learn),
    .hd_valid   (hd_valid),
    .hd_tag     (hd_tag),
    .hd_data    (hd_data),
    .rs_valid   (rs_valid),
    .rs_data    (rs_data),
    .init_done  (resolve_init_done)
  );

  // The top's own chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in     = scan_in[11:10];
  assign scan_out[11:10] = 2'b00;

  // ==========================================================================
  // Start after the table sweep
  // ==========================================================================

  logic run;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run <= 1'b0;
    end else begin
      run <= (&bank_init_done) & resolve_init_done;
    end
  end

  // ==========================================================================
  // Intake, cycle 1
  // ==========================================================================

  logic                desc_taken;
  logic                command_valid;
  logic [2:0]          command_code;
  logic [137:0]        command_words;
  logic                command_pop;
  logic                slot_valid;
  logic                stage_free;
  logic [TAG_W-1:0]    rob_head;
  logic                rob_head_lap;
  logic                group_busy;
  logic                group_start;
  logic [TAG_W-1:0]    group_tag;

  logic                install_blocked;
  logic [BANKS-1:0]    pace_full;
  logic                walker_hold;
  logic [BANKS-1:0]    port_charge;
  logic [BANKS-1:0]    install_room;
  logic [BANKS-1:0]    bank_idle;
  logic [BANKS-1:0]    bank_install;
  logic [BANKS-1:0]    bank_aging_visit;
  logic [BANKS-1:0]    bank_window_visit;
  logic                item_lookup;
  logic                item_install;
  logic                item_delete;
  logic [TAG_W-1:0]    item_tag;
  logic [47:0]         item_da;
  logic [47:0]         item_sa;
  logic [11:0]         item_bd;
  logic [10:0]         item_port;
  logic [7:0]          item_es;
  logic                item_remote;
  logic [31:0]         item_seq;
  logic [DEST_W-1:0]   item_dest;
  logic                item_static;
  logic                item_sticky;

  top_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .desc_taken    (desc_taken),
    .command_valid (command_valid),
    .command_code  (command_code),
    .command_words (command_words),
    .command_pop   (command_pop),
    .slot_busy     (slot_valid),
    .install_blocked (install_blocked),
    .pace_full       (pace_full),
    .walker_hold     (walker_hold),
    .port_charge     (port_charge),
    .stage_free    (stage_free),
    .rob_head      (rob_head),
    .rob_head_lap  (rob_head_lap),
    .group_busy    (group_busy),
    .group_start   (group_start),
    .group_tag     (group_tag),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .item_lookup   (item_lookup),
    .item_install  (item_install),
    .item_delete   (item_delete),
    .item_tag      (item_tag),
    .item_da       (item_da),
    .item_sa       (item_sa),
    .item_bd       (item_bd),
    .item_port     (item_port),
    .item_es       (item_es),
    .item_remote   (item_remote),
    .item_seq      (item_seq),
    .item_dest     (item_dest),
    .item_static   (item_static),
    .item_sticky   (item_sticky)
  );

  // ==========================================================================
  // Hash, cycle 2
  // ==========================================================================

  logic                next_free;
  logic                hash_valid;
  logic [TAG_W-1:0]    hash_tag;
  logic [1:0]          hash_da_bank;
  logic [SET_W-1:0]    hash_da_set;
  logic [1:0]          hash_sa_bank;
  logic [SET_W-1:0]    hash_sa_set;
  logic [47:0]         hash_da;
  logic [47:0]         hash_sa;
  logic [11:0]         hash_bd;
  logic [10:0]         hash_port;
  logic [7:0]          hash_es;
  logic                hash_remote;

  logic                slot_take;
  logic                slot_delete;
  logic [1:0]          slot_bank;
  logic [SET_W-1:0]    slot_set;
  logic [47:0]         slot_mac;
  logic [11:0]         slot_bd;
  logic [31:0]         slot_seq;
  logic [7:0]          slot_es;
  logic [DEST_W-1:0]   slot_dest;
  logic                slot_static;
  logic                slot_sticky;

  top_hash u_hash (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .item_lookup  (item_lookup),
    .item_install (item_install),
    .item_delete  (item_delete),
    .item_tag     (item_tag),
    .item_da      (item_da),
    .item_sa      (item_sa),
    .item_bd      (item_bd),
    .item_port    (item_port),
    .item_es      (item_es),
    .item_remote  (item_remote),
    .item_seq     (item_seq),
    .item_dest    (item_dest),
    .item_static  (item_static),
    .item_sticky  (item_sticky),
    .stage_free   (stage_free),
    .next_free    (next_free),
    .hash_valid   (hash_valid),
    .hash_tag     (hash_tag),
    .hash_da_bank (hash_da_bank),
    .hash_da_set  (hash_da_set),
    .hash_sa_bank (hash_sa_bank),
    .hash_sa_set  (hash_sa_set),
    .hash_da      (hash_da),
    .hash_sa      (hash_sa),
    .hash_bd      (hash_bd),
    .hash_port    (hash_port),
    .hash_es      (hash_es),
    .hash_remote  (hash_remote),
    .slot_take    (slot_take),
    .slot_valid   (slot_valid),
    .slot_delete  (slot_delete),
    .slot_bank    (slot_bank),
    .slot_set     (slot_set),
    .slot_mac     (slot_mac),
    .slot_bd      (slot_bd),
    .slot_seq     (slot_seq),
    .slot_es      (slot_es),
    .slot_dest    (slot_dest),
    .slot_static  (slot_static),
    .slot_sticky  (slot_sticky)
  );

  // ==========================================================================
  // Dispatch, cycles 3 to 5
  // ==========================================================================

  logic       ntf_pop;
  logic [3:0] release_count;
  logic       count_conflict;
  logic       count_no_space;

  top_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .learn_enable   (learn_enable),
    .aging_enable   (aging_enable),
    .age_tick       (age_tick),
    .hash_valid     (hash_valid),
    .hash_tag       (hash_tag),
    .hash_da_bank   (hash_da_bank),
    .hash_da_set    (hash_da_set),
    .hash_sa_bank   (hash_sa_bank),
    .hash_sa_set    (hash_sa_set),
    .hash_da        (hash_da),
    .hash_sa        (hash_sa),
    .hash_bd        (hash_bd),
    .hash_port      (hash_port),
    .hash_es        (hash_es),
    .hash_remote    (hash_remote),
    .next_free      (next_free),
    .slot_valid     (slot_valid),
    .slot_delete    (slot_delete),
    .slot_bank      (slot_bank),
    .slot_set       (slot_set),
    .slot_mac       (slot_mac),
    .slot_bd        (slot_bd),
    .slot_seq       (slot_seq),
    .slot_es        (slot_es),
    .slot_dest      (slot_dest),
    .slot_static    (slot_static),
    .slot_sticky    (slot_sticky),
    .slot_take      (slot_take),
    .lk_valid       (lk_valid),
    .lk_learn       (lk_learn),
    .release_count  (release_count),
    .ntf_pop        (ntf_pop),
    .req_valid      (bank_req_valid),
    .req_data       (bank_req_data),
    .req_credit     (bank_req_credit),
    .age_req        (bank_age_req),
    .age_grant      (bank_age_grant),
    .install_room   (install_room),
    .install_blocked (install_blocked),
    .bank_idle      (bank_idle),
    .bank_install   (bank_install),
    .bank_aging_visit  (bank_aging_visit),
    .bank_window_visit (bank_window_visit),
    .sa_void        (sa_void),
    .count_conflict (count_conflict),
    .count_no_space (count_no_space)
  );

  // ==========================================================================
  // Port pacing for bank slots
  // ==========================================================================

  // Learns and installs settle their charges with their responses
  logic [BANKS-1:0] sa_void;
  logic [BANKS-1:0] rsp_settle;

  for (genvar b = 0; b < BANKS; b++) begin : g_settle
    assign rsp_settle[b] = bank_rsp_valid[b] && (bank_rsp_data[b][RS_OP +: 2] == RSP_LEARN ||
                                                 bank_rsp_data[b][RS_OP +: 2] == RSP_INSTALL);
  end

  top_pace u_pace (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_charge  (port_charge),
    .port_idle    (!desc_taken),
    .bank_install (bank_install),
    .bank_idle    (bank_idle),
    .bank_aging_visit  (bank_aging_visit),
    .bank_window_visit (bank_window_visit),
    .sa_void      (sa_void),
    .rsp_settle   (rsp_settle),
    .rsp_write    (bank_rsp_write),
    .full         (pace_full),
    .walker_hold  (walker_hold),
    .install_room (install_room)
  );

  // ==========================================================================
  // Reorder buffer, cycles 10 to 12
  // ==========================================================================

  logic       out_room;
  logic       out_idle;
  logic       result_issue;
  logic [2:0] installs_done;
  logic [2:0] installs_refused;

  top_rob u_rob (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rsp_valid        (bank_rsp_valid),
    .rsp_data         (bank_rsp_data),
    .hash_valid       (hash_valid),
    .hash_tag         (hash_tag),
    .hash_da_bank     (hash_da_bank),
    .hash_sa_bank     (hash_sa_bank),
    .group_start      (group_start),
    .group_tag        (group_tag),
    .group_busy       (group_busy),
    .out_room         (out_room),
    .out_idle         (out_idle),
    .result_issue     (result_issue),
    .head             (rob_head),
    .head_lap         (rob_head_lap),
    .hd_valid         (hd_valid),
    .hd_tag           (hd_tag),
    .hd_data          (hd_data),
    .release_count    (release_count),
    .installs_done    (installs_done),
    .installs_refused (installs_refused)
  );

  // ==========================================================================
  // Result output, cycle 15
  // ==========================================================================

  top_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .result_issue (result_issue),
    .out_room     (out_room),
    .out_idle     (out_idle),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready)
  );

  // ==========================================================================
  // Notifications
  // ==========================================================================

  logic count_learn;
  logic count_move;
  logic count_age_out;
  logic count_evict;

  top_notify u_notify (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .evt_valid     (bank_evt_valid),
    .evt_data      (bank_evt_data),
    .evt_credit    (bank_evt_credit),
    .ntf_valid     (ntf_valid),
    .ntf_data      (ntf_data),
    .ntf_ready     (ntf_ready),
    .ntf_pop       (ntf_pop),
    .count_learn   (count_learn),
    .count_move    (count_move),
    .count_age_out (count_age_out),
    .count_evict   (count_evict)
  );

  // ==========================================================================
  // Aging
  // ==========================================================================

  top_aging u_aging (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .age_period   (age_period),
    .window_ticks (window_ticks),
    .age_tick     (age_tick),
    .age_window   (age_window)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [8:0][31:0] counts;

  top_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .desc_taken       (desc_taken),
    .learn            (count_learn),
    .move             (count_move),
    .age_out          (count_age_out),
    .evict            (count_evict),
    .installs_done    (installs_done),
    .installs_refused (installs_refused),
    .no_space         (count_no_space),
    .conflict         (count_conflict),
    .counts           (counts)
  );

  // ==========================================================================
  // Control registers and install FIFO
  // ==========================================================================

  logic         push;
  logic [2:0]   push_code;
  logic [137:0] push_words;
  logic         fifo_full;
  logic [2:0]   fifo_level;

  top_regs u_regs (
    .test_mode    (test_mode),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_sync_n),
    .core_up_ctl  (core_up_ctl),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .core_ready   (run),
    .group_busy   (group_busy),
    .fifo_level   (fifo_level),
    .fifo_full    (fifo_full),
    .counts       (counts),
    .engine       (engine),
    .learn_enable (learn_enable),
    .aging_enable (aging_enable),
    .age_period   (age_period),
    .window_ticks (window_ticks),
    .digest       (digest),
    .push         (push),
    .push_code    (push_code),
    .push_words   (push_words)
  );

  top_install_fifo u_install_fifo (
    .test_mode   (test_mode),
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_sync_n),
    .core_up_ctl (core_up_ctl),
    .push        (push),
    .push_code   (push_code),
    .push_words  (push_words),
    .full        (fifo_full),
    .level       (fifo_level),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ctl_up_core (ctl_up_core),
    .pop         (command_pop),
    .head_valid  (command_valid),
    .head_code   (command_code),
    .head_words  (command_words)
  );

endmodule
