// Table store and the loader that copies one table set into the branches.
module table_loader
  import lemhi_pkg::*;
(
  input  logic         clk_core,           // ungated
  input  logic         clk_loader,         // loader region clock
  input  logic         rst_n,

  // LOAD CONTROL
  input  logic         load_request,
  input  logic [2:0]   load_set,
  input  logic [3:0]   load_mask,
  input  logic [7:0]   xbar_sel,
  input  logic [3:0]   transmits,
  input  logic [3:0]   flushing,
  input  logic [3:0]   branch_clock_on,    // branch region enable registers
  output logic         load_pending_q,
  output logic         load_running_q,
  output logic         load_finished,
  output logic         load_cut,
  output logic         load_ignored,
  output logic [7:0]   xbar_active_q,
  output logic [3:0]   cfg_mute_q,
  output logic [3:0]   load_work,
  output logic         loader_work,

  // HOST ACCESS
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [15:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  input  logic [3:0]   mem_strb,
  output logic         mem_ack_q,
  output logic [31:0]  mem_rdata_q,
  output logic [1:0]   mem_resp_q,

  // BRANCH TABLE BUSES
  output logic [3:0]   tbl_wen_q,
  output logic [1:0]   tbl_kind_q,
  output logic [4:0]   tbl_addr_q,
  output logic [127:0] tbl_wdata_q         // branch b in bits 32b+31:32b
);

  localparam int MUTE_TAIL = 10;           // cycles after the last write
  localparam logic [4:0] LAST_ENTRY = 5'(TABLE_DEPTH - 1);

  logic load_done_q;                       // loader region side of the load handshake
  logic load_active_q;

  // LOAD CONTROL ON THE UNGATED CLOCK
  logic [2:0] pending_set_q;
  logic [3:0] pending_mask_q;
  logic [2:0] active_set_q;
  logic [3:0] active_mask_q;
  logic [3:0] tail_count_q;
  logic       host_busy;
  logic       branches_ready;
  logic       load_start;
  logic       running_d;
  logic [3:0] tail_count_d;
  logic [3:0] active_mask_d;

  // A load also waits out the mute tail of the previous one, so that every
  // branch of that load keeps its full tail.
  assign host_busy      = mem_req | mem_ack_q;
  assign branches_ready = &(~pending_mask_q | ~(transmits | flushing));
  assign load_start     = load_pending_q & ~load_running_q & ~load_done_q & ~host_busy & branches_ready & (tail_count_q == 4'd0);
  assign load_finished  = load_running_q & load_done_q;
  assign load_ignored   = load_request & (load_pending_q | load_running_q);
  assign load_cut       = load_running_q & |(active_mask_q & transmits);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_pending_q <= 1'b0;
      pending_set_q  <= '0;
      pending_mask_q <= '0;
    end else if (load_request & ~load_pending_q & ~load_running_q) begin
      load_pending_q <= 1'b1;
      pending_set_q  <= load_set;
      pending_mask_q <= load_mask;
    end else if (load_start) begin
      load_pending_q <= 1'b0;
    end
  end

  always_comb begin
    running_d     = load_running_q;
    tail_count_d  = tail_count_q;
    active_mask_d = active_mask_q;
    if (load_start) begin
      running_d     = 1'b1;
      active_mask_d = pending_mask_q;
    end else if (load_finished) begin
      running_d    = 1'b0;
      tail_count_d = 4'(MUTE_TAIL - 1);
    end else if (tail_count_q != 4'd0) begin
      tail_count_d = tail_count_q - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_running_q <= 1'b0;
      tail_count_q   <= '0;
      active_mask_q  <= '0;
      active_set_q   <= '0;
      cfg_mute_q     <= '0;
    end else begin
      load_running_q <= running_d;
      tail_count_q   <= tail_count_d;
      active_mask_q  <= active_mask_d;
      cfg_mute_q     <= active_mask_d & {4{running_d | (tail_count_d != 4'd0)}};
      if (load_start) begin
        active_set_q <= pending_set_q;
      end
    end
  end

  // CROSSBAR SELECT IN USE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xbar_active_q <= 8'hB1;
    end else if (load_start) begin
      for (int d = 0; d < 4; d++) begin
        if (pending_mask_q[d]) begin
          xbar_active_q[2*d +: 2] <= xbar_sel[2*d +: 2];
        end
      end
    end
  end

  // REGION WORK
  assign load_work   = active_mask_q & {4{load_running_q}};
  assign loader_work = load_running_q | load_done_q | mem_req | mem_ack_q;

  // TABLE STORE
  logic [2:0]   sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata [3];
  logic [1:0]   word_kind;
  logic [127:0] table_word;

  for (genvar k = 0; k < 3; k++) begin : g_store
    sram_256x128 u_sram (
      .clk   (clk_loader),
      .ce    (sram_ce[k]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[k])
    );
  end

  assign table_word = (word_kind == 2'd2) ? sram_rdata[2] :
                      (word_kind == 2'd1) ? sram_rdata[1] : sram_rdata[0];

  // LOAD SEQUENCE
  logic       step;
  logic       load_begin;
  logic       read_busy_q;
  logic [1:0] read_kind_q;
  logic [4:0] read_entry_q;
  logic       read_last;
  logic       data_valid_q;
  logic [1:0] data_kind_q;
  logic [4:0] data_entry_q;
  logic       data_last_q;
  logic       tbl_last_q;

  // A branch region that misses this edge would miss the entry on its bus,
  // so the whole sequence waits for an edge that every masked branch sees.
  assign step       = &(branch_clock_on | ~active_mask_q);
  assign load_begin = load_running_q & ~load_done_q & ~load_active_q;
  assign read_last  = (read_kind_q == 2'd2) & (read_entry_q == LAST_ENTRY);

  always_ff @(posedge clk_loader) begin
    if (!rst_n) begin
      load_active_q <= 1'b0;
      load_done_q   <= 1'b0;
      read_busy_q   <= 1'b0;
      read_kind_q   <= '0;
      read_entry_q  <= '0;
      data_valid_q  <= 1'b0;
      data_kind_q   <= '0;
      data_entry_q  <= '0;
      data_last_q   <= 1'b0;
      tbl_wen_q     <= '0;
      tbl_kind_q    <= '0;
      tbl_addr_q    <= '0;
      tbl_last_q    <= 1'b0;
    end else if (load_begin) begin
      load_active_q <= 1'b1;
      read_busy_q   <= 1'b1;
      read_kind_q   <= '0;
      read_entry_q  <= '0;
      data_valid_q  <= 1'b0;
      tbl_wen_q     <= '0;
      tbl_last_q    <= 1'b0;
    end else if (load_active_q & step) begin
      if (read_busy_q) begin
        if (read_entry_q == LAST_ENTRY) begin
          read_entry_q <= '0;
          read_kind_q  <= read_kind_q + 2'd1;
          read_busy_q  <= ~read_last;
        end else begin
          read_entry_q <= read_entry_q + 5'd1;
        end
      end

      data_valid_q <= read_busy_q;
      data_kind_q  <= read_kind_q;
      data_entry_q <= read_entry_q;
      data_last_q  <= read_busy_q & read_last;

      tbl_wen_q  <= active_mask_q & {4{data_valid_q}};
      tbl_kind_q <= data_kind_q;
      tbl_addr_q <= data_entry_q;
      tbl_last_q <= data_valid_q & data_last_q;

      if (tbl_last_q) begin
        load_active_q <= 1'b0;
        load_done_q   <= 1'b1;
      end
    end else if (load_done_q & ~load_running_q) begin
      load_done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_loader) begin
    if (load_active_q & step & data_valid_q) begin
      tbl_wdata_q <= table_word;
    end
  end

  // HOST READ-MODIFY-WRITE
  // The word read in HOST_READ is merged and written back straight from the
  // SRAM output in HOST_MODIFY, so that no copy of the word is kept.
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_MODIFY
  } host_state_t;

  (* fsm_encoding = "none" *)
  host_state_t  host_state_q;  // kept as coded, so that the netlist's registers match the RTL's
  logic [7:0]   host_addr_q;
  logic [1:0]   host_kind_q;
  logic [1:0]   host_lane_q;
  logic         host_write_q;
  logic         host_read_on;
  logic         host_write_on;
  logic [127:0] merged_word;

  always_comb begin
    merged_word = table_word;
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        if (host_lane_q == 2'(lane) && mem_strb[j]) begin
          merged_word[32*lane + 8*j +: 8] = mem_wdata[8*j +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_loader) begin
    if (!rst_n) begin
      host_state_q <= HOST_IDLE;
      mem_ack_q    <= 1'b0;
      mem_resp_q   <= 2'b00;
    end else begin
      case (host_state_q)
        HOST_IDLE: begin
          if (mem_req & ~mem_ack_q) begin
            if (load_running_q) begin
              mem_ack_q  <= 1'b1;
              mem_resp_q <= 2'b10;
            end else begin
              host_state_q <= HOST_READ;
            end
          end else if (mem_ack_q & ~mem_req) begin
            mem_ack_q <= 1'b0;
          end
        end

        HOST_READ: begin
          host_state_q <= HOST_MODIFY;
        end

        HOST_MODIFY: begin
          mem_ack_q    <= 1'b1;
          mem_resp_q   <= 2'b00;
          host_state_q <= HOST_IDLE;
        end

        default: begin
          host_state_q <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_loader) begin
    if (host_state_q == HOST_IDLE) begin
      host_addr_q  <= mem_addr[11:4];
      host_kind_q  <= mem_addr[13:12];
      host_lane_q  <= mem_addr[3:2];
      host_write_q <= mem_write;
    end

    if (host_state_q == HOST_MODIFY) begin
      mem_rdata_q <= table_word[32*host_lane_q +: 32];
    end
  end

  assign host_read_on  = host_state_q == HOST_READ;
  assign host_write_on = (host_state_q == HOST_MODIFY) & host_write_q;

  // SRAM PORT
  // While the sequence waits, the SRAM reads the address of the word it
  // already holds again, so that its output still matches the tags.
  logic       load_read_on;
  logic [1:0] load_read_kind;
  logic [4:0] load_read_entry;

  assign load_read_on    = load_active_q & (step ? read_busy_q : data_valid_q);
  assign load_read_kind  = step ? read_kind_q : data_kind_q;
  assign load_read_entry = step ? read_entry_q : data_entry_q;

  for (genvar k = 0; k < 3; k++) begin : g_ce
    assign sram_ce[k] = ((host_read_on | host_write_on) & (host_kind_q == 2'(k))) |
                        (load_read_on & (load_read_kind == 2'(k)));
  end

  assign sram_we    = host_write_on;
  assign sram_addr  = load_active_q ? {active_set_q, load_read_entry} : host_addr_q;
  assign sram_wdata = merged_word;
  assign word_kind  = load_active_q ? data_kind_q : host_kind_q;

endmodule
