// Edge-0 sample register of one branch on its gated region clock.
module sample_ingress (
  input  logic        clk,                 // branch region clock
  input  logic        rst_n,
  input  logic        transmits,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic [31:0] smp_tdata,
  output logic        smp_tvalid
);

  logic take;

  assign take = tx_tvalid & transmits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_tvalid <= 1'b0;
    end else begin
      smp_tvalid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      smp_tdata <= tx_tdata;
    end
  end

endmodule
