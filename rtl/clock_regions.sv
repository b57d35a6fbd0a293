// TDD slot controller and the seven regional clock gates of clk_core.
module clock_regions
  import lemhi_pkg::*;
(
  input  logic        clk_core,            // ungated
  input  logic        rst_n,
  input  logic        scan_en,

  // SLOT CONTROL
  input  logic        tdd_strobe,
  input  logic        tdd_enable,
  input  logic [15:0] tdd_pattern,
  input  logic [3:0]  tdd_last_slot,       // pattern length minus 1
  input  logic [3:0]  branch_enable,
  input  logic [6:0]  region_force,

  // WORK REQUESTS
  input  logic [3:0]  load_work,
  input  logic        estimator_work,
  input  logic        capture_work,
  input  logic        loader_work,
  input  logic [3:0]  status_dac_rst,

  // REGION CLOCKS
  output logic [3:0]  clk_branch,
  output logic        clk_estimator,
  output logic        clk_capture,
  output logic        clk_loader,

  // STATE
  output logic [6:0]  region_en_q,
  output logic [3:0]  transmits_q,
  output logic [3:0]  flushing,
  output logic [3:0]  enable_q,            // branch enables in effect
  output logic [3:0]  boundary_edge,
  output logic [3:0]  offset_edge,
  output logic [3:0]  dac_idle_req_q,
  output logic [3:0]  slot_index_q,
  output logic        downlink_q,
  output logic        stop_strobe,
  output logic [3:0]  dac_reset_seen
);

  // STROBE INPUT
  logic strobe_q;
  logic strobe_prev_q;
  logic strobe_rise;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      strobe_q      <= 1'b0;
      strobe_prev_q <= 1'b0;
    end else begin
      strobe_q      <= tdd_strobe;
      strobe_prev_q <= strobe_q;
    end
  end

  assign strobe_rise = strobe_q & ~strobe_prev_q;

  // SLOT STATE
  // tdd_on_q is the TDD enable in effect. Entering TDD waits while a branch
  // that transmits started within 32 cycles, since a strobe could stop it at
  // once, and leaving TDD waits while an enabled branch that does not
  // transmit stopped within 32 cycles, since leaving starts it at once.
  logic       tdd_on_q;
  logic       tdd_on_prev_q;
  logic       tdd_restart;
  logic       strobe_act;
  logic [3:0] slot_current;
  logic [3:0] slot_following;
  logic       downlink_d;
  logic [3:0] slot_index_d;
  logic [3:0] enable_d;
  logic [3:0] transmits_d;
  logic [3:0] spaced;
  logic [3:0] steady;
  logic       tdd_on_d;

  assign tdd_restart    = tdd_on_q & ~tdd_on_prev_q;
  assign strobe_act     = tdd_on_q & strobe_rise;
  assign slot_current   = tdd_restart ? 4'd0 : slot_index_q;
  assign slot_following = (slot_current >= tdd_last_slot) ? 4'd0 : slot_current + 4'd1;

  always_comb begin
    downlink_d   = downlink_q;
    slot_index_d = slot_index_q;
    if (!tdd_on_q) begin
      downlink_d = 1'b1;
    end else if (strobe_rise) begin
      downlink_d   = tdd_pattern[slot_current];
      slot_index_d = slot_following;
    end else if (tdd_restart) begin
      slot_index_d = 4'd0;
    end
  end

  assign transmits_d = {4{downlink_d}} & enable_d;

  assign steady = spaced & ~(transmits_d ^ transmits_q);

  always_comb begin
    tdd_on_d = tdd_on_q;
    if (tdd_enable && !tdd_on_q && &(~transmits_d | steady)) begin
      tdd_on_d = 1'b1;
    end else if (!tdd_enable && tdd_on_q && &(transmits_d | ~enable_d | steady)) begin
      tdd_on_d = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tdd_on_q      <= 1'b0;
      tdd_on_prev_q <= 1'b0;
      downlink_q    <= 1'b1;
      slot_index_q  <= 4'd0;
      transmits_q   <= 4'hF;
    end else begin
      tdd_on_q      <= tdd_on_d;
      tdd_on_prev_q <= tdd_on_q;
      downlink_q    <= downlink_d;
      slot_index_q  <= slot_index_d;
      transmits_q   <= transmits_d;
    end
  end

  // HOST ENABLES
  // A host change of an enable waits until 32 cycles after the branch's last
  // change of transmit state, so that a drain ends before the next change.
  // With TDD on, an enable that rises while the state stays downlink waits
  // further for the next strobe, and takes effect in the strobe's own cycle,
  // because a stopping strobe may follow any cycle by as little as one: a
  // rise there changes the transmit state once, at the strobe, and a rise
  // into an uplink slot changes it at the next restoring strobe. A fall, or
  // any change while the state is uplink, needs no strobe, as no strobe can
  // then change the transmit state again before the spacing has run out.
  logic [4:0] spacing_q [4];
  logic [3:0] take;

  for (genvar b = 0; b < 4; b++) begin : g_enable
    assign spaced[b] = spacing_q[b] == 5'd0;
    assign take[b]   = spaced[b] & (~tdd_on_q | ~branch_enable[b] | ~downlink_d | strobe_act);
    assign enable_d[b] = take[b] ? branch_enable[b] : enable_q[b];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        spacing_q[b] <= '0;
      end else if (transmits_d[b] != transmits_q[b]) begin
        spacing_q[b] <= 5'(ENABLE_SPACING - 2);
      end else if (spacing_q[b] != 5'd0) begin
        spacing_q[b] <= spacing_q[b] - 5'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        enable_q[b] <= 1'b1;
      end else begin
        enable_q[b] <= enable_d[b];
      end
    end
  end

  // SLOT TERMS AND HOLD
  // hold is high in the cycle in which the slot state leaves downlink, and
  // holds off the work and force terms of every region for that one edge,
  // so that every region misses the same edge and none is a cycle out of
  // step with another. A branch that stops for its enable alone misses no
  // edge: its fall keeps the region running until the flush takes over.
  logic [6:0] slot_term;
  logic [6:0] slot_term_prev_q;
  logic [6:0] fall;
  logic       hold;

  assign slot_term = {{3{downlink_q}}, transmits_q};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_term_prev_q <= 7'h7F;
    end else begin
      slot_term_prev_q <= slot_term;
    end
  end

  assign fall = slot_term_prev_q & ~slot_term;
  assign hold = fall[REGION_CAP];

  assign stop_strobe = hold;

  // FLUSH
  logic [4:0] flush_count_q [4];
  logic [3:0] flush_work;

  for (genvar b = 0; b < 4; b++) begin : g_flush
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        flush_count_q[b] <= '0;
      end else if (fall[b]) begin
        flush_count_q[b] <= 5'(FLUSH_CYCLES);
      end else if (flush_work[b]) begin
        flush_count_q[b] <= flush_count_q[b] - 5'd1;
      end
    end

    assign flush_work[b] = flush_count_q[b] != 5'd0;
    assign flushing[b]   = flush_work[b] | fall[b];
  end

  // CONVERTER RESET REQUESTS
  logic [3:0] dac_reset_work;

  for (genvar b = 0; b < 4; b++) begin : g_dac_reset
    sync_2ff u_sync (
      .clk (clk_core),
      .d   (status_dac_rst[b]),
      .q   (dac_reset_work[b])
    );
  end

  // REGION ENABLES
  logic [6:0] work;
  logic [6:0] region_en_d;

  assign dac_reset_seen = dac_reset_work;

  assign work = {loader_work, capture_work, estimator_work, load_work | flushing | dac_reset_work};
  assign region_en_d = slot_term | ((region_force | work) & ~{7{hold}});

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      region_en_q <= 7'h7F;
    end else begin
      region_en_q <= region_en_d;
    end
  end

  // INGRESS BOUNDARIES AND IDLE REQUESTS
  // A branch's ingress takes samples at the next edge when its region clock
  // runs and it transmits. B is taken at the edge that blocks or unblocks
  // the ingress and the idle request changes one cycle later, so that B is
  // settled whenever the converter side sees the request change.
  logic [3:0] ingress_open;
  logic [3:0] ingress_open_d;
  logic [3:0] ingress_open_q;

  assign ingress_open   = region_en_q[3:0] & transmits_q;
  assign ingress_open_d = region_en_d[3:0] & transmits_d;
  assign boundary_edge  = ingress_open ^ ingress_open_q;
  assign offset_edge    = ~ingress_open & ~ingress_open_d;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ingress_open_q <= 4'hF;
      dac_idle_req_q <= 4'h0;
    end else begin
      ingress_open_q <= ingress_open;
      dac_idle_req_q <= ~ingress_open_q;
    end
  end

  // CLOCK GATES
  clock_gate u_cg_branch0 (
    .clk     (clk_core),
    .en      (region_en_q[0]),
    .test_en (scan_en),
    .gclk    (clk_branch[0])
  );

  clock_gate u_cg_branch1 (
    .clk     (clk_core),
    .en      (region_en_q[1]),
    .test_en (scan_en),
    .gclk    (clk_branch[1])
  );

  clock_gate u_cg_branch2 (
    .clk     (clk_core),
    .en      (region_en_q[2]),
    .test_en (scan_en),
    .gclk    (clk_branch[2])
  );

  clock_gate u_cg_branch3 (
    .clk     (clk_core),
    .en      (region_en_q[3]),
    .test_en (scan_en),
    .gclk    (clk_branch[3])
  );

  clock_gate u_cg_estimator (
    .clk     (clk_core),
    .en      (region_en_q[REGION_EST]),
    .test_en (scan_en),
    .gclk    (clk_estimator)
  );

  clock_gate u_cg_capture (
    .clk     (clk_core),
    .en      (region_en_q[REGION_CAP]),
    .test_en (scan_en),
    .gclk    (clk_capture)
  );

  clock_gate u_cg_loader (
    .clk     (clk_core),
    .en      (region_en_q[REGION_LOAD]),
    .test_en (scan_en),
    .gclk    (clk_loader)
  );

endmodule
