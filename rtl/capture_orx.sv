// Observation capture write side on the receiver clock.
module capture_orx (
  input  logic        clk_orx,
  input  logic        orx_rst_n,
  input  logic        trigger_flag,               // core side
  input  logic [1:0]  held_branch,                // core side, qualified by the trigger flag
  input  logic [11:0] held_delay,                 // core side, qualified by the trigger flag
  input  logic [63:0] orx_data,
  output logic [1:0]  orx_sel,
  output logic        done_flag,
  output logic [3:0]  obs_wen,
  output logic [6:0]  obs_waddr,
  output logic [63:0] obs_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE
  } orx_state_t;

  (* fsm_encoding = "none" *)
  orx_state_t  state;  // kept as coded, so that the netlist's registers match the RTL's
  logic        trigger_sync;
  logic        accepted_flag;
  logic [11:0] delay_count;
  logic [8:0]  word;
  logic [63:0] data_in;

  // TRIGGER FLAG SYNCHRONIZER
  sync_2ff u_trigger_sync (
    .clk (clk_orx),
    .d   (trigger_flag),
    .q   (trigger_sync)
  );

  // INPUT REGISTER
  always_ff @(posedge clk_orx) begin
    data_in <= orx_data;
  end

  // SEQUENCE
  // While in reset both flags follow the core side, so a reset starts no
  // capture and sends no false done.
  always_ff @(posedge clk_orx) begin
    if (!orx_rst_n) begin
      state         <= IDLE;
      accepted_flag <= trigger_sync;
      done_flag     <= trigger_sync;
      orx_sel       <= '0;
      delay_count   <= '0;
      word          <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (trigger_sync != accepted_flag) begin
            accepted_flag <= trigger_sync;
            orx_sel       <= held_branch;
            delay_count   <= held_delay;
            word          <= '0;
            if (held_delay == 12'd0) begin
              state <= WRITE;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          delay_count <= delay_count - 12'd1;
          if (delay_count == 12'd1) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          word <= word + 9'd1;
          if (word == 9'd511) begin
            state     <= IDLE;
            done_flag <= accepted_flag;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REGISTER FILE WRITE PORT
  // Word w goes to register file w/128, so each file holds 256 samples.
  assign obs_waddr = word[6:0];
  assign obs_wdata = data_in;

  always_comb begin
    obs_wen = 4'b0000;
    if (state == WRITE) begin
      obs_wen[word[8:7]] = 1'b1;
    end
  end

endmodule
