// Three-stage complex multiplier of a sample by a gain.
module complex_mult (
  input  logic               clk,
  input  logic [2:0]         stage_en,             // bit k loads stage k+1
  input  logic [31:0]        sample,               // I in 15:0, Q in 31:16
  input  logic [31:0]        gain,                 // real in 15:0, imaginary in 31:16
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [7:0]  gain_re_high;
  logic signed [8:0]  gain_re_low;
  logic signed [7:0]  gain_im_high;
  logic signed [8:0]  gain_im_low;

  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  // OPERANDS
  // Each gain part is split into a signed high byte and an unsigned low byte
  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign gain_re_high = gain[15:8];
  assign gain_re_low = {1'b0, gain[7:0]};
  assign gain_im_high = gain[31:24];
  assign gain_im_low = {1'b0, gain[23:16]};

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (stage_en[0]) begin
      re_re_high <= sample_re * gain_re_high;
      re_re_low <= sample_re * gain_re_low;
      im_im_high <= sample_im * gain_im_high;
      im_im_low <= sample_im * gain_im_low;
      re_im_high <= sample_re * gain_im_high;
      re_im_low <= sample_re * gain_im_low;
      im_re_high <= sample_im * gain_re_high;
      im_re_low <= sample_im * gain_re_low;
    end
  end

  // PRODUCT SUMS
  always_ff @(posedge clk) begin
    if (stage_en[1]) begin
      re_re <= {re_re_high, 8'h00} + {{8{re_re_low[23]}}, re_re_low};
      im_im <= {im_im_high, 8'h00} + {{8{im_im_low[23]}}, im_im_low};
      re_im <= {re_im_high, 8'h00} + {{8{re_im_low[23]}}, re_im_low};
      im_re <= {im_re_high, 8'h00} + {{8{im_re_low[23]}}, im_re_low};
    end
  end

  // COMPLEX SUMS
  always_ff @(posedge clk) begin
    if (stage_en[2]) begin
      product_re <= {re_re[31], re_re} - {im_im[31], im_im};
      product_im <= {re_im[31], re_im} + {im_re[31], im_re};
    end
  end

endmodule
