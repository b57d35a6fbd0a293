// Four-branch crosstalk-aware transmit predistorter.
module lemhi_dpd
  import lemhi_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_dac0,
  input  logic        clk_dac1,
  input  logic        clk_dac2,
  input  logic        clk_dac3,
  input  logic        clk_orx,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_orx_n,
  input  logic        rst_dac0_n,
  input  logic        rst_dac1_n,
  input  logic        rst_dac2_n,
  input  logic        rst_dac3_n,

  // TRANSMIT SAMPLES
  input  logic [31:0] tx0_tdata,
  input  logic        tx0_tvalid,
  input  logic [31:0] tx1_tdata,
  input  logic        tx1_tvalid,
  input  logic [31:0] tx2_tdata,
  input  logic        tx2_tvalid,
  input  logic [31:0] tx3_tdata,
  input  logic        tx3_tvalid,

  // TDD
  input  logic        tdd_strobe,

  // HOST
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // OBSERVATION
  input  logic [63:0] orx_data,
  output logic [1:0]  orx_sel,

  // CONVERTERS
  output logic [31:0] dac0_tdata,
  output logic        dac0_tvalid,
  output logic [31:0] dac1_tdata,
  output logic        dac1_tvalid,
  output logic [31:0] dac2_tdata,
  output logic        dac2_tvalid,
  output logic [31:0] dac3_tdata,
  output logic        dac3_tvalid,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_core_rst_n;
  logic host_view_rst_n;
  logic orx_rst_n;
  logic orx_view_rst_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The AXI side is reset by rst_axi_n alone. It sees the core reset through
  // its own synchronizer, so that it takes no transfer while the core is in
  // reset and answers every transfer that it took.
  reset_sync u_rst_axi (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  reset_sync u_rst_axi_core (
    .clk       (clk_axi),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (axi_core_rst_n)
  );

  reset_sync u_rst_axi_view (
    .clk       (clk_core),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (host_view_rst_n)
  );

  reset_sync u_rst_orx (
    .clk       (clk_orx),
    .rst_in_n  (rst_orx_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (orx_rst_n)
  );

  // The capture control sees the clk_orx side's own release, two clk_core
  // edges late, so that no trigger reaches that side while it is still in reset.
  reset_sync u_rst_orx_view (
    .clk       (clk_core),
    .rst_in_n  (orx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (orx_view_rst_n)
  );

  // HOST PORT
  logic        host_req;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_strb;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [1:0]  host_resp;

  axi_lite_slave u_axi (
    .clk_axi      (clk_axi),
    .rst_n        (axi_rst_n),
    .core_rst_n   (axi_core_rst_n),
    .test_mode    (test_mode),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .host_req_q   (host_req),
    .host_write_q (host_write),
    .host_addr_q  (host_addr),
    .host_wdata_q (host_wdata),
    .host_strb_q  (host_strb),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .host_resp    (host_resp)
  );

  // REGISTER FILE
  logic [3:0]  branch_enable;
  logic        tdd_enable;
  logic [15:0] tdd_pattern;
  logic [3:0]  tdd_last_slot;
  logic [7:0]  xbar_sel;
  logic [6:0]  region_force;
  logic [3:0]  slot_index;
  logic        downlink;
  logic [6:0]  region_enable;
  logic [3:0]  transmits;
  logic [3:0]  flushing;
  logic [3:0]  enable_applied;
  logic [3:0]  boundary_edge;
  logic [3:0]  offset_edge;
  logic [3:0]  dac_idle_req;
  logic        load_request;
  logic [2:0]  load_set;
  logic [3:0]  load_mask;
  logic        load_pending;
  logic        load_running;
  logic        load_finished;
  logic        load_cut;
  logic        load_ignored;
  logic [7:0]  xbar_active;
  logic        cap_start;
  logic [1:0]  cap_branch;
  logic [11:0] cap_delay;
  logic        est_start;
  logic [1:0]  est_mode;
  logic [7:0]  est_lag;
  logic [2:0]  cap_code;
  logic [1:0]  cap_last_branch;
  logic        cap_refused;
  logic        orx_busy;
  logic [1:0]  est_code;
  logic        est_refused;
  logic [10:0] est_samples;
  logic [15:0] est_cycles;
  logic [3:0]  status_underrun;
  logic [3:0]  status_dac_rst;
  logic [3:0]  dac_reset_seen;
  logic [3:0]  underrun_seen;
  logic [3:0]  fifo_hold;
  logic [3:0]  dac_stopped;
  logic [15:0] fifo_offset;
  logic        table_req;
  logic        observe_req;
  logic        mem_write;
  logic [15:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_strb;
  logic        table_ack;
  logic [31:0] table_rdata;
  logic [1:0]  table_resp;
  logic        observe_ack;
  logic [31:0] observe_rdata;
  logic [1:0]  observe_resp;

  lemhi_regs u_regs (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .host_rst_n      (host_view_rst_n),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_strb       (host_strb),
    .host_ack_q      (host_ack),
    .host_rdata_q    (host_rdata),
    .host_resp_q     (host_resp),
    .branch_enable_q (branch_enable),
    .tdd_enable_q    (tdd_enable),
    .tdd_pattern_q   (tdd_pattern),
    .tdd_last_slot_q (tdd_last_slot),
    .xbar_sel_q      (xbar_sel),
    .region_force_q  (region_force),
    .slot_index      (slot_index),
    .downlink        (downlink),
    .region_enable   (region_enable),
    .transmits       (transmits),
    .dac_idle_req    (dac_idle_req),
    .load_request_q  (load_request),
    .load_set_q      (load_set),
    .load_mask_q     (load_mask),
    .load_pending    (load_pending),
    .load_running    (load_running),
    .load_finished   (load_finished),
    .load_cut        (load_cut),
    .load_ignored    (load_ignored),
    .xbar_active     (xbar_active),
    .cap_start_q     (cap_start),
    .cap_branch_q    (cap_branch),
    .cap_delay_q     (cap_delay),
    .est_start_q     (est_start),
    .est_mode_q      (est_mode),
    .est_lag_q       (est_lag),
    .cap_code        (cap_code),
    .cap_last_branch (cap_last_branch),
    .cap_refused     (cap_refused),
    .orx_busy        (orx_busy),
    .est_code        (est_code),
    .est_refused     (est_refused),
    .est_samples     (est_samples),
    .est_cycles      (est_cycles),
    .status_underrun (status_underrun),
    .dac_reset_seen  (dac_reset_seen),
    .underrun_seen   (underrun_seen),
    .fifo_hold       (fifo_hold),
    .dac_stopped     (dac_stopped),
    .fifo_offset_q   (fifo_offset),
    .table_req_q     (table_req),
    .observe_req_q   (observe_req),
    .mem_write_q     (mem_write),
    .mem_addr_q      (mem_addr),
    .mem_wdata_q     (mem_wdata),
    .mem_strb_q      (mem_strb),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .table_resp      (table_resp),
    .observe_ack     (observe_ack),
    .observe_rdata   (observe_rdata),
    .observe_resp    (observe_resp)
  );

  // CLOCK REGIONS
  logic [3:0] clk_branch;
  logic       clk_estimator;
  logic       clk_capture;
  logic       clk_loader;
  logic [3:0] load_work;
  logic       loader_work;
  logic       estimator_work;
  logic       capture_work;
  logic       stop_strobe;

  clock_regions u_regions (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tdd_strobe     (tdd_strobe),
    .tdd_enable     (tdd_enable),
    .tdd_pattern    (tdd_pattern),
    .tdd_last_slot  (tdd_last_slot),
    .branch_enable  (branch_enable),
    .region_force   (region_force),
    .load_work      (load_work),
    .estimator_work (estimator_work),
    .capture_work   (capture_work),
    .loader_work    (loader_work),
    .status_dac_rst (status_dac_rst),
    .clk_branch     (clk_branch),
    .clk_estimator  (clk_estimator),
    .clk_capture    (clk_capture),
    .clk_loader     (clk_loader),
    .region_en_q    (region_enable),
    .transmits_q    (transmits),
    .flushing       (flushing),
    .enable_q       (enable_applied),
    .boundary_edge  (boundary_edge),
    .offset_edge    (offset_edge),
    .dac_idle_req_q (dac_idle_req),
    .slot_index_q   (slot_index),
    .downlink_q     (downlink),
    .stop_strobe    (stop_strobe),
    .dac_reset_seen (dac_reset_seen)
  );

  // TABLE STORE AND LOADER
  logic [3:0]   tbl_wen;
  logic [1:0]   tbl_kind;
  logic [4:0]   tbl_addr;
  logic [127:0] tbl_wdata;
  logic [3:0]   cfg_mute;

  table_loader u_loader (
    .clk_core        (clk_core),
    .clk_loader      (clk_loader),
    .rst_n           (core_rst_n),
    .load_request    (load_request),
    .load_set        (load_set),
    .load_mask       (load_mask),
    .xbar_sel        (xbar_sel),
    .transmits       (transmits),
    .flushing        (flushing),
    .branch_clock_on (region_enable[3:0]),
    .load_pending_q  (load_pending),
    .load_running_q  (load_running),
    .load_finished   (load_finished),
    .load_cut        (load_cut),
    .load_ignored    (load_ignored),
    .xbar_active_q   (xbar_active),
    .cfg_mute_q      (cfg_mute),
    .load_work       (load_work),
    .loader_work     (loader_work),
    .mem_req         (table_req),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_strb        (mem_strb),
    .mem_ack_q       (table_ack),
    .mem_rdata_q     (table_rdata),
    .mem_resp_q      (table_resp),
    .tbl_wen_q       (tbl_wen),
    .tbl_kind_q      (tbl_kind),
    .tbl_addr_q      (tbl_addr),
    .tbl_wdata_q     (tbl_wdata)
  );

  // INGRESS AND CROSSBAR
  logic [127:0] tx_tdata;
  logic [3:0]   tx_tvalid;
  logic [127:0] smp_tdata;
  logic [3:0]   smp_tvalid;
  logic [19:0]  smp_tag;
  logic [23:0]  fifo_count_gray;
  logic [23:0]  fifo_bound;
  logic [7:0]   dac_tick_gray;
  logic [127:0] xbar_out_tdata;
  logic [3:0]   xbar_out_tvalid;
  logic [127:0] xbar_in_tdata;
  logic [3:0]   xbar_in_tvalid;

  assign tx_tdata  = {tx3_tdata, tx2_tdata, tx1_tdata, tx0_tdata};
  assign tx_tvalid = {tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid};

  for (genvar b = 0; b < 4; b++) begin : g_lane
    sample_ingress u_ingress (
      .clk_core       (clk_core),
      .clk            (clk_branch[b]),
      .rst_n          (core_rst_n),
      .transmits      (transmits[b]),
      .boundary_edge  (boundary_edge[b]),
      .offset_edge    (offset_edge[b]),
      .read_offset    (fifo_offset[4*b +: 4]),
      .dac_reset_seen (dac_reset_seen[b]),
      .underrun_seen  (underrun_seen[b]),
      .dac_tick_gray  (dac_tick_gray[2*b +: 2]),
      .tx_tdata       (tx_tdata[32*b +: 32]),
      .tx_tvalid      (tx_tvalid[b]),
      .smp_tdata      (smp_tdata[32*b +: 32]),
      .smp_tvalid     (smp_tvalid[b]),
      .smp_tag        (smp_tag[5*b +: 5]),
      .count_gray_q   (fifo_count_gray[6*b +: 6]),
      .bound_q        (fifo_bound[6*b +: 6]),
      .fifo_hold_q    (fifo_hold[b]),
      .dac_stopped_q  (dac_stopped[b])
    );

    xbar_select u_xbar (
      .source_tdata  (xbar_out_tdata),
      .source_tvalid (xbar_out_tvalid),
      .source_enable (enable_applied),
      .select        (xbar_active[2*b +: 2]),
      .tdata         (xbar_in_tdata[32*b +: 32]),
      .tvalid        (xbar_in_tvalid[b])
    );
  end

  // BRANCHES
  logic [127:0] act_tdata;
  logic [3:0]   act_tvalid;

  dpd_branch u_branch0 (
    .clk_core        (clk_branch[0]),
    .core_rst_n      (core_rst_n),
    .smp_tdata       (smp_tdata[31:0]),
    .smp_tvalid      (smp_tvalid[0]),
    .smp_tag         (smp_tag[4:0]),
    .xbar_out_tdata  (xbar_out_tdata[31:0]),
    .xbar_out_tvalid (xbar_out_tvalid[0]),
    .xbar_in_tdata   (xbar_in_tdata[31:0]),
    .xbar_in_tvalid  (xbar_in_tvalid[0]),
    .tbl_wen         (tbl_wen[0]),
    .tbl_kind        (tbl_kind),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata[31:0]),
    .cfg_mute        (cfg_mute[0]),
    .act_tdata       (act_tdata[31:0]),
    .act_tvalid      (act_tvalid[0]),
    .dac_idle_req    (dac_idle_req[0]),
    .fifo_count_gray (fifo_count_gray[5:0]),
    .fifo_bound      (fifo_bound[5:0]),
    .fifo_hold       (fifo_hold[0]),
    .dac_tick_gray   (dac_tick_gray[1:0]),
    .status_underrun (status_underrun[0]),
    .status_dac_rst  (status_dac_rst[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .clk_dac         (clk_dac0),
    .dac_rst_n       (rst_dac0_n),
    .dac_tdata       (dac0_tdata),
    .dac_tvalid      (dac0_tvalid)
  );

  dpd_branch u_branch1 (
    .clk_core        (clk_branch[1]),
    .core_rst_n      (core_rst_n),
    .smp_tdata       (smp_tdata[63:32]),
    .smp_tvalid      (smp_tvalid[1]),
    .smp_tag         (smp_tag[9:5]),
    .xbar_out_tdata  (xbar_out_tdata[63:32]),
    .xbar_out_tvalid (xbar_out_tvalid[1]),
    .xbar_in_tdata   (xbar_in_tdata[63:32]),
    .xbar_in_tvalid  (xbar_in_tvalid[1]),
    .tbl_wen         (tbl_wen[1]),
    .tbl_kind        (tbl_kind),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata[63:32]),
    .cfg_mute        (cfg_mute[1]),
    .act_tdata       (act_tdata[63:32]),
    .act_tvalid      (act_tvalid[1]),
    .dac_idle_req    (dac_idle_req[1]),
    .fifo_count_gray (fifo_count_gray[11:6]),
    .fifo_bound      (fifo_bound[11:6]),
    .fifo_hold       (fifo_hold[1]),
    .dac_tick_gray   (dac_tick_gray[3:2]),
    .status_underrun (status_underrun[1]),
    .status_dac_rst  (status_dac_rst[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .clk_dac         (clk_dac1),
    .dac_rst_n       (rst_dac1_n),
    .dac_tdata       (dac1_tdata),
    .dac_tvalid      (dac1_tvalid)
  );

  dpd_branch u_branch2 (
    .clk_core        (clk_branch[2]),
    .core_rst_n      (core_rst_n),
    .smp_tdata       (smp_tdata[95:64]),
    .smp_tvalid      (smp_tvalid[2]),
    .smp_tag         (smp_tag[14:10]),
    .xbar_out_tdata  (xbar_out_tdata[95:64]),
    .xbar_out_tvalid (xbar_out_tvalid[2]),
    .xbar_in_tdata   (xbar_in_tdata[95:64]),
    .xbar_in_tvalid  (xbar_in_tvalid[2]),
    .tbl_wen         (tbl_wen[2]),
    .tbl_kind        (tbl_kind),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata[95:64]),
    .cfg_mute        (cfg_mute[2]),
    .act_tdata       (act_tdata[95:64]),
    .act_tvalid      (act_tvalid[2]),
    .dac_idle_req    (dac_idle_req[2]),
    .fifo_count_gray (fifo_count_gray[17:12]),
    .fifo_bound      (fifo_bound[17:12]),
    .fifo_hold       (fifo_hold[2]),
    .dac_tick_gray   (dac_tick_gray[5:4]),
    .status_underrun (status_underrun[2]),
    .status_dac_rst  (status_dac_rst[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .clk_dac         (clk_dac2),
    .dac_rst_n       (rst_dac2_n),
    .dac_tdata       (dac2_tdata),
    .dac_tvalid      (dac2_tvalid)
  );

  dpd_branch u_branch3 (
    .clk_core        (clk_branch[3]),
    .core_rst_n      (core_rst_n),
    .smp_tdata       (smp_tdata[127:96]),
    .smp_tvalid      (smp_tvalid[3]),
    .smp_tag         (smp_tag[19:15]),
    .xbar_out_tdata  (xbar_out_tdata[127:96]),
    .xbar_out_tvalid (xbar_out_tvalid[3]),
    .xbar_in_tdata   (xbar_in_tdata[127:96]),
    .xbar_in_tvalid  (xbar_in_tvalid[3]),
    .tbl_wen         (tbl_wen[3]),
    .tbl_kind        (tbl_kind),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata[127:96]),
    .cfg_mute        (cfg_mute[3]),
    .act_tdata       (act_tdata[127:96]),
    .act_tvalid      (act_tvalid[3]),
    .dac_idle_req    (dac_idle_req[3]),
    .fifo_count_gray (fifo_count_gray[23:18]),
    .fifo_bound      (fifo_bound[23:18]),
    .fifo_hold       (fifo_hold[3]),
    .dac_tick_gray   (dac_tick_gray[7:6]),
    .status_underrun (status_underrun[3]),
    .status_dac_rst  (status_dac_rst[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .clk_dac         (clk_dac3),
    .dac_rst_n       (rst_dac3_n),
    .dac_tdata       (dac3_tdata),
    .dac_tvalid      (dac3_tvalid)
  );

  // CAPTURE AND ESTIMATOR
  lemhi_observe u_observe (
    .clk_core        (clk_core),
    .clk_cap         (clk_capture),
    .clk_est         (clk_estimator),
    .rst_n           (core_rst_n),
    .orx_view_rst_n  (orx_view_rst_n),
    .clk_orx         (clk_orx),
    .orx_rst_n       (orx_rst_n),
    .orx_data        (orx_data),
    .orx_sel         (orx_sel),
    .act_tdata       (act_tdata),
    .act_tvalid      (act_tvalid),
    .xbar_active     (xbar_active),
    .stop_strobe     (stop_strobe),
    .cap_start       (cap_start),
    .cap_branch      (cap_branch),
    .cap_delay       (cap_delay),
    .est_start       (est_start),
    .est_mode        (est_mode),
    .est_lag         (est_lag),
    .cap_code        (cap_code),
    .cap_last_branch (cap_last_branch),
    .cap_refused     (cap_refused),
    .orx_busy        (orx_busy),
    .est_code        (est_code),
    .est_refused     (est_refused),
    .est_samples     (est_samples),
    .est_cycles      (est_cycles),
    .mem_req         (observe_req),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_ack         (observe_ack),
    .mem_rdata       (observe_rdata),
    .mem_resp        (observe_resp),
    .work_cap        (capture_work),
    .work_est        (estimator_work)
  );

  // TEST
  // The top chains are stitched after synthesis.
  assign scan_out[10:8] = 3'b000;

endmodule
