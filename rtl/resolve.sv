// ----------------------------------------------------------------------------
// resolve.sv  Resolution partition
// ----------------------------------------------------------------------------

module resolve
  import evpn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out,

  input  logic                in_valid,
  input  logic [1:0]          in_kind,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [RIN_W-1:0]    in_data,

  input  logic [1:0]          cfg_engine,
  input  logic [DIGEST_W-1:0] cfg_digest,

  output logic                lk_valid,
  output logic                lk_learn,

  input  logic                hd_valid,
  input  logic [TAG_W-1:0]    hd_tag,
  input  logic [HEAD_W-1:0]   hd_data,

  output logic                rs_valid,
  output logic [RES_W-1:0]    rs_data,

  output logic                init_done
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                rst_q;
  logic [1:0]          engine_q;
  logic [DIGEST_W-1:0] digest_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst_n;
    engine_q <= cfg_engine;
    digest_q <= cfg_digest;
  end

  logic                   in_valid_q;
  logic [1:0]             in_kind_q;
  logic [TAG_W-1:0]       in_tag_q;
  logic [RI_DA_GROUP:0]   in_fields_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
    in_kind_q   <= in_kind;
    in_tag_q    <= in_tag;
    in_fields_q <= in_data[RI_DA_GROUP:0];
  end

  logic                hd_valid_q;
  logic [TAG_W-1:0]    hd_tag_q;
  logic [HEAD_W-1:0]   hd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hd_valid_q <= 1'b0;
    end else begin
      hd_valid_q <= hd_valid;
    end
    hd_tag_q  <= hd_tag;
    hd_data_q <= hd_data;
  end

  // Scan chains are stitched in by the flow
  assign scan_out = 2'b00;

  // ==========================================================================
  // Table sweep after reset
  // ==========================================================================

  logic       sweep;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sweep_row <= 8'd0;
      init_done <= 1'b0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep = !init_done;

  // ==========================================================================
  // ES and BD tables, addressed from the intake pins
  // ==========================================================================

  // The SRAM latches stand as the cycle 2 boundary register, so the address,
  // enable and data logic below runs straight from the intake pins.
  logic         in_lookup;
  logic         in_es_write;
  logic         in_bd_write;
  logic [7:0]   es_addr;
  logic [7:0]   bd_addr;
  logic [1:0]   bd_table;
  logic         es_ce;
  logic [127:0] es_rdata;
  logic [63:0]  bd_rdata [4];

  assign in_lookup   = in_valid & (in_kind == IN_LOOKUP);
  assign in_es_write = in_valid & (in_kind == IN_ES_WRITE);
  assign in_bd_write = in_valid & (in_kind == IN_BD_WRITE);

  assign es_ce    = sweep | in_lookup | in_es_write;
  assign es_addr  = sweep ? sweep_row : (in_es_write ? in_data[RI_INDEX +: 8] : in_data[RI_ES +: 8]);
  assign bd_addr  = sweep ? sweep_row : (in_bd_write ? in_data[RI_INDEX +: 8] : in_data[RI_BD +: 8]);
  assign bd_table = in_bd_write ? in_data[RI_INDEX+8 +: 2] : in_data[RI_BD+8 +: 2];

  sram_256x128 u_es_table (
    .clk   (clk),
    .ce    (es_ce),
    .we    (sweep | in_es_write),
    .addr  (es_addr),
    .wdata (sweep ? 128'd0 : in_data[127:0]),
    .rdata (es_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bd_table
    logic bd_ce;

    assign bd_ce = sweep | ((in_lookup | in_bd_write) & (bd_table == 2'(b)));

    sram_256x64 u_bd_table (
      .clk   (clk),
      .ce    (bd_ce),
      .we    (sweep | in_bd_write),
      .addr  (bd_addr),
      .wdata (sweep ? 64'd0 : in_data[63:0]),
      .rdata (bd_rdata[b])
    );
  end

  // ==========================================================================
  // Cycle 3: BD entry, learn check and context fill
  // ==========================================================================

  logic        look;
  logic [15:0] look_xtag;
  logic [11:0] look_bd;
  logic        look_egress;
  logic [7:0]  look_es;
  logic        look_remote;
  logic [31:0] look_entropy;
  logic [1:0]  look_entropy_mod3;
  logic        look_foreign;
  logic        look_ingress_check;

  assign look         = in_valid_q & (in_kind_q == IN_LOOKUP);
  assign look_xtag    = in_fields_q[RI_XTAG +: 16];
  assign look_bd      = in_fields_q[RI_BD +: 12];
  assign look_egress  = in_fields_q[RI_PORT +: 11] == EGRESS_PORT;
  assign look_es      = in_fields_q[RI_ES +: 8];
  assign look_remote  = in_fields_q[RI_REMOTE];
  assign look_entropy = in_fields_q[RI_ENTROPY +: 32];
  assign look_foreign = look_bd[11:10] != engine_q;

  resolve_mod3 u_entropy_mod3 (
    .value   (look_entropy),
    .residue (look_entropy_mod3)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] bd_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        bd_valid;

  assign bd_entry = bd_rdata[look_bd[9:8]];
  assign bd_valid = bd_entry[BD_VALID];

  // Flood copies carry their egress segment and skip the ingress filter
  assign look_ingress_check = !look_remote
                            & !look_egress
                            & es_rdata[ES_VALID]
                            & !es_rdata[ES_ALL_ACTIVE];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lk_valid <= 1'b0;
      lk_learn <= 1'b0;
    end else begin
      lk_valid <= look;
      lk_learn <= look & bd_valid & bd_entry[BD_LEARN] & !look_foreign;
    end
  end

  // ==========================================================================
  // Aliasing-group staging
  // ==========================================================================

  logic [9:0]  stage_index;
  logic [63:0] stage_entry;

  // The staging register loads from the intake pins, not from their port
  // register, because with the reorder buffer empty an install reaches the
  // head pins one cycle after the intake pins.
  always_ff @(posedge clk) begin
    if (in_valid && in_kind == IN_AG_STAGE) begin
      stage_index <= in_data[RI_INDEX +: 10];
      stage_entry <= in_data[63:0];
    end
  end

  // ==========================================================================
  // Designated-forwarder election, cycles 3 to 6
  // ==========================================================================

  logic             df_done;
  logic [TAG_W-1:0] df_tag;
  logic             df;

  resolve_df u_df (
    .clk       (clk),
    .rst_n     (rst_q),
    .start     (look),
    .start_tag (in_tag_q),
    .bd        (look_bd),
    .es        (look_es),
    .digest    (digest_q),
    .es_entry  (es_rdata),
    .done      (df_done),
    .done_tag  (df_tag),
    .df        (df)
  );

  // ==========================================================================
  // Per-tag context
  // ==========================================================================

  localparam int CONTEXT_W = 74;

  logic [CONTEXT_W-1:0] fill_entry;
  logic [CONTEXT_W-1:0] read_entry;

  assign fill_entry = {look_xtag,
                       look_bd,
                       look_egress,
                       look_es,
                       look_remote,
                       in_fields_q[RI_DA_GROUP],
                       look_entropy_mod3,
                       look_entropy[1:0],
                       bd_valid,
                       look_foreign,
                       bd_entry[BD_FLOOD +: 14],
                       bd_valid ? bd_entry[BD_FLAGS +: 14] : 14'd0,
                       look_ingress_check};

  logic        context_df;
  logic [15:0] context_xtag;
  logic [11:0] context_bd;
  logic        context_egress;
  logic [7:0]  context_es;
  logic        context_remote;
  logic        context_da_multicast;
  logic [1:0]  context_entropy_mod3;
  logic [1:0]  context_entropy_low;
  logic        context_bd_valid;
  logic        context_foreign;
  logic [13:0] context_flood_group;
  logic [13:0] context_bd_flags;
  logic        context_ingress_check;

  resolve_context #(
    .WIDTH (CONTEXT_W)
  ) u_context (
    .clk        (clk),
    .fill       (look),
    .fill_tag   (in_tag_q),
    .fill_entry (fill_entry),
    .mark       (df_done),
    .mark_tag   (df_tag),
    .mark_df    (df),
    .read_tag   (hd_tag_q),
    .read_entry (read_entry),
    .read_df    (context_df)
  );

  assign {context_xtag,
          context_bd,
          context_egress,
          context_es,
          context_remote,
          context_da_multicast,
          context_entropy_mod3,
          context_entropy_low,
          context_bd_valid,
          context_foreign,
          context_flood_group,
          context_bd_flags,
          context_ingress_check} = read_entry;

  // ==========================================================================
  // Aliasing-group table, addressed from the head pins
  // ==========================================================================

  logic        hd_install;
  logic        hd_group;
  logic [7:0]  ag_addr;
  logic [1:0]  ag_table;
  logic [63:0] ag_rdata [4];

  assign hd_install = hd_valid & hd_data[HD_INSTALL];
  assign hd_group   = hd_valid
                    & !hd_data[HD_INSTALL]
                    & hd_data[HD_DA_HIT]
                    & (hd_data[HD_DA_DEST+13 +: 2] == 2'b01);
  assign ag_addr    = sweep ? sweep_row : (hd_install ? stage_index[7:0] : hd_data[HD_DA_DEST +: 8]);
  assign ag_table   = hd_install ? stage_index[9:8] : hd_data[HD_DA_DEST+8 +: 2];

  for (genvar b = 0; b < 4; b++) begin : g_ag_table
    logic ag_ce;

    assign ag_ce = sweep | ((hd_install | hd_group) & (ag_table == 2'(b)));

    sram_256x64 u_ag_table (
      .clk   (clk),
      .ce    (ag_ce),
      .we    (sweep | hd_install),
      .addr  (ag_addr),
      .wdata (sweep ? 64'd0 : stage_entry),
      .rdata (ag_rdata[b])
    );
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] group_entry;
  // verilator lint_on UNUSEDSIGNAL

  assign group_entry = ag_rdata[hd_data_q[HD_DA_DEST+8 +: 2]];

  // ==========================================================================
  // Cycle 14: result
  // ==========================================================================

  resolve_result u_result (
    .clk           (clk),
    .rst_n         (rst_q),
    .head_valid    (hd_valid_q),
    .head_data     (hd_data_q),
    .xtag          (context_xtag),
    .bd            (context_bd),
    .egress        (context_egress),
    .es            (context_es),
    .remote        (context_remote),
    .da_multicast  (context_da_multicast),
    .entropy_mod3  (context_entropy_mod3),
    .entropy_low   (context_entropy_low),
    .bd_valid      (context_bd_valid),
    .foreign       (context_foreign),
    .flood_group   (context_flood_group),
    .bd_flags      (context_bd_flags),
    .ingress_check (context_ingress_check),
    .df            (context_df),
    .group_entry   (group_entry[58:0]),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data)
  );

endmodule
