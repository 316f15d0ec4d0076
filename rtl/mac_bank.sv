// ----------------------------------------------------------------------------
// mac_bank.sv  MAC bank partition
// ----------------------------------------------------------------------------

module mac_bank
  import evpn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic               req_valid,
  input  logic [REQ_W-1:0]   req_data,
  output logic               req_credit,

  output logic               rsp_valid,
  output logic [RSP_W-1:0]   rsp_data,

  output logic               evt_valid,
  output logic [NTF_W-1:0]   evt_data,
  input  logic               evt_credit,

  input  logic               age_tick,
  input  logic [2:0]         age_window,
  output logic               age_req,
  input  logic               age_grant,

  output logic               init_done
);

endmodule
