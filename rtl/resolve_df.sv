// ----------------------------------------------------------------------------
// resolve_df.sv  Designated-forwarder election pipeline
// ----------------------------------------------------------------------------

module resolve_df
  import evpn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [TAG_W-1:0]    start_tag,
  input  logic [11:0]         bd,
  input  logic [7:0]          es,
  input  logic [DIGEST_W-1:0] digest,
  input  logic [127:0]        es_entry,

  output logic                done,
  output logic [TAG_W-1:0]    done_tag,
  output logic                df
);

  localparam int PEERS = 4;

  // ==========================================================================
  // Modulus election
  // ==========================================================================

  function automatic logic [2:0] nibble_mod5(input logic [3:0] nibble);
    if (nibble == 4'd15) begin
      return 3'd0;
    end
    if (nibble >= 4'd10) begin
      return 3'(nibble - 4'd10);
    end
    if (nibble >= 4'd5) begin
      return 3'(nibble - 4'd5);
    end
    return nibble[2:0];
  endfunction

  function automatic logic [2:0] fold5(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 4'd5) begin
      return 3'(total - 4'd5);
    end
    return total[2:0];
  endfunction

  logic [1:0] bd_mod3;
  logic [2:0] bd_mod5;

  resolve_mod3 u_bd_mod3 (
    .value   ({20'd0, bd}),
    .residue (bd_mod3)
  );

  // 16 is 1 modulo 5, so the nibbles add
  assign bd_mod5 = fold5(fold5(nibble_mod5(bd[3:0]), nibble_mod5(bd[7:4])), nibble_mod5(bd[11:8]));

  logic [2:0] peer_count;
  logic [2:0] residue;
  logic       modulus_df;

  assign peer_count = es_entry[ES_PEERS +: 3];

  // Peer counts above 4 act as 4, so n is 5
  always_comb begin
    case (peer_count)
      3'd0:    residue = 3'd0;
      3'd1:    residue = {2'd0, bd[0]};
      3'd2:    residue = {1'b0, bd_mod3};
      3'd3:    residue = {1'b0, bd[1:0]};
      default: residue = bd_mod5;
    endcase
  end

  assign modulus_df = residue == es_entry[ES_ORDINAL +: 3];

  // ==========================================================================
  // Stage 1: entry fields and weight operands
  // ==========================================================================

  logic [DIGEST_W-1:0] key;
  logic                forced;

  assign key    = DIGEST_W'({bd, es});
  assign forced = (es == 8'd0) | !es_entry[ES_VALID];

  logic                valid1;
  logic [TAG_W-1:0]    tag1;
  logic                fixed_df1;
  logic                use_hrw1;
  logic [PEERS-1:0]    active1;
  logic [PEERS-1:0]    senior1;
  logic [DIGEST_W-1:0] local_operand1;
  logic [DIGEST_W-1:0] peer_operand1 [PEERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= start;
    end
    tag1           <= start_tag;
    fixed_df1      <= forced | (!es_entry[ES_HRW] & modulus_df);
    use_hrw1       <= !forced & es_entry[ES_HRW];
    local_operand1 <= digest ^ key;
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_peer_operand
    logic [DIGEST_W-1:0] peer_digest;

    assign peer_digest = es_entry[ES_DIGEST0 + DIGEST_W*p +: DIGEST_W];

    always_ff @(posedge clk) begin
      active1[p]       <= peer_count > 3'(p);
      senior1[p]       <= digest >= peer_digest;
      peer_operand1[p] <= peer_digest ^ key;
    end
  end

  // ==========================================================================
  // Stages 2 and 3: weights
  // ==========================================================================

  logic [30:0] local_weight;
  logic [30:0] peer_weight [PEERS];

  resolve_weight u_local_weight (
    .clk     (clk),
    .operand (local_operand1),
    .weight  (local_weight)
  );

  for (genvar p = 0; p < PEERS; p++) begin : g_peer_weight
    resolve_weight u_weight (
      .clk     (clk),
      .operand (peer_operand1[p]),
      .weight  (peer_weight[p])
    );
  end

  logic             valid2;
  logic             valid3;
  logic [TAG_W-1:0] tag2;
  logic [TAG_W-1:0] tag3;
  logic             fixed_df2;
  logic             fixed_df3;
  logic             use_hrw2;
  logic             use_hrw3;
  logic [PEERS-1:0] active2;
  logic [PEERS-1:0] active3;
  logic [PEERS-1:0] senior2;
  logic [PEERS-1:0] senior3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
    end
    tag2      <= tag1;
    tag3      <= tag2;
    fixed_df2 <= fixed_df1;
    fixed_df3 <= fixed_df2;
    use_hrw2  <= use_hrw1;
    use_hrw3  <= use_hrw2;
    active2   <= active1;
    active3   <= active2;
    senior2   <= senior1;
    senior3   <= senior2;
  end

  // ==========================================================================
  // Stage 4: weight compare
  // ==========================================================================

  // A peer with an equal weight loses when the local digest is not smaller
  logic [PEERS-1:0] beaten;

  for (genvar p = 0; p < PEERS; p++) begin : g_compare
    assign beaten[p] = !active3[p]
                     | (local_weight > peer_weight[p])
                     | ((local_weight == peer_weight[p]) & senior3[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid3;
    end
    done_tag <= tag3;
    df       <= fixed_df3 | (use_hrw3 & (&beaten));
  end

endmodule
