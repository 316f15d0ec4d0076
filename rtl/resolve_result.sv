// ----------------------------------------------------------------------------
// resolve_result.sv  Member member and result assembly
// ----------------------------------------------------------------------------

module resolve_result
  import evpn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                head_valid,
  input  logic [HEAD_W-1:0]   head_data,

  input  logic [15:0]         xtag,
  input  logic [11:0]         bd,
  input  logic                egress,
  input  logic [7:0]          es,
  input  logic                remote,
  input  logic                da_multicast,
  input  logic [1:0]          entropy_mod3,
  input  logic [1:0]          entropy_low,
  input  logic                bd_valid,
  input  logic                foreign,
  input  logic [13:0]         flood_group,
  input  logic [13:0]         bd_flags,
  input  logic                ingress_check,
  input  logic                df,

  input  logic [58:0]         group_entry,

  output logic                rs_valid,
  output logic [RES_W-1:0]    rs_data
);

  // ==========================================================================
  // DA entry
  // ==========================================================================

  logic                da_hit;
  logic [DEST_W-1:0]   da_dest;
  logic                to_hop;
  logic                to_group;
  logic [7:0]          da_es;
  logic                da_local;
  logic                da_static;
  logic                da_frozen;

  assign da_hit    = head_data[HD_DA_HIT];
  assign da_dest   = head_data[HD_DA_DEST +: DEST_W];
  assign to_hop    = da_hit & da_dest[14];
  assign to_group  = da_hit & (da_dest[14:13] == 2'b01);
  assign da_es     = da_hit ? head_data[HD_DA_ES +: 8] : 8'd0;
  assign da_local  = da_hit & head_data[HD_DA_LOCAL];
  assign da_static = da_hit & head_data[HD_DA_STATIC];
  assign da_frozen = da_hit & head_data[HD_DA_FROZEN];

  // ==========================================================================
  // Member choice
  // ==========================================================================

  logic [9:0]  group;
  logic [2:0]  count;
  logic        count_valid;
  logic [1:0]  member;
  logic [13:0] member_hop;

  assign group       = to_group ? da_dest[9:0] : 10'd0;
  assign count       = to_group ? group_entry[AG_COUNT +: 3] : 3'd0;
  assign count_valid = (count != 3'd0) & (count <= 3'd4);

  // Reported for every group with a usable count, whatever the result row
  always_comb begin
    case (count)
      3'd2:    member = {1'b0, entropy_low[0]};
      3'd3:    member = entropy_mod3;
      3'd4:    member = entropy_low;
      default: member = 2'd0;
    endcase
  end

  assign member_hop = group_entry[AG_HOP0 + 14*member +: 14];

  // ==========================================================================
  // Priority table
  // ==========================================================================

  logic [1:0]  action;
  logic [3:0]  reason;
  logic [1:0]  out_kind;
  logic [13:0] out_index;

  always_comb begin
    action    = ACT_DROP;
    reason    = WHY_NONE;
    out_kind  = OUT_NONE;
    out_index = 14'd0;

    if (!bd_valid) begin
      reason = WHY_BD_INVALID;
    end else if (foreign) begin
      reason = WHY_FOREIGN_BD;
    end else if (ingress_check & !df) begin
      reason = WHY_DF_INGRESS;
    end else if (egress & !df) begin
      reason = WHY_DF_EGRESS;
    end else if (egress) begin
      action = ACT_FORWARD;
      reason = WHY_EGRESS_PASS;
    end else if (da_multicast) begin
      action    = ACT_FLOOD;
      reason    = WHY_BUM;
      out_kind  = OUT_FLOOD;
      out_index = flood_group;
    end else if (!da_hit) begin
      action    = ACT_FLOOD;
      reason    = WHY_UNKNOWN;
      out_kind  = OUT_FLOOD;
      out_index = flood_group;
    end else if (remote & (es != 8'd0) & (es == da_es)) begin
      reason = WHY_SPLIT_HORIZON;
    end else if (remote & !da_local) begin
      reason = WHY_CORE_TO_CORE;
    end else if (to_group & !count_valid) begin
      reason = WHY_GROUP_INVALID;
    end else if (to_group) begin
      action    = ACT_FORWARD;
      out_kind  = OUT_NEXTHOP;
      out_index = member_hop;
    end else if (to_hop) begin
      action    = ACT_FORWARD;
      out_kind  = OUT_NEXTHOP;
      out_index = da_dest[13:0];
    end else begin
      action    = ACT_FORWARD;
      out_kind  = OUT_PORT;
      out_index = {3'd0, da_dest[10:0]};
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= head_valid & !head_data[HD_INSTALL];
    end
    rs_data <= {xtag,
                action,
                reason,
                out_kind,
                out_index,
                da_es,
                group,
                count,
                member,
                head_data[HD_SA_OUTCOME +: 3],
                head_data[HD_SA_HIT],
                da_hit,
                da_local,
                da_static,
                da_frozen,
                df,
                bd,
                bd_flags};
  end

endmodule
