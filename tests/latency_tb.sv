`timescale 1ns/1ps

module latency_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 0.888;
  localparam real DAC_PERIOD_NS  = 1.017;
  localparam real ORX_PERIOD_NS  = 2.034;
  localparam real SAMPLE_NS      = 0.2;          // after a clk_core rise, inside its high phase
  localparam real SETTLE_NS      = 0.1;
  localparam int  LIMIT          = 4;
  localparam int  WINDOW         = 8;
  localparam int  GUARD          = 8000;         // clk_core cycles for any wait

  // REGISTERS
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_TDD_PATTERN  = 16'h0008;
  localparam logic [15:0] ADDR_XBAR_SEL     = 16'h0010;
  localparam logic [15:0] ADDR_XBAR_ACTIVE  = 16'h0014;
  localparam logic [15:0] ADDR_REGION_FORCE = 16'h0018;
  localparam logic [15:0] ADDR_LOAD_CTRL    = 16'h0020;
  localparam logic [15:0] ADDR_LOAD_STATUS  = 16'h0024;
  localparam logic [15:0] ADDR_CAP_CTRL     = 16'h0028;
  localparam logic [15:0] ADDR_ACC          = 16'h1000;
  localparam logic [15:0] ADDR_TABLE        = 16'h4000;
  localparam logic [15:0] ADDR_CAP_ACT      = 16'h8000;
  localparam logic [15:0] ADDR_CAP_OBS      = 16'hA000;

  // Slots 0 to 9 are D U D D U D U D U D, slot i in bit i
  localparam logic [15:0] PATTERN = 16'h02AD;
  localparam int          SLOTS   = 10;

  localparam int REGION_LOADER = 6;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic [3:0]  clk_dac = 4'h0;
  logic        clk_orx = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_orx_n = 1'b0;
  logic [3:0]  rst_dac_n = 4'h0;
  logic [31:0] tx_tdata [4];
  logic [3:0]  tx_tvalid = 4'h0;
  logic        tdd_strobe = 1'b0;
  logic [15:0] axi_awaddr = 16'h0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0]  axi_wstrb = 4'h0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [15:0] axi_araddr = 16'h0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [1:0]  orx_sel;
  logic [31:0] dac_tdata [4];
  logic [3:0]  dac_tvalid;
  logic [10:0] scan_out;

  lemhi_dpd u_dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .clk_dac0    (clk_dac[0]),
    .clk_dac1    (clk_dac[1]),
    .clk_dac2    (clk_dac[2]),
    .clk_dac3    (clk_dac[3]),
    .clk_orx     (clk_orx),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rst_orx_n   (rst_orx_n),
    .rst_dac0_n  (rst_dac_n[0]),
    .rst_dac1_n  (rst_dac_n[1]),
    .rst_dac2_n  (rst_dac_n[2]),
    .rst_dac3_n  (rst_dac_n[3]),
    .tx0_tdata   (tx_tdata[0]),
    .tx0_tvalid  (tx_tvalid[0]),
    .tx1_tdata   (tx_tdata[1]),
    .tx1_tvalid  (tx_tvalid[1]),
    .tx2_tdata   (tx_tdata[2]),
    .tx2_tvalid  (tx_tvalid[2]),
    .tx3_tdata   (tx_tdata[3]),
    .tx3_tvalid  (tx_tvalid[3]),
    .tdd_strobe  (tdd_strobe),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .orx_data    (64'h0),
    .orx_sel     (orx_sel),
    .dac0_tdata  (dac_tdata[0]),
    .dac0_tvalid (dac_tvalid[0]),
    .dac1_tdata  (dac_tdata[1]),
    .dac1_tvalid (dac_tvalid[1]),
    .dac2_tdata  (dac_tdata[2]),
    .dac2_tvalid (dac_tvalid[2]),
    .dac3_tdata  (dac_tdata[3]),
    .dac3_tvalid (dac_tvalid[3]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (11'h0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // clk_axi is clk_core divided by 2 with rising edges aligned.
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_dac_clock
    initial begin
      #(0.13 * (b + 1));
      forever begin
        clk_dac[b] = 1'b1;
        #(DAC_PERIOD_NS / 2.0);
        clk_dac[b] = 1'b0;
        #(DAC_PERIOD_NS / 2.0);
      end
    end
  end

  initial begin
    #0.31;
    forever begin
      clk_orx = 1'b1;
      #(ORX_PERIOD_NS / 2.0);
      clk_orx = 1'b0;
      #(ORX_PERIOD_NS / 2.0);
    end
  end

  // INTERNAL STATE
  localparam int LOAD_PENDING = 0;
  localparam int LOAD_RUNNING = 1;
  localparam int LOADER_WORK  = 2;
  localparam int CAPTURE_WORK = 3;
  localparam int ORX_BUSY     = 4;

  logic [4:0] probe;

  assign probe = {u_dut.orx_busy, u_dut.capture_work, u_dut.loader_work, u_dut.load_running, u_dut.load_pending};

  // REGION CLOCK LOG
  // Bit r of each entry is high when region r's gated clock rose at that clk_core edge.
  logic [6:0] region_clock;
  bit   [6:0] region_log [int];
  bit   [4:0] work_log [int];
  int         edge_count = 0;

  assign region_clock = {u_dut.u_regions.u_cg_loader.gclk,
                         u_dut.u_regions.u_cg_capture.gclk,
                         u_dut.u_regions.u_cg_estimator.gclk,
                         u_dut.u_regions.u_cg_branch3.gclk,
                         u_dut.u_regions.u_cg_branch2.gclk,
                         u_dut.u_regions.u_cg_branch1.gclk,
                         u_dut.u_regions.u_cg_branch0.gclk};

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    #(SAMPLE_NS);
    region_log[edge_count] = region_clock;
    work_log[edge_count] = probe;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // RESULTS
  int failures = 0;

  task automatic fail(string message);
    $display("latency: FAIL %s", message);
    failures++;
  endtask

  // SAMPLE STREAM
  // Every port carries a valid sample in every cycle, so a destination always
  // takes its coupled input. Markers use a top byte that the stream never has.
  bit        marker_on = 1'b0;
  int        marker_source = 0;
  bit [31:0] marker_value = 32'h0;
  int        marker_edge = 0;
  bit [15:0] sample_count = 16'h0;

  initial begin
    for (int b = 0; b < 4; b++) tx_tdata[b] = 32'h0;
    forever begin
      @(negedge clk_core);
      sample_count++;
      for (int b = 0; b < 4; b++) begin
        tx_tdata[b] = {8'h10 + 8'(b), 8'h00, sample_count};
      end
      if (marker_on) begin
        tx_tdata[marker_source] = marker_value;
        marker_edge = edge_count + 1;
        marker_on = 1'b0;
      end
      tx_tvalid = 4'hF;
    end
  end

  // HOST PORT
  // One transfer at a time. Ready and valid are read just after a clk_axi rise
  // and the handshake completes at the next rise.
  bit host_busy = 1'b0;

  task automatic host_claim();
    while (host_busy) @(negedge clk_core);
    host_busy = 1'b1;
  endtask

  task automatic axi_edge();
    @(posedge clk_axi);
    #(SETTLE_NS);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    int  guard;
    bit  aw_fire;
    bit  w_fire;
    host_claim();
    axi_edge();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    guard = 0;
    while ((axi_awvalid || axi_wvalid) && guard < GUARD) begin
      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      axi_edge();
      if (aw_fire) axi_awvalid = 1'b0;
      if (w_fire) axi_wvalid = 1'b0;
      guard++;
    end
    while (!axi_bvalid && guard < GUARD) begin
      axi_edge();
      guard++;
    end
    axi_edge();
    if (guard >= GUARD) fail($sformatf("host write to %04h timed out", address));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    host_busy = 1'b0;
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    int guard;
    bit ar_fire;
    host_claim();
    axi_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    guard = 0;
    while (axi_arvalid && guard < GUARD) begin
      ar_fire = axi_arready;
      axi_edge();
      if (ar_fire) axi_arvalid = 1'b0;
      guard++;
    end
    while (!axi_rvalid && guard < GUARD) begin
      axi_edge();
      guard++;
    end
    data = axi_rdata;
    axi_edge();
    if (guard >= GUARD) fail($sformatf("host read of %04h timed out", address));
    axi_arvalid = 1'b0;
    host_busy = 1'b0;
  endtask

  // Background memory traffic, one access to each region's memory in turn
  bit host_stream_on = 1'b0;

  task automatic host_stream();
    logic [31:0] data;
    int turn;
    turn = 0;
    while (host_stream_on) begin
      case (turn % 5)
        0: host_read(ADDR_TABLE + 16'(4 * turn), data);
        1: host_read(ADDR_ACC, data);
        2: host_read(ADDR_CAP_ACT + 16'(4 * turn), data);
        3: host_write(ADDR_TABLE + 16'h0400, 32'h0000_4000);
        default: host_read(ADDR_CAP_OBS, data);
      endcase
      turn++;
    end
  endtask

  // WAITS ON INTERNAL STATE
  task automatic wait_for(input string what, input int index, input logic level);
    int guard;
    guard = 0;
    while (probe[index] !== level && guard < GUARD) begin
      @(negedge clk_core);
      guard++;
    end
    if (guard >= GUARD) fail($sformatf("%s never came", what));
  endtask

  // Returns once the region's clock has risen at the last edge
  task automatic wait_region_running(input string what, input int region);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_core);
      guard++;
    end while ((!region_log.exists(edge_count) || !region_log[edge_count][region]) && guard < GUARD);
    if (guard >= GUARD) fail($sformatf("%s never opened its region", what));
  endtask

  // STROBE LATENCY
  // Edge 0 registers the strobe. A stop is counted to the first edge missing
  // on a region that ran at edges -2 to 0, and a restore to the first edge
  // present on a region that was stopped at edges -3 to 0. A region kept
  // open by its own work has no restore to count and shows as "-".
  localparam int STEADY  = 0;
  localparam int STOP    = 1;
  localparam int RESTORE = 2;

  string region_name [7] = '{"branch0", "branch1", "branch2", "branch3", "estimator", "capture", "loader"};
  int    strobe_count [3] = '{-1, -1, -1};   // the one count every region must show, by kind
  bit    [6:0] measured [3] = '{7'h0, 7'h0, 7'h0};
  int    last_edge0 = 0;

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // The work that a case names must be in flight when the strobe is registered
  task automatic expect_work(input string label, input int index);
    if (!work_log[last_edge0][index]) fail($sformatf("%s: the work was not in flight at edge 0", label));
  endtask

  task automatic strobe(input int kind, input string label);
    int    edge0;
    int    count [7];
    bit    ran;
    string kind_name;
    string line;

    tdd_strobe = 1'b1;
    edge0 = edge_count + 1;
    last_edge0 = edge0;
    wait_core(2);
    tdd_strobe = 1'b0;
    while (edge_count < edge0 + WINDOW) @(negedge clk_core);

    for (int r = 0; r < 7; r++) begin
      count[r] = -1;
      ran = region_log[edge0 - 2][r] && region_log[edge0 - 1][r] && region_log[edge0][r];

      if (kind == STEADY) begin
        for (int e = 1; e <= WINDOW; e++) begin
          if (!region_log[edge0 + e][r]) fail($sformatf("%s, strobe into %s: edge %0d missing", region_name[r], label, e));
        end
      end else if (kind == STOP) begin
        if (!ran) fail($sformatf("%s, stop with %s: not running at edge 0", region_name[r], label));
        for (int e = WINDOW; e >= 1; e--) begin
          if (!region_log[edge0 + e][r]) count[r] = e;
        end
      end else if (stopped_at(edge0, r)) begin
        for (int e = WINDOW; e >= 1; e--) begin
          if (region_log[edge0 + e][r]) count[r] = e;
        end
      end
    end

    if (kind == STEADY) return;

    kind_name = kind == STOP ? "stop" : "restore";
    line = {"latency: ", pad(kind_name, 9), pad(label, 18)};
    for (int r = 0; r < 7; r++) begin
      if (kind == RESTORE && !stopped_at(edge0, r)) line = {line, $sformatf(" %9s", "-")};
      else if (count[r] < 0) line = {line, $sformatf(" %9s", "none")};
      else line = {line, $sformatf(" %9d", count[r])};
    end
    $display("%s", line);

    for (int r = 0; r < 7; r++) begin
      if (kind == RESTORE && !stopped_at(edge0, r)) continue;
      measured[kind][r] = 1'b1;
      if (count[r] < 0 || count[r] > LIMIT) begin
        fail($sformatf("%s, %s with %s: no %s edge within %0d cycles", region_name[r], kind_name, label,
                       kind == STOP ? "stopped" : "restored", LIMIT));
      end else if (strobe_count[kind] < 0) begin
        strobe_count[kind] = count[r];
      end else if (count[r] != strobe_count[kind]) begin
        fail($sformatf("%s, %s with %s: %0d cycles where other regions take %0d", region_name[r], kind_name, label,
                       count[r], strobe_count[kind]));
      end
    end
  endtask

  function automatic bit stopped_at(int edge0, int region);
    return !region_log[edge0 - 3][region] && !region_log[edge0 - 2][region] &&
           !region_log[edge0 - 1][region] && !region_log[edge0][region];
  endfunction

  // CROSSBAR LATENCY
  // Edge 0 registers the marker at the top's ingress register. The count runs
  // to the edge at which the destination's coupled-sample register holds it.
  int xbar_count = -1;

  function automatic logic [31:0] coupled_sample(int branch);
    case (branch)
      0: return u_dut.u_branch0.neighbour_2;
      1: return u_dut.u_branch1.neighbour_2;
      2: return u_dut.u_branch2.neighbour_2;
      default: return u_dut.u_branch3.neighbour_2;
    endcase
  endfunction

  task automatic apply_select(input logic [7:0] select);
    logic [31:0] data;
    int guard;

    host_write(ADDR_CTRL, 32'h0000_0000);
    host_write(ADDR_XBAR_SEL, {24'h0, select});
    host_write(ADDR_LOAD_CTRL, 32'h8000_00F0);
    guard = 0;
    do begin
      host_read(ADDR_LOAD_STATUS, data);
      guard++;
    end while (!data[2] && guard < 200);
    if (!data[2]) fail($sformatf("load for select %02h never finished", select));
    host_write(ADDR_LOAD_STATUS, 32'h0000_001C);

    host_read(ADDR_XBAR_ACTIVE, data);
    if (data[7:0] !== select) fail($sformatf("XBAR_ACTIVE is %02h after a load with select %02h", data[7:0], select));
    host_write(ADDR_CTRL, 32'h0000_000F);
    wait_core(24);
  endtask

  task automatic crossbar_pair(input int source, input int destination);
    int edge0;
    int count;
    logic [31:0] marker;

    marker = {8'hA5, 4'(source), 4'(destination), 16'h5A3C};
    marker_source = source;
    marker_value = marker;
    marker_on = 1'b1;
    while (marker_on) @(negedge clk_core);
    edge0 = marker_edge;

    count = -1;
    while (edge_count < edge0 + WINDOW) begin
      @(posedge clk_core);
      #(SAMPLE_NS);
      if (count < 0 && coupled_sample(destination) == marker) count = edge_count - edge0;
    end

    if (count < 0) begin
      $display("latency: crossbar %0d to %0d  none", source, destination);
      fail($sformatf("sample of branch %0d never reached branch %0d", source, destination));
      return;
    end
    $display("latency: crossbar %0d to %0d %5d", source, destination, count);
    if (count > LIMIT) begin
      fail($sformatf("branch %0d to branch %0d takes %0d cycles", source, destination, count));
    end else if (xbar_count < 0) begin
      xbar_count = count;
    end else if (count != xbar_count) begin
      fail($sformatf("branch %0d to branch %0d takes %0d cycles where other pairs take %0d", source, destination,
                     count, xbar_count));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    string heading;

    // Reset
    wait_core(16);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_orx_n = 1'b1;
    rst_dac_n = 4'hF;
    wait_core(16);

    // TDD setup
    host_write(ADDR_REGION_FORCE, 32'h0000_0000);
    host_write(ADDR_TDD_PATTERN, {12'h0, 4'(SLOTS - 1), PATTERN});
    host_write(ADDR_CTRL, 32'h0000_010F);
    wait_core(32);

    heading = {"latency: ", pad("strobe", 9), pad("work", 18)};
    for (int r = 0; r < 7; r++) heading = {heading, $sformatf(" %9s", region_name[r])};
    $display("%s", heading);

    // Slots without work
    strobe(STEADY, "slot 0");
    wait_core(40);
    strobe(STOP, "no work");
    wait_core(40);
    strobe(RESTORE, "no work");
    wait_core(40);
    strobe(STEADY, "slot 3");
    wait_core(40);

    // Load pending at the stop, running at the restore
    host_write(ADDR_LOAD_CTRL, 32'h8000_0010);
    wait_core(4);
    wait_for("pending load", LOAD_PENDING, 1'b1);
    if (probe[LOAD_RUNNING]) fail("the load of a transmitting branch started in a downlink slot");
    strobe(STOP, "load pending");
    expect_work("load pending", LOAD_PENDING);
    wait_for("load start", LOAD_RUNNING, 1'b1);
    wait_region_running("load", REGION_LOADER);
    wait_core(2);
    strobe(RESTORE, "load running");
    expect_work("load running", LOAD_RUNNING);
    wait_for("load end", LOAD_RUNNING, 1'b0);
    host_write(ADDR_LOAD_STATUS, 32'h0000_001C);
    wait_core(40);

    // Capture running at the stop and at the restore
    host_write(ADDR_CAP_CTRL, 32'h8000_0001);
    wait_for("capture", CAPTURE_WORK, 1'b1);
    wait_core(20);
    strobe(STOP, "capture running");
    expect_work("capture at the stop", CAPTURE_WORK);
    wait_for("observation side idle", ORX_BUSY, 1'b0);
    wait_core(40);
    host_write(ADDR_CAP_CTRL, 32'h8000_0002);
    wait_for("capture", CAPTURE_WORK, 1'b1);
    wait_core(8);
    strobe(RESTORE, "capture running");
    expect_work("capture at the restore", CAPTURE_WORK);
    wait_for("capture end", CAPTURE_WORK, 1'b0);
    wait_for("observation side idle", ORX_BUSY, 1'b0);
    wait_core(40);

    // Host memory accesses in flight
    host_stream_on = 1'b1;
    fork
      host_stream();
    join_none
    wait_core(60);
    wait_for("gap between host accesses", LOADER_WORK, 1'b0);
    wait_for("host access", LOADER_WORK, 1'b1);
    strobe(STOP, "host accesses");
    expect_work("host accesses", LOADER_WORK);
    wait_core(100);
    host_stream_on = 1'b0;
    wait_core(80);
    fork
      host_read(ADDR_TABLE, data);
    join_none
    wait_region_running("host table read", REGION_LOADER);
    strobe(RESTORE, "host table read");
    expect_work("host table read", LOADER_WORK);
    wait_core(80);

    for (int kind = STOP; kind <= RESTORE; kind++) begin
      for (int r = 0; r < 7; r++) begin
        if (!measured[kind][r]) fail($sformatf("no %s was counted on %s", kind == STOP ? "stop" : "restore", region_name[r]));
      end
    end

    // Crossbar, all twelve pairs in three rotations
    for (int shift = 1; shift < 4; shift++) begin
      logic [7:0] select;
      for (int d = 0; d < 4; d++) select[2*d +: 2] = 2'((d + shift) % 4);
      apply_select(select);
      for (int d = 0; d < 4; d++) begin
        crossbar_pair((d + shift) % 4, d);
        wait_core(8);
      end
    end

    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #(40000.0 * CORE_PERIOD_NS);
    fail("simulation ran out of time");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
