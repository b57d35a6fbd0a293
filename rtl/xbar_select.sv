// Crossbar select for the coupled input of one destination branch.
module xbar_select (
  input  logic [127:0] source_tdata,       // branch b in bits 32b+31:32b
  input  logic [3:0]   source_tvalid,
  input  logic [3:0]   source_enable,
  input  logic [1:0]   select,
  output logic [31:0]  tdata,
  output logic         tvalid
);

  logic [31:0] chosen_tdata;
  logic        chosen_tvalid;
  logic        chosen_enable;

  assign chosen_tdata  = source_tdata[32*select +: 32];
  assign chosen_tvalid = source_tvalid[select];
  assign chosen_enable = source_enable[select];

  assign tdata  = chosen_tdata & {32{chosen_enable}};
  assign tvalid = chosen_tvalid & chosen_enable;

endmodule
