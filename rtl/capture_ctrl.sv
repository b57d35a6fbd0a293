// Capture control and status on the ungated core clock.
module capture_ctrl
  import lemhi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        orx_view_rst_n,
  input  logic        cap_start,
  input  logic [1:0]  cap_branch,
  input  logic [11:0] cap_delay,
  input  logic [7:0]  xbar_active,
  input  logic        stop_strobe,
  input  logic        pass_running,
  input  logic        orx_done_flag,              // clk_orx side
  input  logic        act_stored,                 // capture region
  input  logic        host_busy,                  // host access to the captures open
  output logic        trigger_flag,
  output logic [1:0]  held_branch,
  output logic [1:0]  held_neighbour,
  output logic [11:0] held_delay,
  output logic        cap_running,
  output logic [2:0]  cap_code,
  output logic [1:0]  cap_last_branch,
  output logic        cap_refused,
  output logic        orx_busy,
  output logic        work_cap
);

  localparam logic [2:0] CODE_RUNNING   = 3'd1;
  localparam logic [2:0] CODE_DONE      = 3'd2;
  localparam logic [2:0] CODE_TIMEOUT   = 3'd3;
  localparam logic [2:0] CODE_STROBE    = 3'd4;
  localparam logic [2:0] CODE_ORX_RESET = 3'd5;
  localparam logic [11:0] LAST_CYCLE    = 12'(CAPTURE_TIMEOUT - 1);

  logic        done_flag_sync;
  logic        observed;
  logic        accept;
  logic [11:0] timer;

  // DONE FLAG SYNCHRONIZER
  sync_2ff u_done_sync (
    .clk (clk_core),
    .d   (orx_done_flag),
    .q   (done_flag_sync)
  );

  assign observed = done_flag_sync == trigger_flag;
  assign orx_busy = ~observed | ~orx_view_rst_n;

  // TRIGGER
  assign accept = cap_start & ~cap_running & ~pass_running & ~orx_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      trigger_flag   <= 1'b0;
      held_branch    <= '0;
      held_neighbour <= '0;
      held_delay     <= '0;
    end else if (accept) begin
      trigger_flag   <= ~trigger_flag;
      held_branch    <= cap_branch;
      held_neighbour <= xbar_active[2*cap_branch +: 2];
      held_delay     <= cap_delay;
    end
  end

  // CAPTURE STATE
  // An abort seen in the same cycle as completion wins, because the capture
  // is still running in that cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cap_running <= 1'b0;
      cap_code    <= '0;
      timer       <= '0;
    end else if (accept) begin
      cap_running <= 1'b1;
      cap_code    <= CODE_RUNNING;
      timer       <= '0;
    end else if (cap_running) begin
      timer <= timer + 12'd1;
      if (!orx_view_rst_n) begin
        cap_running <= 1'b0;
        cap_code    <= CODE_ORX_RESET;
      end else if (stop_strobe) begin
        cap_running <= 1'b0;
        cap_code    <= CODE_STROBE;
      end else if (act_stored && observed) begin
        cap_running <= 1'b0;
        cap_code    <= CODE_DONE;
      end else if (timer == LAST_CYCLE) begin
        cap_running <= 1'b0;
        cap_code    <= CODE_TIMEOUT;
      end
    end
  end

  // STATUS AND WORK REQUEST
  assign cap_last_branch = held_branch;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cap_refused <= 1'b0;
      work_cap    <= 1'b0;
    end else begin
      cap_refused <= cap_start & ~accept;
      work_cap    <= cap_running | pass_running | host_busy;
    end
  end

endmodule
