// Host register file on the ungated core clock.
module lemhi_regs
  import lemhi_pkg::*;
(
  input  logic         clk_core,           // ungated
  input  logic         rst_n,
  input  logic         host_rst_n,         // rst_axi_n seen on clk_core

  // HOST HANDSHAKE
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_strb,
  output logic         host_ack_q,
  output logic [31:0]  host_rdata_q,
  output logic [1:0]   host_resp_q,

  // SLOT AND REGION CONTROL
  output logic [3:0]   branch_enable_q,
  output logic         tdd_enable_q,
  output logic [15:0]  tdd_pattern_q,
  output logic [3:0]   tdd_last_slot_q,
  output logic [7:0]   xbar_sel_q,
  output logic [6:0]   region_force_q,
  input  logic [3:0]   slot_index,
  input  logic         downlink,
  input  logic [6:0]   region_enable,
  input  logic [3:0]   transmits,
  input  logic [3:0]   dac_idle_req,

  // LOADER
  output logic         load_request_q,
  output logic [2:0]   load_set_q,
  output logic [3:0]   load_mask_q,
  input  logic         load_pending,
  input  logic         load_running,
  input  logic         load_finished,
  input  logic         load_cut,
  input  logic         load_ignored,
  input  logic [7:0]   xbar_active,

  // CAPTURE AND ESTIMATOR
  output logic         cap_start_q,
  output logic [1:0]   cap_branch_q,
  output logic [11:0]  cap_delay_q,
  output logic         est_start_q,
  output logic [1:0]   est_mode_q,
  output logic [7:0]   est_lag_q,
  input  logic [2:0]   cap_code,
  input  logic [1:0]   cap_last_branch,
  input  logic         cap_refused,
  input  logic         orx_busy,
  input  logic [1:0]   est_code,
  input  logic         est_refused,
  input  logic [10:0]  est_samples,
  input  logic [15:0]  est_cycles,

  // CONVERTER FIFOS
  input  logic [3:0]   status_underrun,    // one toggle per underrun, clk_dac side
  input  logic [3:0]   dac_reset_seen,     // synchronized status_dac_rst
  output logic [3:0]   underrun_seen,      // one underrun toggle seen, for the FIFO hold
  input  logic [3:0]   fifo_hold,
  input  logic [3:0]   dac_stopped,        // converter clock seen stopped
  output logic [15:0]  fifo_offset_q,      // read offset of branch b in bits 4b+3:4b

  // MEMORY ACCESS
  output logic         table_req_q,
  output logic         observe_req_q,
  output logic         mem_write_q,
  output logic [15:0]  mem_addr_q,
  output logic [31:0]  mem_wdata_q,
  output logic [3:0]   mem_strb_q,
  input  logic         table_ack,
  input  logic [31:0]  table_rdata,
  input  logic [1:0]   table_resp,
  input  logic         observe_ack,
  input  logic [31:0]  observe_rdata,
  input  logic [1:0]   observe_resp
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5031;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word index of each register below 0x0080.
  localparam logic [4:0] W_ID            = 5'd0;
  localparam logic [4:0] W_CTRL          = 5'd1;
  localparam logic [4:0] W_TDD_PATTERN   = 5'd2;
  localparam logic [4:0] W_TDD_STATUS    = 5'd3;
  localparam logic [4:0] W_XBAR_SEL      = 5'd4;
  localparam logic [4:0] W_XBAR_ACTIVE   = 5'd5;
  localparam logic [4:0] W_REGION_FORCE  = 5'd6;
  localparam logic [4:0] W_REGION_STATUS = 5'd7;
  localparam logic [4:0] W_LOAD_CTRL     = 5'd8;
  localparam logic [4:0] W_LOAD_STATUS   = 5'd9;
  localparam logic [4:0] W_CAP_CTRL      = 5'd10;
  localparam logic [4:0] W_CAP_DELAY     = 5'd11;
  localparam logic [4:0] W_CAP_STATUS    = 5'd12;
  localparam logic [4:0] W_EST_CTRL      = 5'd13;
  localparam logic [4:0] W_EST_LAG       = 5'd14;
  localparam logic [4:0] W_EST_STATUS    = 5'd15;
  localparam logic [4:0] W_EST_SAMPLES   = 5'd16;
  localparam logic [4:0] W_EST_CYCLES    = 5'd17;
  localparam logic [4:0] W_FIFO_STATUS   = 5'd18;
  localparam logic [4:0] W_FIFO_OFFSET   = 5'd19;
  localparam logic [4:0] W_UNDERRUNS     = 5'd20;

  // TRANSFER SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } state_t;

  (* fsm_encoding = "none" *)
  state_t     state_q;  // kept as coded, so that the netlist's registers match the RTL's
  logic       handshake_rst_n;
  logic       memory_busy;
  logic       local_hit_q;
  logic       table_hit_q;
  logic       observe_hit_q;
  logic [4:0] word_q;
  logic       local_hit;
  logic       table_hit;
  logic       observe_hit;
  logic [4:0] word;
  logic       target_ack;
  logic [31:0] local_rdata;

  assign handshake_rst_n = rst_n & host_rst_n;
  assign memory_busy     = table_req_q | table_ack | observe_req_q | observe_ack;

  // The AXI side holds the transfer while its request is high, and nothing
  // captured here changes while a memory access that it started is open.
  always_ff @(posedge clk_core) begin
    if (state_q == IDLE && !memory_busy) begin
      mem_write_q <= host_write;
      mem_addr_q  <= host_addr;
      mem_wdata_q <= host_wdata;
      mem_strb_q  <= host_strb;
    end
  end

  // ADDRESS DECODE
  assign word        = mem_addr_q[6:2];
  assign local_hit   = (mem_addr_q[15:7] == 9'd0) & ((word <= W_FIFO_OFFSET) | (word[4:2] == 3'b101));
  assign table_hit   = (mem_addr_q[15:12] >= 4'h4) & (mem_addr_q[15:12] <= 4'h6);
  assign observe_hit = (mem_addr_q[15:12] == 4'h1 && mem_addr_q[11:10] != 2'b11) |
                       (mem_addr_q[15:12] >= 4'h8 && mem_addr_q[15:12] <= 4'hA);

  always_ff @(posedge clk_core) begin
    if (state_q == DECODE) begin
      word_q        <= word;
      local_hit_q   <= local_hit;
      table_hit_q   <= table_hit;
      observe_hit_q <= observe_hit;
    end
  end

  assign target_ack = table_hit_q ? table_ack : observe_ack;

  always_ff @(posedge clk_core) begin
    if (!handshake_rst_n) begin
      state_q      <= IDLE;
      host_ack_q   <= 1'b0;
      host_rdata_q <= '0;
      host_resp_q  <= RESP_OKAY;
    end else begin
      case (state_q)
        IDLE: begin
          if (host_req && !memory_busy) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          state_q <= EXECUTE;
        end

        EXECUTE: begin
          if (table_hit_q || observe_hit_q) begin
            state_q <= MEMORY;
          end else begin
            host_rdata_q <= local_hit_q ? local_rdata : 32'd0;
            host_resp_q  <= local_hit_q ? RESP_OKAY : RESP_DECERR;
            host_ack_q   <= 1'b1;
            state_q      <= ACKNOWLEDGE;
          end
        end

        MEMORY: begin
          if (target_ack) begin
            host_rdata_q <= table_hit_q ? table_rdata : observe_rdata;
            host_resp_q  <= table_hit_q ? table_resp : observe_resp;
            host_ack_q   <= 1'b1;
            state_q      <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!host_req) begin
            host_ack_q <= 1'b0;
            state_q    <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // MEMORY REQUESTS
  // These follow the core reset alone, so that an access already handed to
  // a region completes its handshake even when the AXI side is reset.
  logic memory_start;

  assign memory_start = (state_q == EXECUTE) && handshake_rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      table_req_q   <= 1'b0;
      observe_req_q <= 1'b0;
    end else begin
      if (table_ack) begin
        table_req_q <= 1'b0;
      end else if (memory_start && table_hit_q) begin
        table_req_q <= 1'b1;
      end

      if (observe_ack) begin
        observe_req_q <= 1'b0;
      end else if (memory_start && observe_hit_q) begin
        observe_req_q <= 1'b1;
      end
    end
  end

  // REGISTER WRITES
  logic        write_local;
  logic [23:0] write_word;
  logic [31:0] wdata;
  logic [3:0]  strb;

  assign write_local = (state_q == EXECUTE) && handshake_rst_n && local_hit_q && mem_write_q;
  assign wdata       = mem_wdata_q;
  assign strb        = mem_strb_q;

  for (genvar i = 0; i < 24; i++) begin : g_write
    assign write_word[i] = write_local && (word_q == 5'(i));
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      branch_enable_q <= 4'hF;
      tdd_enable_q    <= 1'b0;
      tdd_pattern_q   <= 16'hFFFF;
      tdd_last_slot_q <= 4'd0;
      xbar_sel_q      <= 8'hB1;
      region_force_q  <= 7'h00;
      load_set_q      <= 3'd0;
      load_mask_q     <= 4'h0;
      cap_branch_q    <= 2'd0;
      cap_delay_q     <= 12'd0;
      est_mode_q      <= 2'd0;
      est_lag_q       <= 8'd0;
    end else begin
      if (write_word[W_CTRL] && strb[0]) begin
        branch_enable_q <= wdata[3:0];
      end
      if (write_word[W_CTRL] && strb[1]) begin
        tdd_enable_q <= wdata[8];
      end
      if (write_word[W_TDD_PATTERN] && strb[0]) begin
        tdd_pattern_q[7:0] <= wdata[7:0];
      end
      if (write_word[W_TDD_PATTERN] && strb[1]) begin
        tdd_pattern_q[15:8] <= wdata[15:8];
      end
      if (write_word[W_TDD_PATTERN] && strb[2]) begin
        tdd_last_slot_q <= wdata[19:16];
      end
      if (write_word[W_XBAR_SEL] && strb[0]) begin
        xbar_sel_q <= wdata[7:0];
      end
      if (write_word[W_REGION_FORCE] && strb[0]) begin
        region_force_q <= wdata[6:0];
      end
      if (write_word[W_LOAD_CTRL] && strb[0]) begin
        load_set_q  <= wdata[2:0];
        load_mask_q <= wdata[7:4];
      end
      if (write_word[W_CAP_CTRL] && strb[0]) begin
        cap_branch_q <= wdata[1:0];
      end
      if (write_word[W_CAP_DELAY] && strb[0]) begin
        cap_delay_q[7:0] <= wdata[7:0];
      end
      if (write_word[W_CAP_DELAY] && strb[1]) begin
        cap_delay_q[11:8] <= wdata[11:8];
      end
      if (write_word[W_EST_CTRL] && strb[0]) begin
        est_mode_q <= wdata[1:0];
      end
      if (write_word[W_EST_LAG] && strb[0]) begin
        est_lag_q <= wdata[7:0];
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_request_q <= 1'b0;
      cap_start_q    <= 1'b0;
      est_start_q    <= 1'b0;
    end else begin
      load_request_q <= write_word[W_LOAD_CTRL] && strb[3] && wdata[31];
      cap_start_q    <= write_word[W_CAP_CTRL] && strb[3] && wdata[31];
      est_start_q    <= write_word[W_EST_CTRL] && strb[3] && wdata[31];
    end
  end

  // STICKY STATUS
  // A new event in the cycle of a clearing write leaves its bit set.
  logic load_done_sticky_q;
  logic load_cut_sticky_q;
  logic load_ignored_sticky_q;
  logic cap_refused_sticky_q;
  logic est_refused_sticky_q;
  logic clear_load_done;
  logic clear_load_cut;
  logic clear_load_ignored;
  logic clear_cap_refused;
  logic clear_est_refused;

  assign clear_load_done    = write_word[W_LOAD_STATUS] && strb[0] && wdata[2];
  assign clear_load_cut     = write_word[W_LOAD_STATUS] && strb[0] && wdata[3];
  assign clear_load_ignored = write_word[W_LOAD_STATUS] && strb[0] && wdata[4];
  assign clear_cap_refused  = write_word[W_CAP_STATUS] && strb[1] && wdata[8];
  assign clear_est_refused  = write_word[W_EST_STATUS] && strb[1] && wdata[8];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_done_sticky_q    <= 1'b0;
      load_cut_sticky_q     <= 1'b0;
      load_ignored_sticky_q <= 1'b0;
      cap_refused_sticky_q  <= 1'b0;
      est_refused_sticky_q  <= 1'b0;
    end else begin
      load_done_sticky_q    <= load_finished | (load_done_sticky_q & ~clear_load_done);
      load_cut_sticky_q     <= load_cut | (load_cut_sticky_q & ~clear_load_cut);
      load_ignored_sticky_q <= load_ignored | (load_ignored_sticky_q & ~clear_load_ignored);
      cap_refused_sticky_q  <= cap_refused | (cap_refused_sticky_q & ~clear_cap_refused);
      est_refused_sticky_q  <= est_refused | (est_refused_sticky_q & ~clear_est_refused);
    end
  end

  // FIFO OFFSETS
  // A field written outside 6 to 10 keeps its value.
  localparam logic [3:0] OFFSET_LOW  = 4'd6;
  localparam logic [3:0] OFFSET_HIGH = 4'd10;

  for (genvar b = 0; b < 4; b++) begin : g_offset
    logic [3:0] field;

    assign field = wdata[4*b +: 4];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        fifo_offset_q[4*b +: 4] <= 4'(FIFO_START);
      end else if (write_word[W_FIFO_OFFSET] && strb[b/2] && field >= OFFSET_LOW && field <= OFFSET_HIGH) begin
        fifo_offset_q[4*b +: 4] <= field;
      end
    end
  end

  // FIFO REALIGNMENT
  // The bit is set in every cycle of the branch's FIFO hold, so a host that
  // clears it during a long hold still sees the realignment.
  logic [3:0] fifo_realigned_q;
  logic [3:0] clear_realigned;

  assign clear_realigned = {4{write_word[W_FIFO_STATUS] && strb[0]}} & wdata[3:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fifo_realigned_q <= 4'hF;
    end else begin
      fifo_realigned_q <= fifo_hold | (fifo_realigned_q & ~clear_realigned);
    end
  end

  // UNDERRUN COUNTERS
  logic [3:0]  underrun_sync;
  logic [3:0]  underrun_late_q;
  logic [3:0]  underrun_prev_q;
  logic [3:0]  underrun_event;
  logic [2:0]  dac_reset_hold_q [4];
  logic [15:0] underruns_q [4];

  for (genvar b = 0; b < 4; b++) begin : g_underrun
    sync_2ff u_sync (
      .clk (clk_core),
      .d   (status_underrun[b]),
      .q   (underrun_sync[b])
    );

    // A converter reset clears the toggle. The toggle path is one register
    // longer than the reset's, and the reset mask is stretched, so that the
    // cleared toggle is never counted as an underrun.
    always_ff @(posedge clk_core) begin
      underrun_late_q[b] <= underrun_sync[b];
      underrun_prev_q[b] <= underrun_late_q[b];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        dac_reset_hold_q[b] <= '0;
      end else if (dac_reset_seen[b]) begin
        dac_reset_hold_q[b] <= 3'd7;
      end else if (dac_reset_hold_q[b] != 3'd0) begin
        dac_reset_hold_q[b] <= dac_reset_hold_q[b] - 3'd1;
      end
    end

    assign underrun_event[b] = (underrun_late_q[b] ^ underrun_prev_q[b]) & ~dac_reset_seen[b] & (dac_reset_hold_q[b] == 3'd0);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        underruns_q[b] <= '0;
      end else if (write_word[W_UNDERRUNS + b]) begin
        underruns_q[b] <= {15'd0, underrun_event[b]};
      end else if (underrun_event[b] && underruns_q[b] != 16'hFFFF) begin
        underruns_q[b] <= underruns_q[b] + 16'd1;
      end
    end
  end

  assign underrun_seen = underrun_event;

  // READ DATA
  always_comb begin
    local_rdata = 32'd0;
    case (word_q)
      W_ID:            local_rdata = BLOCK_ID;
      W_CTRL:          local_rdata = {23'd0, tdd_enable_q, 4'd0, branch_enable_q};
      W_TDD_PATTERN:   local_rdata = {12'd0, tdd_last_slot_q, tdd_pattern_q};
      W_TDD_STATUS:    local_rdata = {27'd0, downlink, slot_index};
      W_XBAR_SEL:      local_rdata = {24'd0, xbar_sel_q};
      W_XBAR_ACTIVE:   local_rdata = {24'd0, xbar_active};
      W_REGION_FORCE:  local_rdata = {25'd0, region_force_q};
      W_REGION_STATUS: local_rdata = {16'd0, dac_idle_req, transmits, 1'b0, region_enable};
      W_LOAD_CTRL:     local_rdata = {24'd0, load_mask_q, 1'b0, load_set_q};
      W_LOAD_STATUS:   local_rdata = {27'd0, load_ignored_sticky_q, load_cut_sticky_q, load_done_sticky_q, load_running, load_pending};
      W_CAP_CTRL:      local_rdata = {30'd0, cap_branch_q};
      W_CAP_DELAY:     local_rdata = {20'd0, cap_delay_q};
      W_CAP_STATUS:    local_rdata = {22'd0, orx_busy, cap_refused_sticky_q, 2'd0, cap_last_branch, 1'b0, cap_code};
      W_EST_CTRL:      local_rdata = {30'd0, est_mode_q};
      W_EST_LAG:       local_rdata = {24'd0, est_lag_q};
      W_EST_STATUS:    local_rdata = {23'd0, est_refused_sticky_q, 6'd0, est_code};
      W_EST_SAMPLES:   local_rdata = {21'd0, est_samples};
      W_EST_CYCLES:    local_rdata = {16'd0, est_cycles};
      W_FIFO_STATUS:   local_rdata = {24'd0, dac_stopped, fifo_realigned_q};
      W_FIFO_OFFSET:   local_rdata = {16'd0, fifo_offset_q};
      W_UNDERRUNS:     local_rdata = {16'd0, underruns_q[0]};
      W_UNDERRUNS + 1: local_rdata = {16'd0, underruns_q[1]};
      W_UNDERRUNS + 2: local_rdata = {16'd0, underruns_q[2]};
      W_UNDERRUNS + 3: local_rdata = {16'd0, underruns_q[3]};
      default:         local_rdata = 32'd0;
    endcase
  end

endmodule
