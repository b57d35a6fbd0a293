// Current, previous and neighbour gain tables in flip-flops.
module gain_tables
  import lemhi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [1:0]  write_kind,
  input  logic [4:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [4:0]  idx_current,
  input  logic [4:0]  idx_previous,
  input  logic [4:0]  idx_neighbour,
  output logic [31:0] gain_current,
  output logic [31:0] gain_previous,
  output logic [31:0] gain_neighbour
);

  localparam int          INDEX_BITS = $clog2(TABLE_DEPTH);
  localparam logic [31:0] UNITY      = 32'h0000_4000;

  logic [31:0] current_table   [TABLE_DEPTH];
  logic [31:0] previous_table  [TABLE_DEPTH];
  logic [31:0] neighbour_table [TABLE_DEPTH];
  logic        write_current;
  logic        write_previous;
  logic        write_neighbour;

  // WRITE DECODE
  assign write_current = write_en && write_kind == 2'd0;
  assign write_previous = write_en && write_kind == 2'd1;
  assign write_neighbour = write_en && write_kind == 2'd2;

  // TABLES
  // Addresses at or above TABLE_DEPTH match no entry and write nothing
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (!rst_n) begin
        current_table[entry] <= UNITY;
      end else if (write_current && write_addr == 5'(entry)) begin
        current_table[entry] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (!rst_n) begin
        previous_table[entry] <= '0;
      end else if (write_previous && write_addr == 5'(entry)) begin
        previous_table[entry] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (!rst_n) begin
        neighbour_table[entry] <= '0;
      end else if (write_neighbour && write_addr == 5'(entry)) begin
        neighbour_table[entry] <= write_data;
      end
    end
  end

  // GAIN REGISTERS
  always_ff @(posedge clk) begin
    if (read_en) begin
      gain_current <= current_table[idx_current[INDEX_BITS-1:0]];
      gain_previous <= previous_table[idx_previous[INDEX_BITS-1:0]];
      gain_neighbour <= neighbour_table[idx_neighbour[INDEX_BITS-1:0]];
    end
  end

endmodule
