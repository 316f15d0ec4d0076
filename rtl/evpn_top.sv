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

endmodule
