// Sum of the three weighted terms with rounding, saturation and mute.
module branch_combiner (
  input  logic        clk,
  input  logic        sum_en,
  input  logic [32:0] current_re,
  input  logic [32:0] current_im,
  input  logic [32:0] previous_re,
  input  logic [32:0] previous_im,
  input  logic [32:0] neighbour_re,
  input  logic [32:0] neighbour_im,
  input  logic        mute,
  output logic [31:0] sample                           // for the FIFO write and act_tdata
);

  localparam logic [33:0] ROUNDING = 34'd8192;

  logic [33:0] sum_re;
  logic [33:0] sum_im;
  logic [15:0] out_re;
  logic [15:0] out_im;

  // SUM OF PRODUCTS
  always_ff @(posedge clk) begin
    if (sum_en) begin
      sum_re <= {current_re[32], current_re} + {previous_re[32], previous_re} + {neighbour_re[32], neighbour_re} + ROUNDING;
      sum_im <= {current_im[32], current_im} + {previous_im[32], previous_im} + {neighbour_im[32], neighbour_im} + ROUNDING;
    end
  end

  // SHIFT AND SATURATION
  // Bits 33:29 hold the sign and overflow of the 20-bit shifted sum
  always_comb begin
    if (sum_re[33:29] == 5'b00000 || sum_re[33:29] == 5'b11111) begin
      out_re = sum_re[29:14];
    end else begin
      out_re = {sum_re[33], {15{~sum_re[33]}}};
    end
  end

  always_comb begin
    if (sum_im[33:29] == 5'b00000 || sum_im[33:29] == 5'b11111) begin
      out_im = sum_im[29:14];
    end else begin
      out_im = {sum_im[33], {15{~sum_im[33]}}};
    end
  end

  assign sample = mute ? 32'h0000_0000 : {out_im, out_re};

endmodule
