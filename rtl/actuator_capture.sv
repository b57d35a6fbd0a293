// Actuator output capture on the capture region clock.
module actuator_capture (
  input  logic         clk_cap,
  input  logic         rst_n,
  input  logic [127:0] act_tdata,
  input  logic [3:0]   act_tvalid,
  input  logic [1:0]   held_branch,
  input  logic [1:0]   held_neighbour,
  input  logic         cap_running,
  input  logic         trigger_flag,
  output logic         act_stored,
  output logic [3:0]   mem_we,                    // u low, u high, v low, v high
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata_u,
  output logic [63:0]  mem_wdata_v
);

  logic        trigger_seen;
  logic        fresh;
  logic        take;
  logic [10:0] count;
  logic        stage_valid;
  logic [9:0]  stage_index;
  logic [31:0] stage_u;
  logic [31:0] stage_v;
  logic [31:0] even_u;
  logic [31:0] even_v;
  logic        stored;
  logic        write_word;

  // TRIGGER
  // The trigger flag is compared rather than pulsed, because this clock may
  // be stopped when the trigger is taken.
  assign fresh = trigger_flag != trigger_seen;
  assign take = cap_running & act_tvalid[held_branch] & (fresh | ~count[10]);

  // SAMPLE REGISTERS
  always_ff @(posedge clk_cap) begin
    if (take) begin
      stage_u <= act_tdata[32*held_branch +: 32];
      if (act_tvalid[held_neighbour]) begin
        stage_v <= act_tdata[32*held_neighbour +: 32];
      end else begin
        stage_v <= '0;
      end
    end
  end

  // COUNT
  always_ff @(posedge clk_cap) begin
    if (!rst_n) begin
      trigger_seen <= 1'b0;
      count        <= '0;
      stage_valid  <= 1'b0;
      stage_index  <= '0;
      stored       <= 1'b0;
    end else begin
      trigger_seen <= trigger_flag;
      stage_valid  <= take;
      if (fresh) begin
        count       <= {10'd0, take};
        stage_index <= '0;
        stored      <= 1'b0;
      end else begin
        count       <= count + {10'd0, take};
        stage_index <= count[9:0];
        if (write_word && stage_index == 10'd1023) begin
          stored <= 1'b1;
        end
      end
    end
  end

  assign act_stored = stored & ~fresh;

  // WORD ASSEMBLY
  // Even samples wait here and go out with the following odd sample.
  assign write_word = stage_valid & stage_index[0] & cap_running & ~fresh;

  always_ff @(posedge clk_cap) begin
    if (stage_valid && !stage_index[0]) begin
      even_u <= stage_u;
      even_v <= stage_v;
    end
  end

  assign mem_we[0] = write_word & ~stage_index[9];
  assign mem_we[1] = write_word & stage_index[9];
  assign mem_we[2] = write_word & ~stage_index[9];
  assign mem_we[3] = write_word & stage_index[9];
  assign mem_addr = stage_index[8:1];
  assign mem_wdata_u = {stage_u, even_u};
  assign mem_wdata_v = {stage_v, even_v};

endmodule
