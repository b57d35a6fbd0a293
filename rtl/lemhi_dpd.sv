// Four-branch crosstalk-aware transmit predistorter.
module lemhi_dpd
  import lemhi_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_dac0,
  input  logic        clk_dac1,
  input  logic        clk_dac2,
  input  logic        clk_dac3,
  input  logic        clk_orx,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_orx_n,
  input  logic        rst_dac0_n,
  input  logic        rst_dac1_n,
  input  logic        rst_dac2_n,
  input  logic        rst_dac3_n,

  // TRANSMIT SAMPLES
  input  logic [31:0] tx0_tdata,
  input  logic        tx0_tvalid,
  input  logic [31:0] tx1_tdata,
  input  logic        tx1_tvalid,
  input  logic [31:0] tx2_tdata,
  input  logic        tx2_tvalid,
  input  logic [31:0] tx3_tdata,
  input  logic        tx3_tvalid,

  // TDD
  input  logic        tdd_strobe,

  // HOST
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // OBSERVATION
  input  logic [63:0] orx_data,
  output logic [1:0]  orx_sel,

  // CONVERTERS
  output logic [31:0] dac0_tdata,
  output logic        dac0_tvalid,
  output logic [31:0] dac1_tdata,
  output logic        dac1_tvalid,
  output logic [31:0] dac2_tdata,
  output logic        dac2_tvalid,
  output logic [31:0] dac3_tdata,
  output logic        dac3_tvalid,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

endmodule
