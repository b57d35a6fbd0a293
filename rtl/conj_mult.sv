// Three-stage product conj(a) b with the accumulator rounding.
module conj_mult (
  input  logic               clk,
  input  logic [31:0]        a,                   // I in 15:0, Q in 31:16
  input  logic [31:0]        b,
  output logic signed [21:0] product_re,          // (p + 1024) >>> 11
  output logic signed [21:0] product_im
);

  localparam logic signed [32:0] ROUNDING = 33'sd1024;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [7:0]  b_re_high;
  logic signed [8:0]  b_re_low;
  logic signed [7:0]  b_im_high;
  logic signed [8:0]  b_im_low;

  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  logic signed [24:0] sum_re_high;
  logic signed [24:0] sum_re_low;
  logic signed [24:0] sum_im_high;
  logic signed [24:0] sum_im_low;

  logic signed [32:0] full_re;
  logic signed [32:0] full_im;

  // OPERANDS
  // Each part of b is split into a signed high byte and an unsigned low byte
  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re_high = b[15:8];
  assign b_re_low = {1'b0, b[7:0]};
  assign b_im_high = b[31:24];
  assign b_im_low = {1'b0, b[23:16]};

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    re_re_low <= a_re * b_re_low;
    im_im_high <= a_im * b_im_high;
    im_im_low <= a_im * b_im_low;
    re_im_high <= a_re * b_im_high;
    re_im_low <= a_re * b_im_low;
    im_re_high <= a_im * b_re_high;
    im_re_low <= a_im * b_re_low;
  end

  // SUMS BY WEIGHT
  // real ar br + ai bi, imaginary ar bi - ai br
  always_ff @(posedge clk) begin
    sum_re_high <= 25'(re_re_high) + 25'(im_im_high);
    sum_re_low <= 25'(re_re_low) + 25'(im_im_low);
    sum_im_high <= 25'(re_im_high) - 25'(im_re_high);
    sum_im_low <= 25'(re_im_low) - 25'(im_re_low);
  end

  // COMPLEX SUMS AND ROUNDING
  assign full_re = {sum_re_high, 8'h00} + 33'(sum_re_low) + ROUNDING;
  assign full_im = {sum_im_high, 8'h00} + 33'(sum_im_low) + ROUNDING;

  always_ff @(posedge clk) begin
    product_re <= 22'(full_re >>> 11);
    product_im <= 22'(full_im >>> 11);
  end

endmodule
