// Correlation estimator and accumulators on the estimator region clock.
module estimator (
  input  logic             clk_est,
  input  logic             rst_n,
  input  logic             pass_epoch,          // core side, toggles when a pass is accepted
  input  logic             pass_running,        // core side
  input  logic [1:0]       held_mode,           // 0 lag search, 1 and 3 estimation, 2 neighbour lag search
  input  logic [7:0]       held_lag,
  output logic             done_epoch,
  output logic             op_active,
  output logic             sample_toggle,
  output logic [3:0]       act_ce,              // u low, u high, v low, v high
  output logic [7:0]       act_addr,
  input  logic [3:0][63:0] act_rdata,
  output logic [3:0]       obs_ren,
  output logic [6:0]       obs_raddr,
  input  logic [3:0][63:0] obs_rdata,
  input  logic             mem_req,             // an access to ACC
  input  logic             mem_write,
  input  logic [11:2]      mem_addr,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata,
  output logic [1:0]       mem_resp
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [3:0] DRAIN_LAST  = 4'd5;     // the last write-back is at count 4

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_CLEAR,
    PASS_RUN,
    PASS_LAST,
    PASS_DRAIN
  } pass_state_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DATA
  } host_state_t;

  // PASS SEQUENCE
  (* fsm_encoding = "none" *)
  pass_state_t        state;  // kept as coded, so that the netlist's registers match the RTL's
  logic               started_epoch;
  logic [6:0]         clear_addr;
  logic [3:0]         phase;
  logic signed [11:0] fetch_n;                   // sample index being fetched
  logic signed [11:0] fetch_m;                   // observation index being fetched
  logic signed [11:0] lag;
  logic signed [11:0] first_n;
  logic signed [11:0] first_m;
  logic signed [11:0] final_n;
  logic               host_idle;
  logic               start;
  logic               framing;
  logic               boundary;
  logic               m_in_range;
  logic               frame_accumulates;
  logic               clearing;
  logic               estimation;
  logic               neighbour_search;

  assign lag = {{4{held_lag[7]}}, held_lag};
  assign estimation = held_mode[0];
  assign neighbour_search = held_mode == 2'd2;

  // The lag search fetches o[n + L + 4] into the newest window slot and
  // starts eight frames early to fill the window. Estimation fetches
  // o[n + L] and starts one frame early to load u[n-1].
  always_comb begin
    if (estimation) begin
      if (lag < 0) begin
        first_n = -lag - 12'sd1;
        first_m = -12'sd1;
      end else begin
        first_n = 12'sd0;
        first_m = lag;
      end
      if (lag > 0) begin
        final_n = 12'sd1023 - lag;
      end else begin
        final_n = 12'sd1023;
      end
    end else begin
      first_n = -12'sd8;
      first_m = lag - 12'sd4;
      final_n = 12'sd255;
    end
  end

  assign start = (pass_epoch != started_epoch) & (state == PASS_IDLE) & host_idle;
  assign framing = (state == PASS_RUN) | (state == PASS_LAST);
  assign boundary = framing & (phase == 4'd8);
  assign clearing = state == PASS_CLEAR;
  assign m_in_range = fetch_m[11:10] == 2'b00;
  assign frame_accumulates = estimation ? (fetch_n != 12'sd0) & m_in_range : ~fetch_n[11];

  always_ff @(posedge clk_est) begin
    if (!rst_n) begin
      state         <= PASS_IDLE;
      started_epoch <= 1'b0;
      done_epoch    <= 1'b0;
      clear_addr    <= '0;
      phase         <= '0;
      fetch_n       <= '0;
      fetch_m       <= '0;
    end else begin
      case (state)
        PASS_IDLE: begin
          if (start) begin
            state         <= PASS_CLEAR;
            started_epoch <= pass_epoch;
            clear_addr    <= '0;
            fetch_n       <= first_n;
            fetch_m       <= first_m;
          end
        end

        PASS_CLEAR: begin
          clear_addr <= clear_addr + 7'd1;
          if (clear_addr == 7'd127) begin
            state <= PASS_RUN;
            phase <= '0;
          end
        end

        PASS_RUN: begin
          if (boundary) begin
            phase   <= '0;
            fetch_n <= fetch_n + 12'sd1;
            fetch_m <= fetch_m + 12'sd1;
            if (fetch_n == final_n) begin
              state <= PASS_LAST;
            end
          end else begin
            phase <= phase + 4'd1;
          end
        end

        PASS_LAST: begin
          if (boundary) begin
            phase <= '0;
            state <= PASS_DRAIN;
          end else begin
            phase <= phase + 4'd1;
          end
        end

        PASS_DRAIN: begin
          phase <= phase + 4'd1;
          if (phase == DRAIN_LAST) begin
            state      <= PASS_IDLE;
            done_epoch <= started_epoch;
          end
        end

        default: begin
          state <= PASS_IDLE;
        end
      endcase
    end
  end

  // CAPTURE MEMORY FETCH
  // Addresses stay still for a whole frame and the data is taken at its end,
  // so the fetch survives an edge that one region misses and the other does
  // not (a region force during a stopping strobe).
  logic        fetching;
  logic [63:0] u_word;
  logic [63:0] v_word;
  logic [63:0] o_word;
  logic [31:0] fetch_u;
  logic [31:0] fetch_v;
  logic [31:0] fetch_o;

  assign fetching = state == PASS_RUN;

  assign act_ce[0] = fetching & ~fetch_n[9];
  assign act_ce[1] = fetching & fetch_n[9];
  assign act_ce[2] = fetching & ~fetch_n[9];
  assign act_ce[3] = fetching & fetch_n[9];
  assign act_addr = fetch_n[8:1];

  always_comb begin
    obs_ren = 4'b0000;
    obs_ren[fetch_m[9:8]] = fetching & m_in_range;
  end

  assign obs_raddr = fetch_m[7:1];

  assign u_word = act_rdata[{1'b0, fetch_n[9]}];
  assign v_word = act_rdata[{1'b1, fetch_n[9]}];
  assign o_word = obs_rdata[fetch_m[9:8]];
  assign fetch_u = fetch_n[0] ? u_word[63:32] : u_word[31:0];
  assign fetch_v = fetch_n[0] ? v_word[63:32] : v_word[31:0];
  assign fetch_o = !m_in_range ? 32'd0 : fetch_m[0] ? o_word[63:32] : o_word[31:0];

  // FRAME REGISTERS
  // window[8] is the newest observation, which is o[n + L] in estimation.
  logic [31:0]      work_u;
  logic [31:0]      work_u1;
  logic [31:0]      work_v;
  logic [8:0][31:0] window;
  logic             work_accumulates;

  always_ff @(posedge clk_est) begin
    if (boundary && state == PASS_RUN) begin
      work_u  <= fetch_u;
      work_u1 <= work_u;
      work_v  <= fetch_v;
      window  <= {fetch_o, window[8:1]};
    end
  end

  always_ff @(posedge clk_est) begin
    if (!rst_n) begin
      work_accumulates <= 1'b0;
      sample_toggle    <= 1'b0;
    end else if (boundary) begin
      work_accumulates <= (state == PASS_RUN) & frame_accumulates;
      if (state == PASS_RUN && frame_accumulates) begin
        sample_toggle <= ~sample_toggle;
      end
    end
  end

  // BIN INDEX
  logic [16:0] abs_i;
  logic [16:0] abs_q;
  logic [4:0]  table_idx;
  logic [4:0]  bin;

  always_ff @(posedge clk_est) begin
    abs_i <= work_u[15] ? 17'd0 - {1'b1, work_u[15:0]} : {1'b0, work_u[15:0]};
    abs_q <= work_u[31] ? 17'd0 - {1'b1, work_u[31:16]} : {1'b0, work_u[31:16]};
    bin <= estimation ? table_idx : 5'd0;
  end

  table_index u_table_index (
    .abs_i (abs_i),
    .abs_q (abs_q),
    .idx   (table_idx)
  );

  // OPERAND SELECT
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    operand_a = work_u;
    operand_b = window[8];
    if (estimation) begin
      case (phase)
        4'd0: begin
          operand_a = work_u;
          operand_b = work_u;
        end
        4'd1: begin
          operand_a = work_u;
          operand_b = work_u1;
        end
        4'd2: begin
          operand_a = work_u;
          operand_b = work_v;
        end
        4'd3: begin
          operand_a = work_u1;
          operand_b = work_u1;
        end
        4'd4: begin
          operand_a = work_u1;
          operand_b = work_v;
        end
        4'd5: begin
          operand_a = work_v;
          operand_b = work_v;
        end
        4'd6: begin
          operand_a = work_u;
          operand_b = window[8];
        end
        4'd7: begin
          operand_a = work_u1;
          operand_b = window[8];
        end
        default: begin
          operand_a = work_v;
          operand_b = window[8];
        end
      endcase
    end else begin
      // The neighbour lag search correlates v in place of u
      if (neighbour_search) begin
        operand_a = work_v;
      end
      case (phase)
        4'd0: operand_b = window[0];
        4'd1: operand_b = window[1];
        4'd2: operand_b = window[2];
        4'd3: operand_b = window[3];
        4'd4: operand_b = window[4];
        4'd5: operand_b = window[5];
        4'd6: operand_b = window[6];
        4'd7: operand_b = window[7];
        default: operand_b = window[8];
      endcase
    end
  end

  // PRODUCT PIPELINE
  // Term t goes to accumulator file t/3 at address 4 bin + t%3. The address
  // is formed two cycles after issue, once the frame's bin is registered.
  logic [31:0]        operand_a0;
  logic [31:0]        operand_b0;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic               valid0;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic [3:0]         term0;
  logic [3:0]         term1;
  logic [1:0]         file2;
  logic [1:0]         file3;
  logic [1:0]         file4;
  logic [6:0]         addr2;
  logic [6:0]         addr3;
  logic [6:0]         addr4;

  always_ff @(posedge clk_est) begin
    operand_a0 <= operand_a;
    operand_b0 <= operand_b;
    term0      <= phase;
    term1      <= term0;
    file2      <= 2'(term1 / 4'd3);
    addr2      <= {bin, 2'(term1 % 4'd3)};
    file3      <= file2;
    addr3      <= addr2;
    file4      <= file3;
    addr4      <= addr3;
  end

  always_ff @(posedge clk_est) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid0 <= framing & work_accumulates;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  assign op_active = valid0;

  conj_mult u_conj_mult (
    .clk        (clk_est),
    .a          (operand_a0),
    .b          (operand_b0),
    .product_re (product_re),
    .product_im (product_im)
  );

  // READ-MODIFY-WRITE
  // Read at the product's last stage, add, write back two cycles later. The
  // same word is read again nine cycles after its first read.
  (* fsm_encoding = "none" *)
  host_state_t      host_state;  // kept as coded, so that the netlist's registers match the RTL's
  logic [1:0]       host_file;
  logic [6:0]       host_addr;
  logic             host_half;
  logic             host_reading;
  logic [2:0][63:0] acc_rdata;
  logic [63:0]      acc_word;
  logic [63:0]      acc_sum;
  logic [2:0]       acc_ren;
  logic [2:0]       acc_wen;
  logic [6:0]       acc_raddr;
  logic [6:0]       acc_waddr;
  logic [63:0]      acc_wdata;

  assign acc_word = (file3 == 2'd2) ? acc_rdata[2] : (file3 == 2'd1) ? acc_rdata[1] : acc_rdata[0];

  always_ff @(posedge clk_est) begin
    acc_sum[31:0] <= acc_word[31:0] + {{10{product_re[21]}}, product_re};
    acc_sum[63:32] <= acc_word[63:32] + {{10{product_im[21]}}, product_im};
  end

  assign host_reading = host_state == HOST_READ;
  assign acc_raddr = host_reading ? host_addr : addr2;
  assign acc_waddr = clearing ? clear_addr : addr4;
  assign acc_wdata = clearing ? 64'd0 : acc_sum;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      acc_ren[f] = (valid2 & (file2 == 2'(f))) | (host_reading & (host_file == 2'(f)));
      acc_wen[f] = clearing | (valid4 & (file4 == 2'(f)));
    end
  end

  // ACCUMULATORS
  sram_128x64 u_acc0 (
    .wclk  (clk_est),
    .wen   (acc_wen[0]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk_est),
    .ren   (acc_ren[0]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[0])
  );

  sram_128x64 u_acc1 (
    .wclk  (clk_est),
    .wen   (acc_wen[1]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk_est),
    .ren   (acc_ren[1]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[1])
  );

  sram_128x64 u_acc2 (
    .wclk  (clk_est),
    .wen   (acc_wen[2]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk_est),
    .ren   (acc_ren[2]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[2])
  );

  // HOST READS
  // A pass waits for an open access to finish. An access that arrives once
  // the pass is accepted is refused and never touches the read port.
  logic [63:0] host_word;

  assign host_idle = (host_state == HOST_IDLE) & ~mem_ack;
  assign host_word = (host_file == 2'd2) ? acc_rdata[2] : (host_file == 2'd1) ? acc_rdata[1] : acc_rdata[0];

  always_ff @(posedge clk_est) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_file  <= '0;
      host_addr  <= '0;
      host_half  <= 1'b0;
      mem_ack    <= 1'b0;
      mem_rdata  <= '0;
      mem_resp   <= RESP_OKAY;
    end else if (mem_ack) begin
      if (!mem_req) begin
        mem_ack <= 1'b0;
      end
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (mem_req) begin
            if (mem_write || pass_running) begin
              mem_ack   <= 1'b1;
              mem_rdata <= '0;
              mem_resp  <= RESP_SLVERR;
            end else begin
              host_file  <= mem_addr[11:10];
              host_addr  <= mem_addr[9:3];
              host_half  <= mem_addr[2];
              host_state <= HOST_READ;
            end
          end
        end

        HOST_READ: begin
          host_state <= HOST_DATA;
        end

        HOST_DATA: begin
          mem_ack    <= 1'b1;
          mem_rdata  <= host_half ? host_word[63:32] : host_word[31:0];
          mem_resp   <= RESP_OKAY;
          host_state <= HOST_IDLE;
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

endmodule
