// One predistortion branch, hardened once and placed four times.
module dpd_branch
  import lemhi_pkg::*;
(
  // NORTH EDGE
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [31:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic [31:0] xbar_out_tdata,
  output logic        xbar_out_tvalid,
  input  logic [31:0] xbar_in_tdata,
  input  logic        xbar_in_tvalid,
  input  logic        tbl_wen,
  input  logic [1:0]  tbl_kind,
  input  logic [4:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic        cfg_mute,
  output logic [31:0] act_tdata,
  output logic        act_tvalid,
  input  logic        dac_idle_req,
  output logic        status_underrun,
  output logic        status_dac_rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // SOUTH EDGE
  input  logic        clk_dac,
  input  logic        dac_rst_n,
  output logic [31:0] dac_tdata,
  output logic        dac_tvalid
);

endmodule
