// Two-clock 128x64 register file for the observation capture and the accumulators.
module sram_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Every user writes whole words.
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata)
  );

endmodule
