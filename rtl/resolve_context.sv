// ----------------------------------------------------------------------------
// resolve_context.sv  Per-tag lookup context and DF result
// ----------------------------------------------------------------------------

module resolve_context
  import evpn_pkg::*;
#(
  parameter int WIDTH = 74
) (
  input  logic             clk,

  input  logic             fill,
  input  logic [TAG_W-1:0] fill_tag,
  input  logic [WIDTH-1:0] fill_entry,

  input  logic             mark,
  input  logic [TAG_W-1:0] mark_tag,
  input  logic             mark_df,

  input  logic [TAG_W-1:0] read_tag,
  output logic [WIDTH-1:0] read_entry,
  output logic             read_df
);

  logic [WIDTH-1:0]     entry [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] df;

  always_ff @(posedge clk) begin
    if (fill) begin
      entry[fill_tag] <= fill_entry;
    end
    if (mark) begin
      df[mark_tag] <= mark_df;
    end
  end

  assign read_entry = entry[read_tag];
  assign read_df    = df[read_tag];

endmodule
