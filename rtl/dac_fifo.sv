// Sample FIFO from the branch clock into the converter clock.
module dac_fifo
  import lemhi_pkg::*;
(
  // WRITE SIDE
  input  logic        clk_core,
  input  logic        write_rst_n,
  input  logic        write_en,
  input  logic [31:0] write_data,

  // READ SIDE
  input  logic        clk_dac,                         // gated converter clock
  input  logic        read_rst_n,
  input  logic        idle_seen,
  output logic        drained,
  output logic        underrun_toggle,
  output logic [31:0] dac_tdata,
  output logic        dac_tvalid
);

  localparam int ADDR_BITS = $clog2(FIFO_DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] binary_to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [31:0]         words [FIFO_DEPTH];

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_synced;
  logic                full;
  logic                push;

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_synced;
  logic [PTR_BITS-1:0] fill;
  logic                empty;
  logic                start_level;
  logic                streaming;
  logic                pop;
  logic                underrun;

  // WRITE POINTER
  // A write into a full FIFO is dropped
  assign full = write_gray == {~read_gray_synced[PTR_BITS-1:PTR_BITS-2], read_gray_synced[PTR_BITS-3:0]};
  assign push = write_en && !full;
  assign write_ptr_next = write_ptr + PTR_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_ptr_next;
      write_gray <= binary_to_gray(write_ptr_next);
    end
  end

  // STORAGE
  always_ff @(posedge clk_core) begin
    if (push) begin
      words[write_ptr[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_sync (
      .clk (clk_core),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synced[bit_index])
    );

    sync_2ff u_write_sync (
      .clk (clk_dac),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synced[bit_index])
    );
  end

  // READ CONTROL
  // While the idle request is seen the words left below the start level are drained too
  assign empty = write_gray_synced == read_gray;
  assign fill = gray_to_binary(write_gray_synced) - read_ptr;
  assign start_level = fill >= PTR_BITS'(FIFO_START);
  assign pop = !empty && (streaming || start_level || idle_seen);
  assign underrun = streaming && empty && !idle_seen;
  assign drained = !streaming && empty;
  assign read_ptr_next = read_ptr + PTR_BITS'(1);

  always_ff @(posedge clk_dac) begin
    if (!read_rst_n) begin
      streaming <= 1'b0;
    end else if (empty) begin
      streaming <= 1'b0;
    end else if (start_level) begin
      streaming <= 1'b1;
    end
  end

  always_ff @(posedge clk_dac) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= binary_to_gray(read_ptr_next);
    end
  end

  always_ff @(posedge clk_dac) begin
    if (!read_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  // CONVERTER OUTPUT
  always_ff @(posedge clk_dac) begin
    if (!read_rst_n) begin
      dac_tvalid <= 1'b0;
      dac_tdata <= '0;
    end else begin
      dac_tvalid <= pop;
      dac_tdata <= pop ? words[read_ptr[ADDR_BITS-1:0]] : '0;
    end
  end

endmodule
