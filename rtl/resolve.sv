// ----------------------------------------------------------------------------
// resolve.sv  Resolution partition
// ----------------------------------------------------------------------------

module resolve
  import evpn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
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

endmodule
