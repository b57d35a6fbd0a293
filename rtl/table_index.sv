// Gain table index from the magnitude of one sample.
module table_index
  import lemhi_pkg::*;
(
  input  logic [16:0] abs_i,
  input  logic [16:0] abs_q,
  output logic [4:0]  idx
);

  localparam logic [5:0] DEPTH      = 6'(TABLE_DEPTH);
  localparam logic [7:0] LAST_ENTRY = 8'(TABLE_DEPTH - 1);

  logic [16:0] larger;
  logic [16:0] smaller;
  logic [16:0] magnitude;                              // at most 45056
  logic [22:0] scaled;
  logic [7:0]  coarse;

  // MAGNITUDE ESTIMATE
  always_comb begin
    if (abs_i > abs_q) begin
      larger = abs_i;
      smaller = abs_q;
    end else begin
      larger = abs_q;
      smaller = abs_i;
    end
  end

  assign magnitude = larger + {2'b00, smaller[16:2]} + {3'b000, smaller[16:3]};

  // SCALE AND CLAMP
  assign scaled = {6'b000000, magnitude} * {17'b0, DEPTH};
  assign coarse = scaled[22:15];
  assign idx = (coarse > LAST_ENTRY) ? LAST_ENTRY[4:0] : coarse[4:0];

endmodule
