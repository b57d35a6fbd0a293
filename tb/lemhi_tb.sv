`timescale 1ns/10fs

module lemhi_tb;
  import lemhi_pkg::*;
  import lemhi_model_pkg::*;

  // TIMING
  localparam real DAC_PERIOD_NS  = 1.0172;
  localparam real ORX_PERIOD_NS  = 2.0344;          // twice the converter period, from the same reference
  localparam real SETTLE_NS      = 0.01;
  localparam int  NEVER          = 32'h3FFF_FFFF;
  localparam int  PIPELINE       = 9;               // port to FIFO write, clk_core edges
  localparam int  RESTART_EDGES  = 10;              // samples after a realignment that may be dropped
  localparam int  BOUNDARY_EDGES = 8;               // data offered outside a window
  localparam real LEARN_WINDOW_NS = 40.0;           // longest port-to-converter latency looked for

  // STIMULUS MODES
  localparam int VALID_LOCKED  = 0;
  localparam int VALID_SKEWED  = 1;
  localparam int DATA_RANDOM   = 0;
  localparam int DATA_MIXED    = 1;
  localparam int DATA_CORNERS  = 2;
  localparam int DATA_SMALL    = 3;
  localparam int DATA_ENVELOPE = 4;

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
  logic [63:0] orx_data = 64'h0;
  logic [1:0]  orx_sel;
  logic [31:0] dac_tdata [4];
  logic [3:0]  dac_tvalid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_in = 11'h0;
  logic [10:0] scan_out;

  initial begin
    for (int b = 0; b < 4; b++) tx_tdata[b] = 32'h0;
  end

  lemhi_dpd dut (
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
    .orx_data    (orx_data),
    .orx_sel     (orx_sel),
    .dac0_tdata  (dac_tdata[0]),
    .dac0_tvalid (dac_tvalid[0]),
    .dac1_tdata  (dac_tdata[1]),
    .dac1_tvalid (dac_tvalid[1]),
    .dac2_tdata  (dac_tdata[2]),
    .dac2_tvalid (dac_tvalid[2]),
    .dac3_tdata  (dac_tdata[3]),
    .dac3_tvalid (dac_tvalid[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // OPTIONS
  string test_name = "workload";
  real   period_ns = 0.8888;
  int    seed = 1;
  real   watchdog_ns = 200000.0;

  // RANDOM NUMBERS
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Part of a period after a falling edge, never half of it. A delay that ends on the rising
  // edge of the clock waited on makes Verilator 5.046 lose that edge.
  function automatic real edge_fraction();
    return (real'(random_range(5, 94)) + 0.5) / 100.0;
  endfunction

  // FAILURES
  int errors = 0;

  // A summary failure is printed even past the limit.
  function automatic void fail(string message, bit summary = 1'b0);
    errors++;
    if (errors <= 40 || summary) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 41) $display("ERROR further errors not printed");
  endfunction

  function automatic void check_word(string name, bit [31:0] got, bit [31:0] expected);
    if (got !== expected) fail($sformatf("%s is %08h, expected %08h", name, got, expected));
  endfunction

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6);
  endfunction

  // CLOCKS
  real      dac_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real      dac_pause_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  bit [3:0] dac_running = 4'hF;
  real      orx_phase = 0.3;
  bit       orx_running = 1'b1;
  real      orx_pause_ns = 0.0;

  task automatic run_core_clock();
    forever begin
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // Converter clock, stoppable and movable. A stopped clock rests low and resumes at once,
  // so it comes back at an arbitrary phase.
  task automatic run_dac_clock(int branch);
    #(dac_phase[branch]);
    forever begin
      wait (dac_running[branch]);
      if (dac_pause_ns[branch] > 0.0) begin
        #(dac_pause_ns[branch]);
        dac_pause_ns[branch] = 0.0;
      end
      clk_dac[branch] = 1'b1;
      #(DAC_PERIOD_NS / 2.0);
      clk_dac[branch] = 1'b0;
      #(DAC_PERIOD_NS / 2.0);
    end
  endtask

  // Receiver clock, stoppable and movable
  task automatic run_orx_clock();
    #(orx_phase);
    forever begin
      while (!orx_running) #(ORX_PERIOD_NS / 2.0);
      if (orx_pause_ns > 0.0) begin
        #(orx_pause_ns);
        orx_pause_ns = 0.0;
      end
      clk_orx = 1'b1;
      #(ORX_PERIOD_NS / 2.0);
      clk_orx = 1'b0;
      #(ORX_PERIOD_NS / 2.0);
    end
  endtask

  int core_edge = 0;
  int dac_edges [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) core_edge <= core_edge + 1;

  for (genvar b = 0; b < 4; b++) begin : g_dac_count
    always @(posedge clk_dac[b]) dac_edges[b] <= dac_edges[b] + 1;
  end

  // Time of the clk_core rising edge after which core_edge reads edge_number
  function automatic real edge_time_ns(int edge_number);
    return real'(edge_number - 1) * period_ns;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ns(real delay);
    real limit;
    limit = $realtime + delay;
    while ($realtime < limit) @(negedge clk_core);
  endtask

  // REFERENCE MODEL
  dpd_model       model = new();
  estimator_model estimator = new();
  converter_model converter = new();

  // SLOT STATE SEEN BY THE BENCH
  bit        tdd_enabled = 1'b0;
  bit [15:0] tdd_pattern = 16'hFFFF;
  int        tdd_length = 1;
  int        tdd_index = 0;
  bit        slot_downlink = 1'b1;
  bit [3:0]  branch_enable = 4'hF;
  bit [7:0]  xbar_shadow = XBAR_RESET;

  function automatic bit transmits(int branch);
    return slot_downlink && branch_enable[branch];
  endfunction

  // SAMPLE WINDOWS
  // A sample presented at edge e is taken when open_edge <= e <= close_edge. Samples in an
  // optional stretch may be taken or dropped by the block.
  bit [3:0]  stream_on = 4'h0;      // data offered; the valid cadence itself never stops
  int        data_mode = DATA_RANDOM;
  bit        present_outside = 1'b0;
  int        force_from = NEVER;
  int        force_to = NEVER;
  int        open_edge [4] = '{NEVER, NEVER, NEVER, NEVER};
  int        run_key [4] = '{0, 0, 0, 0};
  int        close_edge [4] = '{NEVER, NEVER, NEVER, NEVER};
  int        optional_until [4] = '{-1, -1, -1, -1};
  int        band_from [4] = '{NEVER, NEVER, NEVER, NEVER};
  int        band_to [4] = '{NEVER, NEVER, NEVER, NEVER};
  bit [3:0]  band_opening = 4'h0;
  bit [31:0] band_previous [4];
  bit [3:0]  mute_window = 4'h0;
  int        samples_outside [4] = '{0, 0, 0, 0};
  int        samples_taken [4] = '{0, 0, 0, 0};

  // The read offset is latched here, while the branch's ingress is still blocked.
  function automatic void open_window(int branch, int from_edge);
    open_edge[branch] = from_edge;
    close_edge[branch] = NEVER;
    run_key[branch] = from_edge;
    converter.start_run(branch);
  endfunction

  function automatic void close_window(int branch, int last_edge);
    if (close_edge[branch] > last_edge) close_edge[branch] = last_edge;
  endfunction

  function automatic bit window_open(int branch, int edge_number);
    return edge_number >= open_edge[branch] && edge_number <= close_edge[branch];
  endfunction

  // Nonzero data just outside a window, where the upstream's view of the slot may differ
  function automatic bit near_window(int branch, int edge_number);
    if (!present_outside) return 1'b0;
    if (close_edge[branch] != NEVER && edge_number > close_edge[branch]
        && edge_number <= close_edge[branch] + BOUNDARY_EDGES) return 1'b1;
    return open_edge[branch] != NEVER && edge_number < open_edge[branch]
           && edge_number >= open_edge[branch] - BOUNDARY_EDGES;
  endfunction

  function automatic bit in_band(int branch, int edge_number);
    return edge_number >= band_from[branch] && edge_number <= band_to[branch];
  endfunction

  function automatic bit [31:0] corner_sample();
    bit [31:0] pick;
    pick = random_word();
    return make_sample(pick[0] ? 32767 : -32768, pick[1] ? 32767 : -32768);
  endfunction

  // Full-scale envelope, random phase
  function automatic bit [31:0] envelope_sample();
    real phase;
    phase = real'(random_range(0, 65535)) * 6.283185307179586 / 65536.0;
    return make_sample($rtoi(32767.0 * $cos(phase)), $rtoi(32767.0 * $sin(phase)));
  endfunction

  function automatic bit [31:0] noise_sample();
    return make_sample(random_range(-64, 63), random_range(-64, 63));
  endfunction

  function automatic bit [31:0] next_sample();
    bit [31:0] word;
    int pick;
    word = random_word();
    case (data_mode)
      DATA_MIXED: begin
        pick = random_range(0, 15);
        if (pick == 0) word = 32'h0;
        else if (pick == 1) word = make_sample(random_range(-40, 40), random_range(-40, 40));
        else if (pick < 5) word = corner_sample();
      end
      DATA_CORNERS: word = corner_sample();
      DATA_SMALL: word = make_sample(random_range(-2048, 2047), random_range(-2048, 2047));
      DATA_ENVELOPE: word = (random_range(0, 7) == 0) ? corner_sample() : envelope_sample();
      default: ;
    endcase
    return word;
  endfunction

  // EXPECTED CONVERTER WORDS
  // Latency of a branch: the converter cycle that carries a sample (rising clk_dacN edges
  // since time 0) less the sample's tag (its count of txN_tvalid since time 0, plus
  // FIFO_OFFSET - 8). It holds from one realignment to the next, so the jitter of the valid
  // pattern never enters it.
  typedef struct packed {
    bit [31:0] value;
    bit [31:0] alternate;      // first sample of an uncertain run start, with the older previous sample
    int        edge_number;
    longint    time_fs;
    int        index;
    bit        optional;
    bit        alternate_ok;
    bit        mute_ok;
  } expect_t;

  expect_t   pending [4][int];            // taken and not yet due, by tag
  bit [31:0] tag_value [4][int];          // recent taken samples since the last realignment
  bit        stale_value [4][bit [31:0]]; // outputs written before the last realignment
  bit [31:0] history_value [4][$];
  int        history_edge [4][$];
  longint    history_time [4][$];
  bit [31:0] act_at [int];
  int        act_index [int];
  bit        act_loose [int];                // a sample that the block may or may not take
  bit [31:0] act_other [int];                // the other output it may give
  int        port_count [4] = '{0, 0, 0, 0};
  bit [3:0]  blocked = 4'h0;              // FIFO in reset or converter clock stopped

  // Tags of the latest run since the last realignment
  bit [3:0]  run_open = 4'h0;
  int        run_id [4] = '{-1, -1, -1, -1};
  int        run_first_tag [4] = '{0, 0, 0, 0};
  int        run_last_tag [4] = '{0, 0, 0, 0};

  function automatic int act_key(int branch, int edge_number);
    return edge_number * 4 + branch;
  endfunction

  function automatic void note_run_tag(int branch, int tag, int run);
    if (!run_open[branch] || run != run_id[branch]) begin
      run_open[branch] = 1'b1;
      run_id[branch] = run;
      run_first_tag[branch] = tag;
    end
    run_last_tag[branch] = tag;
  endfunction

  // A tag of the open run that no sample has reached yet
  function automatic bit ahead_of_run(int branch, int tag);
    return run_open[branch] && tag >= run_first_tag[branch] && tag > run_last_tag[branch];
  endfunction

  function automatic void expect_sample(int branch, bit [31:0] value, bit [31:0] alternate, int edge_number,
                                        int count, bit coupled_loose = 1'b0);
    expect_t item;
    int      tag;
    item.value = value;
    item.alternate = alternate;
    item.edge_number = edge_number;
    item.time_fs = now_fs();
    item.index = history_value[branch].size();
    item.optional = edge_number <= optional_until[branch] || in_band(branch, edge_number);
    item.alternate_ok = (band_opening[branch] && in_band(branch, edge_number)) || coupled_loose;
    item.mute_ok = mute_window[branch];
    history_value[branch].push_back(value);
    history_edge[branch].push_back(edge_number);
    history_time[branch].push_back(item.time_fs);
    act_at[act_key(branch, edge_number)] = value;
    act_index[act_key(branch, edge_number)] = item.index;
    if (item.optional) act_loose[act_key(branch, edge_number)] = 1'b1;
    if (item.alternate_ok) act_other[act_key(branch, edge_number)] = alternate;
    samples_taken[branch]++;
    tag = converter.tag(branch, count);
    fifo_word_written(branch, tag, edge_number);
    if (blocked[branch]) begin
      stale_value[branch][value] = 1'b1;
      return;
    end

    tag_value[branch][tag] = value;
    if (tag_value[branch].exists(tag - 256)) tag_value[branch].delete(tag - 256);
    note_run_tag(branch, tag, run_key[branch]);
    if (aligned[branch] && tag <= visited_tag[branch]) begin
      late_samples++;
      return;
    end
    if (pending[branch].exists(tag)) fail($sformatf("branch %0d has two samples with tag %0d", branch, tag));
    pending[branch][tag] = item;
  endfunction

  // SAMPLE DRIVER
  // The valid cadence runs from time 0 at the converter rate and never stops: the valid of sample
  // n goes out at the first clk_core edge after n converter periods, so it jitters by less than
  // one clk_core cycle. Where the bench offers no data the samples are zero.
  real cadence_skew [4] = '{0.0, 0.0, 0.0, 0.0};

  // Skewed valids differ between branches in some cycles, each still within one cycle of its cadence.
  function automatic void set_valid_mode(int mode);
    for (int b = 0; b < 4; b++) cadence_skew[b] = (mode == VALID_SKEWED) ? real'(b) * 0.28 * period_ns : 0.0;
  endfunction

  always @(negedge clk_core) begin : sample_driver
    int        e;
    real       edge_time;
    int        due;
    bit        forced;
    bit [3:0]  present;
    bit [3:0]  taken;
    bit [31:0] data [4];
    bit [31:0] coupled;
    bit [31:0] alternate;
    bit        loose;
    int        source;

    e = core_edge + 1;
    edge_time = $realtime + period_ns / 2.0;
    forced = e >= force_from && e <= force_to;
    for (int b = 0; b < 4; b++) begin
      due = (edge_time < cadence_skew[b]) ? 0 : $rtoi($floor((edge_time - cadence_skew[b]) / DAC_PERIOD_NS)) + 1;
      present[b] = port_count[b] < due || forced;
      taken[b] = present[b] && window_open(b, e);
      if (!present[b]) data[b] = random_word();
      else if (stream_on[b] && (taken[b] || near_window(b, e))) data[b] = next_sample();
      else data[b] = 32'h0;
      if (present[b] && !taken[b]) begin
        if (data[b] != 32'h0) samples_outside[b]++;
        run_open[b] = 1'b0;
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (!taken[b]) continue;
      source = model.source(b);
      coupled = taken[source] ? data[source] : 32'h0;
      alternate = model.output_after(b, data[b], band_previous[b], coupled);

      // A source in its own band may not take its sample, which then couples in as zero.
      loose = source != b && taken[source] && in_band(source, e) && !(band_opening[b] && in_band(b, e));
      if (loose) alternate = model.output_after(b, data[b], model.previous[b], 32'h0);
      expect_sample(b, model.predistort(b, data[b], coupled), alternate, e, port_count[b], loose);
    end

    for (int b = 0; b < 4; b++) begin
      if (present[b]) port_count[b]++;
      tx_tdata[b] = data[b];
    end
    tx_tvalid = present;
  end

  // RECEIVER LOOP
  // The receiver samples the PA of the branch on orx_sel twice a clk_orx cycle, loop_delay
  // converter periods after the converters sent what it sees. Each PA output carries its own
  // converter's word and the word of the neighbour that the crossbar couples into it.
  int         loop_delay = 40;
  real        out_time [4][$];
  bit [31:0]  out_value [4][$];
  int         out_tag [4][$];
  int         air_position [4] = '{0, 0, 0, 0};
  bit [31:0]  observed_value [$];
  int         observed_tag [$];
  int         observed_neighbour_tag [$];
  int         observed_branch [$];
  int         orx_sel_changes = 0;
  logic [1:0] orx_sel_seen = 2'b00;

  function automatic void set_loop_delay(int samples);
    loop_delay = samples;
  endfunction

  // Position of the converter word that a branch holds at time t, -1 before its first one
  function automatic int air_at(int branch, real t);
    if (out_time[branch].size() == 0) return -1;
    while (air_position[branch] > 0 && out_time[branch][air_position[branch]] > t) air_position[branch]--;
    while (air_position[branch] + 1 < out_time[branch].size() && out_time[branch][air_position[branch] + 1] <= t)
      air_position[branch]++;
    if (out_time[branch][air_position[branch]] > t) return -1;
    return air_position[branch];
  endfunction

  always @(negedge clk_orx) begin : observation_driver
    bit [31:0] word [2];
    bit [31:0] own;
    bit [31:0] leak;
    int        own_at;
    int        leak_at;
    int        selected;
    int        neighbour;
    real       t;

    selected = $isunknown(orx_sel) ? 0 : int'(orx_sel);
    neighbour = model.source(selected);
    if (orx_sel !== orx_sel_seen) orx_sel_changes++;
    orx_sel_seen = orx_sel;
    for (int k = 0; k < 2; k++) begin
      t = $realtime - ORX_PERIOD_NS / 2.0 * real'(1 - k) - real'(loop_delay) * DAC_PERIOD_NS;
      own_at = air_at(selected, t);
      leak_at = air_at(neighbour, t);
      own = (own_at < 0) ? 32'h0 : out_value[selected][own_at];
      leak = (leak_at < 0) ? 32'h0 : out_value[neighbour][leak_at];
      word[k] = loop_sample(own, leak, noise_sample());
      observed_value.push_back(word[k]);
      observed_tag.push_back((own_at < 0) ? -1 : out_tag[selected][own_at]);
      observed_neighbour_tag.push_back((leak_at < 0) ? -1 : out_tag[neighbour][leak_at]);
      observed_branch.push_back(selected);
    end
    orx_data = {word[1], word[0]};
  end

  // CONVERTER MONITORS
  bit [3:0]  judge_dac = 4'h0;
  bit [3:0]  dac_was_valid = 4'h0;
  bit [3:0]  mute_done = 4'h0;
  bit [3:0]  aligned = 4'h0;
  bit [3:0]  had_base = 4'h0;
  bit [3:0]  reset_grace = 4'h0;             // reset asserted, the FIFO not yet discarded
  bit [3:0]  fifo_timing_exempt = 4'h0;
  int        base [4] = '{0, 0, 0, 0};
  int        previous_base [4] = '{0, 0, 0, 0};
  int        visited_tag [4] = '{0, 0, 0, 0};
  int        muted_count [4] = '{0, 0, 0, 0};
  int        bench_gaps [4] = '{0, 0, 0, 0};      // underruns since the counters were cleared
  int        words_out [4] = '{0, 0, 0, 0};
  int        dropped = 0;
  int        unexpected = 0;
  int        optional_dropped = 0;
  int        late_samples = 0;
  int        learn_cycle [4][$];
  bit        learn_valid [4][$];
  bit [31:0] learn_data [4][$];
  int        learn_position [4][$];
  bit [3:0]  learn_let_go = 4'h0;

  // Run shifts against the latency found at the last realignment
  int        shift_low [4] = '{0, 0, 0, 0};
  int        shift_high [4] = '{0, 0, 0, 0};
  int        runs_seen [4] = '{0, 0, 0, 0};
  int        worst_spread = 0;
  int        watch_cycle [4] = '{0, 0, 0, 0};
  bit [31:0] watch_data [4][$];
  bit [3:0]  log_sent = 4'h0;
  int        sent_edges [4][$];

  function automatic int latency(int branch);
    return base[branch] + converter.run_delta[branch];
  endfunction

  function automatic void close_spread(int branch);
    if (runs_seen[branch] > 0 && shift_high[branch] - shift_low[branch] > worst_spread)
      worst_spread = shift_high[branch] - shift_low[branch];
    runs_seen[branch] = 0;
    shift_low[branch] = 0;
    shift_high[branch] = 0;
  endfunction

  function automatic int latency_spread();
    int spread;
    spread = worst_spread;
    for (int b = 0; b < 4; b++) begin
      if (runs_seen[b] > 0 && shift_high[b] - shift_low[b] > spread) spread = shift_high[b] - shift_low[b];
    end
    return spread;
  endfunction

  // FIFO reset or converter clock stopped: what the FIFO holds is never sent again.
  function automatic void realign_begin(int branch);
    if (aligned[branch]) previous_base[branch] = base[branch];
    close_spread(branch);
    aligned[branch] = 1'b0;
    blocked[branch] = 1'b1;
    optional_dropped += pending[branch].num();
    pending[branch].delete();
    stale_value[branch].delete();
    foreach (tag_value[branch][tag]) stale_value[branch][tag_value[branch][tag]] = 1'b1;
    tag_value[branch].delete();
    run_open[branch] = 1'b0;
    clear_learning(branch);
    learn_let_go[branch] = 1'b0;
  endfunction

  // First samples after the release may be dropped.
  function automatic void realign_end(int branch, int edge_number);
    blocked[branch] = 1'b0;
    if (optional_until[branch] < edge_number + RESTART_EDGES) optional_until[branch] = edge_number + RESTART_EDGES;
    converter.realign(branch);
  endfunction

  string STALE_TEXT = "a word written before the last realignment";
  string UNKNOWN_TEXT = "which matches no sample since";

  function automatic bit stale_word(int branch, bit [31:0] data);
    return data != 32'h0 && stale_value[branch].exists(data);
  endfunction

  function automatic bit word_fits(expect_t item, bit [31:0] data, bit muting);
    if (data == item.value) return 1'b1;
    if (item.alternate_ok && data == item.alternate) return 1'b1;
    return item.mute_ok && muting && data == 32'h0;
  endfunction

  function automatic string shift_note(int branch, int tag, bit [31:0] data);
    for (int j = -4; j <= 4; j++) begin
      if (j != 0 && tag_value[branch].exists(tag - j) && tag_value[branch][tag - j] == data)
        return $sformatf(", the word of tag %0d, %0d converter cycles off", tag - j, j);
    end
    return "";
  endfunction

  // One converter cycle of an aligned branch
  function automatic void check_cycle(int branch, int cycle, bit valid, bit [31:0] data, int position);
    expect_t item;
    int      tag;
    tag = cycle - base[branch];
    visited_tag[branch] = tag;
    if (valid) begin
      if (!pending[branch].exists(tag)) begin
        unexpected++;
        fail($sformatf("dac%0d sent %08h in converter cycle %0d with no sample due%s", branch, data, cycle,
                       stale_word(branch, data) ? {", ", STALE_TEXT} : shift_note(branch, tag, data)));
        return;
      end
      item = pending[branch][tag];
      pending[branch].delete(tag);
      if (!word_fits(item, data, !mute_done[branch])) begin
        fail($sformatf("dac%0d sent %08h in converter cycle %0d, expected %08h (presented at edge %0d)%s", branch,
                       data, cycle, item.value, item.edge_number, shift_note(branch, tag, data)));
      end else if (item.mute_ok && data == 32'h0 && item.value != 32'h0) muted_count[branch]++;
      else if (item.mute_ok && item.value != 32'h0) mute_done[branch] = 1'b1;
      words_out[branch]++;
      out_tag[branch][position] = item.index;
      fifo_word_read(branch, tag, item.edge_number, out_time[branch][position]);
      if (log_sent[branch]) sent_edges[branch].push_back(item.edge_number);
      return;
    end

    if (pending[branch].exists(tag)) begin
      item = pending[branch][tag];
      pending[branch].delete(tag);
      if (item.optional || reset_grace[branch]) begin
        optional_dropped++;
        return;
      end
      dropped++;
    end else if (!ahead_of_run(branch, tag) || reset_grace[branch]) return;
    bench_gaps[branch]++;
    fail($sformatf("dac%0d_tvalid low in converter cycle %0d inside a run (tag %0d)", branch, cycle, tag));
  endfunction

  // The first words after a realignment fix the branch's latency: the one base that fits every
  // word so far. Zero data fits many, so the oldest words are let go after a while, and the
  // samples that they carried go unchecked.
  function automatic void settle_alignment(int branch, int choice);
    int first_tag;
    int skipped [$];
    base[branch] = choice;
    aligned[branch] = 1'b1;
    first_tag = learn_cycle[branch][0] - choice;
    foreach (pending[branch][tag]) if (tag < first_tag) skipped.push_back(tag);
    foreach (skipped[i]) begin
      if (pending[branch][skipped[i]].optional || learn_let_go[branch]) optional_dropped++;
      else begin
        dropped++;
        fail($sformatf("dac%0d restarted after the sample presented at edge %0d, which was due", branch,
                       pending[branch][skipped[i]].edge_number));
      end
      pending[branch].delete(skipped[i]);
    end
    visited_tag[branch] = first_tag - 1;
    if (had_base[branch])
      $display("NOTE %0.3f ns: dac%0d aligned, latency %0d converter cycles, %0d against its last alignment",
               $realtime, branch, choice, choice - previous_base[branch]);
    else $display("NOTE %0.3f ns: dac%0d aligned, latency %0d converter cycles", $realtime, branch, choice);
    had_base[branch] = 1'b1;
    for (int i = 0; i < learn_cycle[branch].size(); i++)
      check_cycle(branch, learn_cycle[branch][i], learn_valid[branch][i], learn_data[branch][i],
                  learn_position[branch][i]);
    clear_learning(branch);
    learn_let_go[branch] = 1'b0;
  endfunction

  function automatic void clear_learning(int branch);
    learn_cycle[branch].delete();
    learn_valid[branch].delete();
    learn_data[branch].delete();
    learn_position[branch].delete();
  endfunction

  // Bases under which every buffered word is the sample of its tag. The first word's sample
  // was presented at most LEARN_WINDOW_NS before it was sent.
  function automatic void learn_candidates(int branch, ref int candidates [$]);
    int     first;
    int     start;
    int     tag;
    bit     fits;
    longint earliest;
    first = learn_cycle[branch][0];
    earliest = now_fs() - longint'((real'(learn_cycle[branch].size()) * DAC_PERIOD_NS + LEARN_WINDOW_NS) * 1.0e6);
    if (!pending[branch].last(start)) return;
    do begin
      if (pending[branch][start].time_fs < earliest) break;
      fits = 1'b1;
      for (int i = 0; i < learn_cycle[branch].size() && fits; i++) begin
        if (!learn_valid[branch][i]) continue;
        tag = start + learn_cycle[branch][i] - first;
        if (!pending[branch].exists(tag)) fits = 1'b0;
        else if (!word_fits(pending[branch][tag], learn_data[branch][i], 1'b1)) fits = 1'b0;
      end
      if (fits) candidates.push_back(first - start);
    end while (pending[branch].prev(start));
  endfunction

  // Samples that every candidate base has already passed
  function automatic void drop_passed(int branch, int limit_tag);
    int passed [$];
    foreach (pending[branch][tag]) begin
      if (tag > limit_tag) break;
      passed.push_back(tag);
    end
    foreach (passed[i]) pending[branch].delete(passed[i]);
    optional_dropped += passed.size();
  endfunction

  // A run that ends before its words tell one base from another leaves its samples unchecked.
  function automatic void forget_run(int branch);
    int candidates [$];
    int last_valid;
    int smallest;
    learn_candidates(branch, candidates);
    if (candidates.size() > 0) begin
      smallest = candidates[0];
      foreach (candidates[i]) if (candidates[i] < smallest) smallest = candidates[i];
      foreach (learn_valid[branch][i]) if (learn_valid[branch][i]) last_valid = learn_cycle[branch][i];
      drop_passed(branch, last_valid - smallest);
    end
    learn_let_go[branch] = 1'b1;
    clear_learning(branch);
  endfunction

  function automatic void learn_word(int branch, int cycle, bit valid, bit [31:0] data, int position);
    int candidates [$];
    int idle;
    int largest;
    if (!valid && learn_cycle[branch].size() == 0) return;
    learn_cycle[branch].push_back(cycle);
    learn_valid[branch].push_back(valid);
    learn_data[branch].push_back(data);
    learn_position[branch].push_back(position);
    if (!valid) begin
      idle = 0;
      for (int i = learn_valid[branch].size() - 1; i >= 0 && !learn_valid[branch][i]; i--) idle++;
      if (idle >= 8) forget_run(branch);
      return;
    end

    learn_candidates(branch, candidates);
    if (candidates.size() == 0) begin
      unexpected++;
      fail($sformatf("dac%0d sent %08h in converter cycle %0d after a realignment, %s", branch, learn_data[branch][0],
                     learn_cycle[branch][0], stale_word(branch, learn_data[branch][0]) ? STALE_TEXT : UNKNOWN_TEXT));
      clear_learning(branch);
      return;
    end
    if (candidates.size() > 1) begin
      if (learn_cycle[branch].size() >= 64) begin
        largest = candidates[0];
        foreach (candidates[i]) if (candidates[i] > largest) largest = candidates[i];
        while (learn_cycle[branch].size() > 32 || !learn_valid[branch][0]) begin
          void'(learn_cycle[branch].pop_front());
          void'(learn_valid[branch].pop_front());
          void'(learn_data[branch].pop_front());
          void'(learn_position[branch].pop_front());
        end
        drop_passed(branch, learn_cycle[branch][0] - largest - 1);
        learn_let_go[branch] = 1'b1;
      end
      return;
    end
    settle_alignment(branch, candidates[0]);
  endfunction

  // The first four words of every run give its shift against the branch's latency.
  function automatic void watch_run_start(int branch, int cycle, bit valid, bit [31:0] data);
    int  shift;
    int  tag;
    bit  fits;
    if (!valid) begin
      watch_data[branch].delete();
      return;
    end
    if (!dac_was_valid[branch]) begin
      watch_data[branch].delete();
      watch_cycle[branch] = cycle;
    end else if (watch_data[branch].size() == 0) return;
    watch_data[branch].push_back(data);
    if (watch_data[branch].size() < 4) return;
    if (aligned[branch]) begin
      for (int j = 0; j <= 8; j++) begin
        shift = (j % 2 == 0) ? j / 2 : -(j + 1) / 2;
        fits = 1'b1;
        for (int i = 0; i < 4 && fits; i++) begin
          tag = watch_cycle[branch] + i - base[branch] - shift;
          if (!tag_value[branch].exists(tag) || tag_value[branch][tag] != watch_data[branch][i]) fits = 1'b0;
        end
        if (fits) begin
          if (runs_seen[branch] == 0 || shift < shift_low[branch]) shift_low[branch] = shift;
          if (runs_seen[branch] == 0 || shift > shift_high[branch]) shift_high[branch] = shift;
          runs_seen[branch]++;
          if (shift != 0) begin
            $display("NOTE %0.3f ns: dac%0d run starts %0d converter cycles off its latency", $realtime, branch, shift);
          end
          break;
        end
      end
    end
    watch_data[branch].delete();
  endfunction

  // UNDERRUN AND REALIGNMENT WATCH
  // Where a branch may count underruns and realign at a time the bench cannot know, each low
  // cycle of the watch gives up the latency, and the words that follow find it again. Samples
  // taken from watch_from until shortly after the watch may be lost, earlier ones must still
  // be sent. Every underrun is a low cycle, so the low cycles seen bound the count from above.
  bit [3:0] realign_watch = 4'h0;
  int       watch_from [4] = '{0, 0, 0, 0};
  int       watch_lows [4] = '{0, 0, 0, 0};
  int       watch_base [4] = '{0, 0, 0, 0};

  function automatic void release_watched(int branch);
    foreach (pending[branch][tag]) begin
      if (pending[branch][tag].edge_number >= watch_from[branch]) pending[branch][tag].optional = 1'b1;
    end
    if (optional_until[branch] < core_edge + 2 * RESTART_EDGES) optional_until[branch] = core_edge + 2 * RESTART_EDGES;
  endfunction

  function automatic void relearn(int branch);
    previous_base[branch] = base[branch];
    close_spread(branch);
    aligned[branch] = 1'b0;
    clear_learning(branch);
    learn_let_go[branch] = 1'b0;
  endfunction

  function automatic void watch_dac(int branch);
    logic      valid;
    bit [31:0] data;
    int        cycle;
    int        position;

    valid = dac_tvalid[branch];
    data = dac_tdata[branch];
    cycle = dac_edges[branch];
    out_time[branch].push_back($realtime - DAC_PERIOD_NS / 2.0);
    out_value[branch].push_back((valid === 1'b1) ? data : 32'h0);
    out_tag[branch].push_back(-1);
    position = out_tag[branch].size() - 1;
    if (!judge_dac[branch]) begin
      dac_was_valid[branch] = 1'b0;
      return;
    end
    if (valid !== 1'b1 && valid !== 1'b0) begin
      fail($sformatf("dac%0d_tvalid is unknown", branch));
      return;
    end
    if (!valid && dac_tdata[branch] !== 32'h0)
      fail($sformatf("dac%0d_tdata is %h while tvalid is low", branch, dac_tdata[branch]));
    if (valid && $isunknown(dac_tdata[branch])) fail($sformatf("dac%0d_tdata is unknown", branch));

    watch_run_start(branch, cycle, valid, data);
    if (realign_watch[branch] && !valid) begin
      watch_lows[branch]++;
      release_watched(branch);
      if (aligned[branch]) relearn(branch);
    end
    if (aligned[branch]) check_cycle(branch, cycle, valid, data, position);
    else learn_word(branch, cycle, valid, data, position);
    dac_was_valid[branch] = valid;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_monitor
    always @(negedge clk_dac[b]) watch_dac(b);
  end

  function automatic int outstanding(int branch, int up_to_edge);
    int count;
    count = 0;
    foreach (pending[branch][tag]) begin
      if (!pending[branch][tag].optional && pending[branch][tag].edge_number <= up_to_edge) count++;
    end
    return count;
  endfunction

  // Every sample presented so far has been sent or judged.
  task automatic wait_drained(real timeout_ns);
    real limit;
    bit  busy;
    int  up_to;
    up_to = core_edge;
    limit = $realtime + timeout_ns;
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int b = 0; b < 4; b++) if (outstanding(b, up_to) > 0) busy = 1'b1;
    end while (busy && $realtime < limit);
    if (busy) begin
      for (int b = 0; b < 4; b++) begin
        if (outstanding(b, up_to) > 0)
          fail($sformatf("dac%0d still owes %0d samples presented by edge %0d", b, outstanding(b, up_to), up_to));
      end
    end
  endtask

  task automatic wait_aligned(int branch, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (!aligned[branch] && $realtime < limit) @(negedge clk_core);
    if (!aligned[branch]) fail($sformatf("dac%0d sent nothing to align on within %0.0f ns", branch, timeout_ns));
  endtask

  // FIFO WORD TIMING
  // Measured at the ports. A sample taken at edge e is written at edge e + 9, one edge later
  // when its region misses an edge on the way, and read at the clk_dac edge that loads it into
  // dac_tdata. Samples whose tags differ by 16 share a word. The read is judged against the
  // latest write time the sample can have and the next write against its earliest, so each
  // figure errs low by at most one clk_core cycle where the missed edge is not known exactly.
  int  write_edge [4][int];                 // tag of a sample written or in flight, its ingress edge
  int  missed_from [4][$];                  // edges at which the branch region may miss an edge
  int  missed_to [4][$];
  bit  read_waiting [4][16];                // word read, its next write not yet taken
  int  read_tag [4][16];
  real read_time [4][16];
  real read_after_write_min = 1.0e9;
  real run_end_read_after_write_min = 1.0e9;
  real read_before_write_min = 1.0e9;

  function automatic void note_missed_edge(int branch, int from_edge, int to_edge);
    missed_from[branch].push_back(from_edge);
    missed_to[branch].push_back(to_edge);
    while (missed_to[branch].size() > 0 && missed_to[branch][0] < core_edge - 200) begin
      void'(missed_from[branch].pop_front());
      void'(missed_to[branch].pop_front());
    end
  endfunction

  function automatic bit written_late(int branch, int edge_number);
    foreach (missed_from[branch][i]) begin
      if (missed_from[branch][i] <= edge_number + PIPELINE && missed_to[branch][i] > edge_number) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Samples taken before a core reset are not written, and S restarts, so words pair up anew.
  function automatic void forget_fifo_words();
    for (int b = 0; b < 4; b++) begin
      write_edge[b].delete();
      missed_from[b].delete();
      missed_to[b].delete();
      for (int i = 0; i < 16; i++) read_waiting[b][i] = 1'b0;
    end
  endfunction

  function automatic void check_rewrite(int branch, real read_at, real written_at, int tag);
    real distance;
    distance = (written_at - read_at) / DAC_PERIOD_NS;
    if (distance < read_before_write_min) read_before_write_min = distance;
    if (distance < WORD_DISTANCE_MIN)
      fail($sformatf("dac%0d word of tag %0d written again %0.2f converter cycles after its read", branch, tag,
                     distance));
  endfunction

  function automatic void fifo_word_written(int branch, int tag, int edge_number);
    int word;
    write_edge[branch][tag] = edge_number;
    if (write_edge[branch].exists(tag - 256)) write_edge[branch].delete(tag - 256);
    word = tag & 15;
    if (read_waiting[branch][word] && read_tag[branch][word] < tag) begin
      read_waiting[branch][word] = 1'b0;
      if (!fifo_timing_exempt[branch])
        check_rewrite(branch, read_time[branch][word], edge_time_ns(edge_number + PIPELINE), read_tag[branch][word]);
    end
  endfunction

  function automatic void fifo_word_read(int branch, int tag, int edge_number, real read_at);
    real written_at;
    real distance;
    bit  late;
    int  word;
    if (fifo_timing_exempt[branch]) return;
    late = written_late(branch, edge_number);
    written_at = edge_time_ns(edge_number + PIPELINE) + (late ? period_ns : 0.0);
    distance = (read_at - written_at) / DAC_PERIOD_NS;
    if (late && distance < run_end_read_after_write_min) run_end_read_after_write_min = distance;
    if (!late && distance < read_after_write_min) read_after_write_min = distance;
    if (distance < WORD_DISTANCE_MIN)
      fail($sformatf("dac%0d sent the word of tag %0d %0.2f converter cycles after its write%s", branch, tag, distance,
                     late ? ", among the last writes of a run" : ""));

    word = tag & 15;
    for (int k = 1; k <= 4; k++) begin
      if (write_edge[branch].exists(tag + 16 * k)) begin
        read_waiting[branch][word] = 1'b0;
        check_rewrite(branch, read_at, edge_time_ns(write_edge[branch][tag + 16 * k] + PIPELINE), tag);
        return;
      end
    end
    read_waiting[branch][word] = 1'b1;
    read_tag[branch][word] = tag;
    read_time[branch][word] = read_at;
  endfunction

  // HOST PORT
  bit axi_lock = 1'b0;
  bit axi_abort = 1'b0;
  int axi_timeout = 3000;
  int response_stall = 0;           // clk_axi cycles bready and rready stay low

  // IDLE CHANNEL VALUES
  // Address, data and strobes take a new value at every clk_core falling edge at which their
  // valid is low, so that the block must register them at the handshake. They have their own
  // generator, so that the numbers that the tests draw do not depend on them.
  bit [31:0] idle_state = 32'h6A09_E667;

  function automatic bit [31:0] idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  always @(negedge clk_core) begin
    if (!axi_awvalid) axi_awaddr = 16'(idle_word());
    if (!axi_wvalid) begin
      axi_wdata = idle_word();
      axi_wstrb = 4'(idle_word());
    end
    if (!axi_arvalid) axi_araddr = 16'(idle_word());
  end

  task automatic axi_tick();
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  // Callers are served in order, so a polling loop cannot starve background traffic.
  int ticket_next = 0;
  int ticket_served = 0;

  task automatic axi_acquire();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (ticket_served != ticket || axi_lock) @(negedge clk_core);
    axi_lock = 1'b1;
    ticket_served++;
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobes,
                           output bit [1:0] response, output bit answered);
    int guard;
    bit aw_fire;
    bit w_fire;
    int stall;
    bit [1:0] held;
    answered = 1'b0;
    response = 2'b00;
    guard = 0;
    axi_tick();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid) && !axi_abort && guard < axi_timeout) begin
      #(SETTLE_NS);
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      axi_tick();
      if (aw_fire) axi_awvalid = 1'b0;
      if (w_fire) axi_wvalid = 1'b0;
      guard++;
    end
    stall = response_stall;
    axi_bready = stall == 0;
    while (!answered && !axi_abort && guard < axi_timeout) begin
      #(SETTLE_NS);
      if (axi_bvalid === 1'b1) begin
        if (stall == response_stall) held = axi_bresp;
        else if (axi_bresp !== held) fail("bresp changed while bvalid waited for bready");
        if (stall > 0) stall--;
        else begin
          response = axi_bresp;
          answered = 1'b1;
          axi_bready = 1'b1;
        end
      end
      axi_tick();
      guard++;
    end
    axi_bready = 1'b1;
    if (guard >= axi_timeout) fail($sformatf("write to %04h timed out", address));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit answered);
    int guard;
    bit ar_fire;
    int stall;
    bit [33:0] held;
    answered = 1'b0;
    response = 2'b00;
    data = 32'h0;
    guard = 0;
    axi_tick();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arvalid && !axi_abort && guard < axi_timeout) begin
      #(SETTLE_NS);
      ar_fire = axi_arready === 1'b1;
      axi_tick();
      if (ar_fire) axi_arvalid = 1'b0;
      guard++;
    end
    stall = response_stall;
    axi_rready = stall == 0;
    while (!answered && !axi_abort && guard < axi_timeout) begin
      #(SETTLE_NS);
      if (axi_rvalid === 1'b1) begin
        if (stall == response_stall) held = {axi_rresp, axi_rdata};
        else if ({axi_rresp, axi_rdata} !== held) fail("read data changed while rvalid waited for rready");
        if (stall > 0) stall--;
        else begin
          data = axi_rdata;
          response = axi_rresp;
          answered = 1'b1;
          axi_rready = 1'b1;
        end
      end
      axi_tick();
      guard++;
    end
    axi_rready = 1'b1;
    if (guard >= axi_timeout) fail($sformatf("read of %04h timed out", address));
    axi_arvalid = 1'b0;
  endtask

  // One process drives the port and makes every check of a transfer, so the transfer
  // code is built once; callers post an operation and wait behind the lock.
  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_POLL  = 3;
  localparam int OP_RAW_WRITE = 4;
  localparam int OP_RAW_READ  = 5;

  int        request_op = OP_READ;
  bit [15:0] request_address = 16'h0;
  bit [31:0] request_data = 32'h0;
  bit [3:0]  request_strobes = 4'h0;
  bit [31:0] request_mask = 32'h0;
  bit [1:0]  request_response = RESP_OKAY;
  real       request_timeout = 0.0;
  bit [31:0] result_data = 32'h0;
  bit [1:0]  result_response = 2'b00;
  bit        result_answered = 1'b0;
  int        requests_posted = 0;
  int        requests_done = 0;

  task automatic engine_transfer(bit write);
    if (write) axi_write(request_address, request_data, request_strobes, result_response, result_answered);
    else axi_read(request_address, result_data, result_response, result_answered);
  endtask

  task automatic engine_step();
    bit [31:0] stored;
    bit        write;
    real       limit;
    write = request_op == OP_WRITE || request_op == OP_RAW_WRITE;
    limit = $realtime + request_timeout;
    do begin
      engine_transfer(write);
      if (request_op == OP_RAW_WRITE || request_op == OP_RAW_READ) return;
      if (!result_answered) begin
        fail($sformatf("%s %04h got no response", write ? "write to" : "read of", request_address));
        return;
      end
      if (result_response !== request_response) begin
        fail($sformatf("%s %04h answered %0d, expected %0d", write ? "write to" : "read of", request_address,
                       result_response, request_response));
        return;
      end
    end while (request_op == OP_POLL && (result_data & request_mask) != request_data && $realtime < limit);

    if (result_response != RESP_OKAY || !model.is_table(request_address)) ;
    else if (write) model.table_write(request_address, request_data, request_strobes);
    else if (model.table_read(request_address, stored))
      check_word($sformatf("table word %04h", request_address), result_data, stored);

    if (request_op == OP_CHECK && (result_data & request_mask) !== (request_data & request_mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", request_address, result_data,
                     request_data, request_mask));
    if (request_op == OP_POLL && (result_data & request_mask) != request_data)
      fail($sformatf("register %04h still %08h after %0.0f ns, waiting for %08h under %08h", request_address,
                     result_data, request_timeout, request_data, request_mask));
  endtask

  initial begin : host_engine
    forever begin
      while (requests_posted == requests_done) @(negedge clk_core);
      engine_step();
      requests_done++;
    end
  end

  task automatic host_op(int op, bit [15:0] address, bit [31:0] data, bit [3:0] strobes, bit [31:0] mask,
                         bit [1:0] expect_response, real timeout_ns);
    axi_acquire();
    request_op = op;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_mask = mask;
    request_response = expect_response;
    request_timeout = timeout_ns;
    requests_posted++;
    while (requests_done != requests_posted) @(negedge clk_core);
    axi_lock = 1'b0;
  endtask

  task automatic host_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             input bit [3:0] strobes, output bit [31:0] read_data, output bit [1:0] response,
                             output bit answered);
    host_op(write ? OP_RAW_WRITE : OP_RAW_READ, address, data, strobes, 32'h0, RESP_OKAY, 0.0);
    read_data = result_data;
    response = result_response;
    answered = result_answered;
  endtask

  task automatic host_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobes = 4'hF,
                            input bit [1:0] expect_response = RESP_OKAY);
    host_op(OP_WRITE, address, data, strobes, 32'h0, expect_response, 0.0);
  endtask

  task automatic host_read(input bit [15:0] address, output bit [31:0] data,
                           input bit [1:0] expect_response = RESP_OKAY);
    host_op(OP_READ, address, 32'h0, 4'h0, 32'h0, expect_response, 0.0);
    data = result_data;
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] mask, bit [31:0] value);
    host_op(OP_CHECK, address, value, 4'h0, mask, RESP_OKAY, 0.0);
  endtask

  task automatic poll(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value,
                      input real timeout_ns, output bit [31:0] data);
    host_op(OP_POLL, address, value, 4'h0, mask, RESP_OKAY, timeout_ns);
    data = result_data;
  endtask

  // RESETS

  function automatic void reset_bench_state();
    model.reset_core();
    converter.reset_core();
    tdd_enabled = 1'b0;
    tdd_pattern = 16'hFFFF;
    tdd_length = 1;
    tdd_index = 0;
    slot_downlink = 1'b1;
    branch_enable = 4'hF;
    xbar_shadow = XBAR_RESET;
    for (int b = 0; b < 4; b++) bench_gaps[b] = 0;
  endfunction

  // All domains at once. A moved phase shifts each converter clock while it is in reset.
  task automatic apply_reset(bit move_phases = 1'b0);
    judge_dac = 4'h0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_orx_n = 1'b0;
    rst_dac_n = 4'h0;
    for (int b = 0; b < 4; b++) realign_begin(b);
    if (move_phases) begin
      for (int b = 0; b < 4; b++) dac_pause_ns[b] = real'(random_range(5, 995)) / 1000.0 * DAC_PERIOD_NS;
    end
    wait_core(16);
    judge_dac = 4'hF;
    wait_core(8);
    reset_bench_state();
    forget_fifo_words();
    for (int b = 0; b < 4; b++) open_window(b, core_edge + 1);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_orx_n = 1'b1;
    rst_dac_n = 4'hF;
    for (int b = 0; b < 4; b++) realign_end(b, core_edge + 1);
    wait_core(8);
  endtask

  // Ready must stay low until the first clk_axi edge two full periods after the release, and
  // be high from that edge on. The release is never aligned to a clk_axi edge here.
  real last_axi_edge = 0.0;

  always @(posedge clk_axi) last_axi_edge = $realtime;

  task automatic check_ready_after_release(string name);
    real released;
    bit  due;
    released = $realtime;
    do begin
      axi_tick();
      #(SETTLE_NS);
      due = last_axi_edge >= released + 2.0 * 2.0 * period_ns;
      if (!due && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail($sformatf("AXI ready %0.2f ns after %s release", last_axi_edge - released, name));
      if (due && axi_awready !== 1'b1 && axi_wready !== 1'b1 && axi_arready !== 1'b1)
        fail($sformatf("AXI ready still low %0.2f ns after %s release", last_axi_edge - released, name));
    end while (!due);
  endtask

  // SLOT CONTROL
  // Two changes of one branch's transmit state, and two strobes, must be at least
  // STROBE_SPACING cycles apart. A test that breaks the rule on purpose sets close_strobes.
  bit       close_strobes = 1'b0;
  int       last_strobe_edge = -NEVER;
  int       last_change_edge [4] = '{-NEVER, -NEVER, -NEVER, -NEVER};
  int       last_stop_edge [4] = '{-NEVER, -NEVER, -NEVER, -NEVER};
  bit [3:0] clock_kept = 4'h0;                // a running load keeps these region clocks on
  bit [3:0] enable_waiting = 4'h0;            // set in a downlink slot, applied at the next strobe

  // Samples of a run that is about to end and began less than STROBE_SPACING cycles ago may be lost.
  function automatic void release_short_run(int branch);
    foreach (pending[branch][tag]) begin
      if (pending[branch][tag].edge_number >= open_edge[branch]) pending[branch][tag].optional = 1'b1;
    end
    band_from[branch] = open_edge[branch];
    band_to[branch] = core_edge + 2;
    band_opening[branch] = 1'b0;
  endfunction

  task automatic strobe(output int strobe_edge);
    bit [3:0] was_transmitting;
    @(negedge clk_core);
    strobe_edge = core_edge + 1;
    if (!close_strobes && strobe_edge - last_strobe_edge < STROBE_SPACING)
      fail($sformatf("bench: strobe %0d cycles after the last one", strobe_edge - last_strobe_edge));
    for (int b = 0; b < 4; b++) was_transmitting[b] = transmits(b);
    branch_enable |= enable_waiting;
    enable_waiting = 4'h0;
    if (tdd_enabled) begin
      slot_downlink = tdd_pattern[tdd_index];
      tdd_index = (tdd_index + 1 >= tdd_length) ? 0 : tdd_index + 1;
    end

    // A restored branch takes samples from edge 3, or from edge 2 when a load or its flush keeps
    // its region clock running. Where the flush may or may not still run, edge 2 is left open.
    for (int b = 0; b < 4; b++) begin
      if (was_transmitting[b] == transmits(b)) continue;
      if (!close_strobes && strobe_edge + 2 - last_change_edge[b] < STROBE_SPACING)
        fail($sformatf("bench: branch %0d changes transmit state %0d cycles after its last change", b,
                       strobe_edge + 2 - last_change_edge[b]));
      if (was_transmitting[b]) begin
        if (strobe_edge - open_edge[b] < STROBE_SPACING) release_short_run(b);
        close_window(b, strobe_edge + 1);
        note_missed_edge(b, strobe_edge + 3, strobe_edge + 3);
        last_stop_edge[b] = strobe_edge;
      end else if (clock_kept[b]) begin
        open_window(b, strobe_edge + 2);
      end else if (strobe_edge - last_stop_edge[b] < 20) begin
        open_window(b, strobe_edge + 2);
        band_from[b] = strobe_edge + 2;
        band_to[b] = strobe_edge + 3;
        band_opening[b] = 1'b1;
        band_previous[b] = model.previous[b];
      end else begin
        open_window(b, strobe_edge + 3);
      end
      last_change_edge[b] = strobe_edge + 2;
    end
    last_strobe_edge = strobe_edge;
    tdd_strobe = 1'b1;
    @(negedge clk_core);
    tdd_strobe = 1'b0;
  endtask

  task automatic to_uplink();
    int strobe_edge;
    for (int i = 0; i < tdd_length && slot_downlink; i++) begin
      if (i > 0) wait_core(STROBE_SPACING);
      strobe(strobe_edge);
    end
    if (slot_downlink) fail("the slot pattern gave no uplink slot");
  endtask

  task automatic to_downlink();
    int strobe_edge;
    for (int i = 0; i < tdd_length && !slot_downlink; i++) begin
      if (i > 0) wait_core(STROBE_SPACING);
      strobe(strobe_edge);
    end
    if (!slot_downlink) fail("the slot pattern gave no downlink slot");
  endtask

  // Valid forced at the edges that a stop or a restore decides. One forced valid moves a sample
  // by at most one cycle, which the cadence rule allows.
  task automatic strobe_forced(output int strobe_edge);
    force_from = core_edge + 2;
    force_to = core_edge + 4;
    strobe(strobe_edge);
  endtask

  task automatic configure_tdd(bit [15:0] pattern, int length);
    host_write(ADDR_TDD_PATTERN, {12'h0, 4'(length - 1), pattern});
    tdd_pattern = pattern;
    tdd_length = length;
  endtask

  // Enables change at an unknown cycle of the register write. The data pauses around it, and
  // the samples presented during the write may be taken or not by a branch that starts or
  // stops. The first one taken by a starting branch follows the last sample of its previous run.
  task automatic set_ctrl(bit [3:0] enables, bit tdd_on);
    bit [3:0] paused;
    bit [3:0] was_transmitting;
    bit [3:0] will_transmit;
    paused = stream_on;
    stream_on = 4'h0;
    wait_core(4);
    for (int b = 0; b < 4; b++) begin
      was_transmitting[b] = transmits(b);
      will_transmit[b] = enables[b] && (!tdd_on || slot_downlink);
      if (was_transmitting[b] != will_transmit[b])
        while (core_edge < last_change_edge[b] + STROBE_SPACING) @(negedge clk_core);
    end
    for (int b = 0; b < 4; b++) begin
      if (was_transmitting[b] == will_transmit[b]) continue;
      band_from[b] = core_edge + 1;
      band_to[b] = NEVER;
      band_opening[b] = will_transmit[b];
      band_previous[b] = model.previous[b];
      if (will_transmit[b]) open_window(b, core_edge + 1);
    end
    host_write(ADDR_CTRL, {23'h0, tdd_on, 4'h0, enables});
    branch_enable = enables;
    if (tdd_on && !tdd_enabled) tdd_index = 0;
    if (!tdd_on) slot_downlink = 1'b1;
    tdd_enabled = tdd_on;
    wait_core(4);
    for (int b = 0; b < 4; b++) begin
      if (was_transmitting[b] == will_transmit[b]) continue;
      if (!will_transmit[b]) begin
        close_window(b, core_edge);
        note_missed_edge(b, band_from[b], core_edge + 3);
      end
      band_to[b] = core_edge;
      last_change_edge[b] = core_edge;
    end
    wait_core(4);
    stream_on = paused;
  endtask

  // Two writes of CTRL in quick succession, each changing one branch's enable. The first takes
  // effect during its write and the second no earlier than STROBE_SPACING cycles after that. The
  // data pauses for the whole stretch, whose samples may be taken or not, and the samples
  // that the branch sent show how far apart the two changes came.
  task automatic toggle_enable(int branch);
    bit [3:0] paused;
    bit [3:0] flipped;
    bit       was_transmitting;
    int       from;
    int       last_before;
    int       first_after;
    int       first_sent;
    int       last_sent;
    int       sent;
    paused = stream_on;
    stream_on = 4'h0;
    wait_core(4);
    while (core_edge < last_change_edge[branch] + STROBE_SPACING) @(negedge clk_core);
    was_transmitting = transmits(branch);
    from = core_edge + 1;
    band_from[branch] = from;
    band_to[branch] = NEVER;
    band_opening[branch] = 1'b0;
    if (!was_transmitting) open_window(branch, from);
    sent_edges[branch].delete();
    log_sent[branch] = 1'b1;
    flipped = branch_enable;
    flipped[branch] = !flipped[branch];
    host_write(ADDR_CTRL, {23'h0, tdd_enabled, 4'h0, flipped});
    host_write(ADDR_CTRL, {23'h0, tdd_enabled, 4'h0, branch_enable});
    wait_core(STROBE_SPACING + 16);
    band_to[branch] = core_edge;
    if (!was_transmitting) close_window(branch, core_edge);
    note_missed_edge(branch, from, core_edge + 3);
    last_change_edge[branch] = core_edge;
    wait_core(4);
    stream_on = paused;
    wait_drained(500.0);
    log_sent[branch] = 1'b0;

    // Sent samples of the stretch, by ingress edge
    sent_edges[branch].sort();
    sent = sent_edges[branch].size();
    if (was_transmitting) begin
      last_before = -NEVER;
      first_after = NEVER;
      for (int i = 0; i + 1 < sent; i++) begin
        if (sent_edges[branch][i + 1] - sent_edges[branch][i] > 2) begin
          last_before = sent_edges[branch][i];
          first_after = sent_edges[branch][i + 1];
          break;
        end
      end
      if (first_after == NEVER) fail($sformatf("branch %0d never stopped for the first of two enable writes", branch));
      else if (first_after - last_before <= STROBE_SPACING)
        fail($sformatf("branch %0d restarted %0d cycles after its last sample, the second write took effect early",
                       branch, first_after - last_before));
      else $display("NOTE branch %0d disabled and enabled again: %0d cycles between its runs", branch,
                    first_after - last_before);
    end else begin
      if (sent == 0) fail($sformatf("branch %0d never started for the first of two enable writes", branch));
      else begin
        first_sent = sent_edges[branch][0];
        last_sent = sent_edges[branch][sent - 1];
        if (last_sent - first_sent < STROBE_SPACING - 4)
          fail($sformatf("branch %0d ran %0d cycles, the second write took effect early", branch,
                         last_sent - first_sent));
        else $display("NOTE branch %0d enabled and disabled again: a run of %0d cycles", branch, last_sent - first_sent);
      end
    end
  endtask

  task automatic set_xbar(bit [7:0] select);
    host_write(ADDR_XBAR_SEL, {24'h0, select});
    xbar_shadow = select;
  endtask

  // Read offsets, applied from each branch's next run
  task automatic set_offsets(bit [31:0] data, bit [3:0] strobes = 4'hF);
    host_write(ADDR_FIFO_OFFSET, data, strobes);
    converter.offset_write(data, strobes);
  endtask

  task automatic clear_fifo_status(bit [3:0] bits = 4'hF);
    host_write(ADDR_FIFO_STATUS, 32'(bits));
    converter.status_write(32'(bits), 4'hF);
  endtask

  // Sticky realignment bits and the stopped-clock bits
  task automatic check_fifo_status(bit [3:0] stopped = 4'h0);
    check_register(ADDR_FIFO_STATUS, 32'hFF, {24'h0, stopped, converter.realigned});
  endtask

  function automatic void watch_realign(int branch, int from_edge);
    realign_watch[branch] = 1'b1;
    watch_from[branch] = from_edge;
    watch_lows[branch] = 0;
    watch_base[branch] = base[branch];
  endfunction

  // The counter must have moved by at least at_least and by no more than the low cycles seen, and
  // a branch that counted an underrun has realigned.
  int watch_counted [4] = '{0, 0, 0, 0};

  task automatic end_watch(int branch, int at_least);
    bit [31:0] data;
    realign_watch[branch] = 1'b0;
    host_read(ADDR_UNDERRUNS + 16'(4 * branch), data);
    watch_counted[branch] = int'(data[15:0]) - bench_gaps[branch];
    if (watch_counted[branch] < at_least || watch_counted[branch] > watch_lows[branch])
      fail($sformatf("UNDERRUNS[%0d] moved by %0d, expected %0d to %0d", branch, watch_counted[branch], at_least,
                     watch_lows[branch]));
    bench_gaps[branch] = int'(data[15:0]);
    if (watch_counted[branch] > 0) converter.realign(branch);
  endtask

  // A branch that lost no converter edge keeps its latency unless it realigned, and then moves by
  // at most one sample.
  task automatic check_watch_step(int branch);
    int step;
    wait_aligned(branch, 2000.0);
    step = base[branch] - watch_base[branch];
    if (watch_counted[branch] > 0)
      $display("NOTE %0.3f ns: dac%0d counted %0d underruns and realigned, latency moved by %0d", $realtime, branch,
               watch_counted[branch], step);
    if (watch_counted[branch] == 0 && step != 0)
      fail($sformatf("dac%0d moved by %0d converter cycles with no realignment", branch, step));
    if (step > 1 || step < -1) fail($sformatf("dac%0d moved by %0d converter cycles at its realignment", branch, step));
  endtask

  // TABLES AND LOADS
  localparam int GAINS_RANDOM = 0;
  localparam int GAINS_STRONG = 1;

  function automatic bit [31:0] gain_value(int style, int kind, int entry, int branch);
    int re;
    int im;
    if (kind == 0) begin
      re = 16384 + random_range(-4096, 4096);
      im = random_range(-4096, 4096);
    end else if (kind == 1) begin
      re = random_range(-2048, 2048);
      im = random_range(-2048, 2048);
    end else begin
      re = random_range(-4096, 4096);
      im = random_range(-4096, 4096);
    end
    if (style == GAINS_STRONG) begin
      re = re * 3;
      im = im * 3;
    end
    // Saturating top entries, marked entry 0
    if (entry >= TABLE_DEPTH - 2 && kind == 0) begin
      re = random_range(28000, 32767);
      im = random_range(-12000, 12000);
    end
    if (entry >= TABLE_DEPTH - 2 && kind == 1) begin
      re = random_range(-20000, -12000);
      im = random_range(-6000, 6000);
    end
    if (entry == 0 && kind == 0) begin
      re = 8192 + branch;
      im = -3000;
    end
    if (re > 32767) re = 32767;
    if (re < -32768) re = -32768;
    if (im > 32767) im = 32767;
    if (im < -32768) im = -32768;
    return make_sample(re, im);
  endfunction

  // Entries at or above TABLE_DEPTH are written only where the test shows that no load uses them.
  task automatic write_set(int set, bit [3:0] mask, int style, int rows = TABLE_DEPTH);
    for (int k = 0; k < KINDS; k++) begin
      for (int e = 0; e < rows; e++) begin
        for (int b = 0; b < 4; b++) begin
          if (mask[b]) host_write(table_address(k, set, e, b), gain_value(style, k, e, b));
        end
      end
    end
  endtask

  task automatic request_load(int set, bit [3:0] mask);
    host_write(ADDR_LOAD_CTRL, 32'h8000_0000 | (32'(mask) << 4) | 32'(set));
  endtask

  task automatic apply_load(int set, bit [3:0] mask);
    if (!model.load(set, mask, xbar_shadow)) fail($sformatf("bench loads set %0d with entries never written", set));
  endtask

  task automatic wait_load_done(real timeout_ns);
    bit [31:0] status;
    poll(ADDR_LOAD_STATUS, 32'h4, 32'h4, timeout_ns, status);
    host_write(ADDR_LOAD_STATUS, 32'h4);
  endtask

  task automatic check_xbar_active();
    check_register(ADDR_XBAR_ACTIVE, 32'hFF, {24'h0, model.xbar_active});
  endtask

  // CAPTURE
  longint trigger_start_fs = 0;
  longint trigger_end_fs = 0;
  int     capture_lag = 0;
  int     neighbour_lag = 0;
  bit     neighbour_seen = 1'b0;

  function automatic int capture_delay(int delay_samples);
    return (delay_samples + 12) / 2 - 2;
  endfunction

  task automatic trigger_capture(int branch, bit [3:0] strobes = 4'hF);
    bit [31:0] status;
    trigger_start_fs = now_fs();
    host_write(ADDR_CAP_CTRL, 32'h8000_0000 | 32'(branch), strobes);
    trigger_end_fs = now_fs();
    orx_sel_changes = 0;
    host_read(ADDR_CAP_STATUS, status);
    if (status[2:0] != CAP_RUNNING) fail($sformatf("capture not running after its trigger, CAP_STATUS %08h", status));
    if (status[8]) fail("trigger refused with the capture side idle");
  endtask

  task automatic finish_capture(int branch, real timeout_ns);
    bit [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    do host_read(ADDR_CAP_STATUS, status);
    while (status[2:0] == CAP_RUNNING && $realtime < limit);
    if (status[2:0] != CAP_DONE) fail($sformatf("capture ended with CAP_STATUS %08h", status));
    if (int'(status[5:4]) != branch) fail($sformatf("CAP_STATUS names branch %0d, expected %0d", status[5:4], branch));
    if (orx_sel !== 2'(branch)) fail($sformatf("orx_sel is %0d during the capture of branch %0d", orx_sel, branch));
    if (orx_sel_changes > 1) fail($sformatf("orx_sel changed %0d times during one capture", orx_sel_changes));
  endtask

  function automatic int find_history(int branch, bit [31:0] word [4]);
    for (int i = history_value[branch].size() - 4; i >= 0; i--) begin
      if (history_value[branch][i] == word[0] && history_value[branch][i+1] == word[1]
          && history_value[branch][i+2] == word[2] && history_value[branch][i+3] == word[3]) return i;
    end
    return -1;
  endfunction

  function automatic int find_observation(bit [31:0] word [4]);
    for (int i = observed_value.size() - 4; i >= 0; i--) begin
      if (i % 2 != 0) continue;
      if (observed_value[i] == word[0] && observed_value[i+1] == word[1] && observed_value[i+2] == word[2]
          && observed_value[i+3] == word[3]) return i;
    end
    return -1;
  endfunction

  function automatic int find_tag(int branch, int index, int from, bit neighbour = 1'b0);
    for (int m = observed_value.size() - 1; m >= from && m >= 0; m--) begin
      if (observed_branch[m] != branch) continue;
      if ((neighbour ? observed_neighbour_tag[m] : observed_tag[m]) == index) return m;
    end
    return -NEVER;
  endfunction

  function automatic longint act_time_fs(int branch, int index);
    return history_time[branch][index] + longint'((real'(PIPELINE) + 0.5) * period_ns * 1.0e6);
  endfunction

  // Locating and checking a capture
  task automatic analyse_capture(int branch);
    bit [31:0] word [4];
    bit [31:0] data;
    int        source;
    int        first;
    int        observed_first;
    int        observed_at;
    int        key;
    int        neighbour_first;
    int        neighbour_index;
    int        neighbour_at;
    int        positions [16];

    source = model.source(branch);
    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_ACT + 16'(4 * i), word[i]);
    first = find_history(branch, word);
    if (first < 1 || first + CAPTURE_SAMPLES > history_value[branch].size()) begin
      fail($sformatf("captured u[0..3] = %08h %08h %08h %08h are not a run of 1024 outputs of branch %0d",
                     word[0], word[1], word[2], word[3], branch));
      return;
    end
    if (act_time_fs(branch, first) < trigger_start_fs)
      fail("capture starts with an output written before its trigger");
    if (act_time_fs(branch, first - 1) > trigger_end_fs + longint'(4.0 * period_ns * 1.0e6))
      fail("capture skipped outputs written after its trigger");

    neighbour_first = -1;
    neighbour_index = -1;
    for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
      estimator.u[n] = history_value[branch][first + n];
      key = act_key(source, history_edge[branch][first + n]);
      estimator.v[n] = act_at.exists(key) ? act_at[key] : 32'h0;
      if (neighbour_first < 0 && act_index.exists(key)) begin
        neighbour_first = n;
        neighbour_index = act_index[key];
      end
    end

    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_OBS + 16'(4 * i), word[i]);
    observed_first = find_observation(word);
    if (observed_first < 0 || observed_first + CAPTURE_SAMPLES > observed_value.size()) begin
      fail($sformatf("captured o[0..3] = %08h %08h %08h %08h were never sent on orx_data", word[0], word[1], word[2], word[3]));
      return;
    end
    for (int n = 0; n < CAPTURE_SAMPLES; n++) estimator.o[n] = observed_value[observed_first + n];

    observed_at = find_tag(branch, first, observed_first - 4 * CAPTURE_SAMPLES);
    if (observed_at == -NEVER) begin
      fail("the observation of u[0] is not in the observation log");
      return;
    end
    capture_lag = observed_at - observed_first;

    // Lag of the neighbour's part of the observation against its own capture
    neighbour_seen = 1'b0;
    if (neighbour_first >= 0) begin
      neighbour_at = find_tag(branch, neighbour_index, observed_first - 4 * CAPTURE_SAMPLES, 1'b1);
      if (neighbour_at != -NEVER) begin
        neighbour_lag = neighbour_at - observed_first - neighbour_first;
        neighbour_seen = 1'b1;
      end
    end

    positions = '{2, 3, 255, 256, 511, 512, 513, 767, 1021, 1022, 1023, 0, 0, 0, 0, 0};
    for (int i = 11; i < 16; i++) positions[i] = random_range(4, CAPTURE_SAMPLES - 1);
    foreach (positions[i]) begin
      host_read(ADDR_CAP_ACT + 16'(4 * positions[i]), data);
      check_word($sformatf("CAP_ACT[%0d]", positions[i]), data, estimator.u[positions[i]]);
      host_read(ADDR_CAP_NBR + 16'(4 * positions[i]), data);
      check_word($sformatf("CAP_NBR[%0d]", positions[i]), data, estimator.v[positions[i]]);
      host_read(ADDR_CAP_OBS + 16'(4 * positions[i]), data);
      check_word($sformatf("CAP_OBS[%0d]", positions[i]), data, estimator.o[positions[i]]);
    end
    host_read(ADDR_CAP_NBR, data);
    check_word("CAP_NBR[0]", data, estimator.v[0]);
    if (neighbour_seen)
      $display("NOTE %0.3f ns: capture of branch %0d, neighbour %0d, true lag %0d, neighbour's true lag %0d", $realtime,
               branch, source, capture_lag, neighbour_lag);
    else $display("NOTE %0.3f ns: capture of branch %0d, neighbour %0d, true lag %0d", $realtime, branch, source, capture_lag);
  endtask

  task automatic capture(int branch);
    trigger_capture(branch);
    finish_capture(branch, 8000.0);
    analyse_capture(branch);
  endtask

  // ESTIMATOR
  real    pass_cycles_per_sample = 0.0;
  int     pass_samples = 0;
  int     pass_cycles = 0;
  longint pass_start_fs = 0;
  longint pass_end_fs = 0;

  task automatic start_pass(int mode, int lag);
    bit [31:0] status;
    host_write(ADDR_EST_LAG, 32'(lag) & 32'hFF);
    pass_start_fs = now_fs();
    host_write(ADDR_EST_CTRL, 32'h8000_0000 | 32'(mode));
    host_read(ADDR_EST_STATUS, status);
    if (status[1:0] != 2'd1) fail($sformatf("pass not running after its start, EST_STATUS %08h", status));
    if (status[8]) fail("pass start refused");
  endtask

  // A stopping strobe during the pass costs the estimator one edge, which EST_CYCLES may count.
  task automatic finish_pass(int expected_samples, bit strobed);
    bit [31:0] status;
    bit [31:0] samples;
    bit [31:0] cycles;
    real limit;
    real elapsed;
    limit = $realtime + 12000.0;
    host_read(ADDR_EST_STATUS, status);
    while (status[1:0] != 2'd2 && $realtime < limit) begin
      wait_ns(100.0);
      host_read(ADDR_EST_STATUS, status);
    end
    pass_end_fs = now_fs();
    if (status[1:0] != 2'd2) fail($sformatf("pass did not finish, EST_STATUS %08h", status));
    host_read(ADDR_EST_SAMPLES, samples);
    host_read(ADDR_EST_CYCLES, cycles);
    pass_samples = int'(samples[10:0]);
    pass_cycles = int'(cycles[15:0]);
    if (pass_samples != expected_samples)
      fail($sformatf("EST_SAMPLES is %0d, expected %0d", pass_samples, expected_samples));
    if (!strobed) begin
      assert (pass_cycles == EST_TERMS * pass_samples)
      else fail($sformatf("EST_CYCLES %0d is not 9 x EST_SAMPLES %0d", pass_cycles, pass_samples));
    end else begin
      assert (pass_cycles == EST_TERMS * pass_samples || pass_cycles == EST_TERMS * pass_samples + 1)
      else fail($sformatf("EST_CYCLES %0d is not 9 x EST_SAMPLES %0d with one missed edge", pass_cycles, pass_samples));
      $display("NOTE pass cut by a stopping strobe counted %0d cycles for %0d samples", pass_cycles, pass_samples);
    end
    elapsed = real'(pass_end_fs - pass_start_fs) / 1.0e6 / period_ns;
    if (elapsed < real'(EST_TERMS * pass_samples))
      fail($sformatf("pass of %0d samples finished in %0.0f cycles", pass_samples, elapsed));
    if (pass_samples > 0) pass_cycles_per_sample = real'(pass_cycles) / real'(pass_samples);
  endtask

  task automatic read_term(int term, int bin, output int re, output int im);
    bit [31:0] data;
    host_read(acc_address(term, bin), data);
    re = int'(data);
    host_read(acc_address(term, bin) + 16'd4, data);
    im = int'(data);
  endtask

  task automatic check_term(int term, int bin);
    int re;
    int im;
    read_term(term, bin, re, im);
    if (re != estimator.acc_real[term][bin] || im != estimator.acc_imag[term][bin])
      fail($sformatf("accumulator term %0d bin %0d is (%0d, %0d), expected (%0d, %0d)", term, bin, re, im,
                     estimator.acc_real[term][bin], estimator.acc_imag[term][bin]));
  endtask

  task automatic lag_search(input int lag, output int peak_lag, input bit neighbour = 1'b0);
    int re [EST_TERMS];
    int im [EST_TERMS];
    start_pass(neighbour ? PASS_NEIGHBOUR : PASS_LAG, lag);
    estimator.lag_search(lag, neighbour);
    finish_pass(LAG_SAMPLES, 1'b0);
    for (int d = 0; d < EST_TERMS; d++) begin
      read_term(d, 0, re[d], im[d]);
      if (re[d] != estimator.acc_real[d][0] || im[d] != estimator.acc_imag[d][0])
        fail($sformatf("lag term %0d is (%0d, %0d), expected (%0d, %0d)", d, re[d], im[d], estimator.acc_real[d][0],
                       estimator.acc_imag[d][0]));
    end
    check_term(0, 1);
    check_term(8, TABLE_DEPTH - 1);
    peak_lag = lag + peak_term(re, im) - 4;
  endtask

  // Lag search from an offset
  task automatic search_and_check(int offset);
    int peak_lag;
    lag_search(capture_lag + offset, peak_lag);
    if (peak_lag != capture_lag)
      fail($sformatf("lag search peaks at %0d, the true lag is %0d", peak_lag, capture_lag));
  endtask

  // Neighbour lag less own lag on one capture, as the host reads it
  task automatic read_relative_lag(int branch, output int relative);
    int own_peak;
    int neighbour_peak;
    capture(branch);
    lag_search(capture_lag + random_range(-3, 3), own_peak);
    if (own_peak != capture_lag) fail($sformatf("lag search peaks at %0d, the true lag is %0d", own_peak, capture_lag));
    lag_search(own_peak, neighbour_peak, 1'b1);
    if (!neighbour_seen) fail($sformatf("the neighbour of branch %0d is not in the observation", branch));
    else if (neighbour_peak != neighbour_lag)
      fail($sformatf("neighbour lag search peaks at %0d, the neighbour's true lag is %0d", neighbour_peak, neighbour_lag));
    relative = neighbour_peak - own_peak;
  endtask

  task automatic check_all_terms();
    for (int t = 0; t < EST_TERMS; t++) begin
      for (int i = 0; i < TABLE_DEPTH; i++) check_term(t, i);
    end
  endtask

  task automatic check_some_terms(int bin_count);
    int bin;
    for (int k = 0; k < bin_count; k++) begin
      bin = (k == 0) ? TABLE_DEPTH - 1 : random_range(0, TABLE_DEPTH - 1);
      for (int t = 0; t < EST_TERMS; t++) check_term(t, bin);
    end
  endtask

  // ENDING A RUN
  // Each counter must hold exactly the underruns that the bench saw since it was cleared.
  task automatic check_underrun_counters(output int total);
    bit [31:0] data;
    total = 0;
    for (int b = 0; b < 4; b++) begin
      host_read(ADDR_UNDERRUNS + 16'(4 * b), data);
      total += int'(data[15:0]);
      if (int'(data[15:0]) != bench_gaps[b])
        fail($sformatf("UNDERRUNS[%0d] is %0d, the bench saw %0d underruns", b, data[15:0], bench_gaps[b]));
    end
  endtask

  task automatic print_spread();
    $display("FIGURE branch_latency_spread_cycles %0.2f", real'(latency_spread()));
    if (latency_spread() != 0)
      fail($sformatf("a branch moved by %0d converter cycles between runs", latency_spread()), 1'b1);
  endtask

  task automatic finish_run();
    int total;
    stream_on = 4'h0;
    wait_drained(3000.0);
    check_underrun_counters(total);
    print_spread();
    if (read_after_write_min < 1.0e8)
      $display("FIGURE fifo_read_after_write_min_cycles %0.2f", read_after_write_min);
    if (run_end_read_after_write_min < 1.0e8)
      $display("FIGURE fifo_run_end_read_after_write_min_cycles %0.2f", run_end_read_after_write_min);
    if (read_before_write_min < 1.0e8)
      $display("FIGURE fifo_read_before_write_min_cycles %0.2f", read_before_write_min);
    $display("NOTE words out %0d %0d %0d %0d, taken %0d %0d %0d %0d, %0d unchecked or dropped where allowed, %0d late",
             words_out[0], words_out[1], words_out[2], words_out[3], samples_taken[0], samples_taken[1],
             samples_taken[2], samples_taken[3], optional_dropped, late_samples);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // WORKLOAD RUN
  // Pattern DDU with equal slots. The uplink slot carries what one uplink slot may hold: the
  // load requested in the downlink, an estimation pass over the capture taken before it, and
  // host table writes and accumulator reads. A pass over 1,023 samples takes 9,207 cycles
  // (8.2 us), so a slot is 11 us.
  task automatic test_workload();
    real       slot_ns;
    real       start_ns;
    real       slot_start [4];
    int        slot_edge [4];
    real       uplink_from;
    real       uplink_to;
    real       fullload_from;
    real       fullload_to;
    int        total;
    int        peak_lag;
    real       load_done_ns;
    bit [31:0] status;

    slot_ns = 11000.0;
    set_loop_delay(48);
    data_mode = DATA_RANDOM;

    // Set 3 with branches disabled
    set_ctrl(4'h0, 1'b0);
    write_set(3, 4'hF, GAINS_RANDOM);
    set_xbar(8'h4E);
    request_load(3, 4'hF);
    wait_load_done(2000.0);
    apply_load(3, 4'hF);
    check_xbar_active();
    configure_tdd(16'b011, 3);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    set_ctrl(4'hF, 1'b1);
    stream_on = 4'hF;

    start_ns = $realtime + 20.0;
    for (int i = 0; i < 4; i++) slot_start[i] = start_ns + slot_ns * real'(i);
    fork
      begin : slots
        for (int i = 0; i < 4; i++) begin
          while ($realtime < slot_start[i]) @(negedge clk_core);
          strobe(slot_edge[i]);
        end
      end
    join_none

    // First downlink slot: set 5 written and its load requested
    while ($realtime < slot_start[0] + 100.0) @(negedge clk_core);
    write_set(5, 4'hF, GAINS_RANDOM);
    set_xbar(8'hB1);
    request_load(5, 4'hF);
    if ($realtime > slot_start[1] - 100.0) fail("table writes of the first slot ran into the second");

    // Second downlink slot, the full-load window: capture and both lag searches
    while ($realtime < slot_start[1] + 100.0) @(negedge clk_core);
    capture(1);
    search_and_check(random_range(-3, 3));
    lag_search(capture_lag, peak_lag, 1'b1);
    if (neighbour_seen && peak_lag != neighbour_lag)
      fail($sformatf("neighbour lag search peaks at %0d, the neighbour's true lag is %0d", peak_lag, neighbour_lag));
    host_read(ADDR_LOAD_STATUS, status);
    if (status[2]) fail("a load of enabled branches ran in a downlink slot");
    if (!status[0]) fail("the load requested in a downlink slot is not pending");
    if ($realtime > slot_start[2] - 100.0) fail("the capture and lag searches ran into the uplink slot");

    // Uplink slot: estimation pass, the load, table writes, accumulator reads
    while ($realtime < slot_start[2]) @(negedge clk_core);
    wait_core(4);
    start_pass(PASS_ESTIMATE, capture_lag);
    estimator.estimate(capture_lag);
    wait_load_done(1500.0);
    load_done_ns = $realtime;
    apply_load(5, 4'hF);
    check_xbar_active();
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < KINDS; k++) host_write(table_address(k, 6, e, e), gain_value(GAINS_RANDOM, k, e, e));
    end
    finish_pass(estimator.samples, 1'b0);
    check_some_terms(1);
    $display("NOTE uplink slot from %0.0f ns: load seen done at %0.0f ns, %s", slot_start[2], load_done_ns,
             $sformatf("estimation pass of %0d samples from %0.0f to %0.0f ns, host work done at %0.0f ns", pass_samples,
                       real'(pass_start_fs) / 1.0e6, real'(pass_end_fs) / 1.0e6, $realtime));
    if ($realtime > slot_start[3]) fail("the uplink slot's work ran past the restoring strobe");

    // Next downlink slot with set 5
    while ($realtime < slot_start[3] + 100.0) @(negedge clk_core);
    check_all_terms();
    while ($realtime < slot_start[3] + 6000.0) @(negedge clk_core);
    wait_drained(1000.0);

    uplink_from = edge_time_ns(slot_edge[2] + 3);
    uplink_to = edge_time_ns(slot_edge[3]);
    fullload_from = edge_time_ns(slot_edge[1]);
    fullload_to = edge_time_ns(slot_edge[2]);
    check_underrun_counters(total);
    $display("FIGURE dac_underruns %0d", total);
    $display("FIGURE dropped_samples %0d", dropped + unexpected);
    $display("FIGURE estimator_cycles_per_sample %0.3f", pass_cycles_per_sample);
    $display("FIGURE fullload_from_ns %0d", $rtoi(fullload_from));
    $display("FIGURE fullload_to_ns %0d", $rtoi(fullload_to));
    $display("FIGURE uplink_from_ns %0d", $rtoi(uplink_from));
    $display("FIGURE uplink_to_ns %0d", $rtoi(uplink_to));
  endtask

  // DATAPATH RUN
  task automatic test_datapath();
    bit [7:0] select;
    bit [7:0] shadow;
    set_ctrl(4'h0, 1'b0);
    data_mode = DATA_MIXED;
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    write_set(1, 4'hF, GAINS_RANDOM, SET_ROWS);

    // All twelve crossbar pairs
    for (int k = 1; k < 4; k++) begin
      for (int d = 0; d < 4; d++) select[2*d +: 2] = 2'((d + k) % 4);
      set_xbar(select);
      request_load(1, 4'hF);
      wait_load_done(2000.0);
      apply_load(1, 4'hF);
      check_xbar_active();
      set_valid_mode((k == 2) ? VALID_SKEWED : VALID_LOCKED);
      set_ctrl(4'hF, 1'b0);
      stream_on = 4'hF;
      wait_ns(700.0);
      if (k == 2) capture(0);
      stream_on = 4'h0;
      set_ctrl(4'h0, 1'b0);
      wait_drained(500.0);
    end
    set_valid_mode(VALID_LOCKED);

    // Immediate load of a disabled branch
    set_ctrl(4'h7, 1'b0);
    stream_on = 4'h7;
    write_set(2, 4'h8, GAINS_STRONG);
    shadow = random_word();
    shadow[7:6] = 2'd1;
    set_xbar(shadow);
    request_load(2, 4'h8);
    wait_load_done(2000.0);
    apply_load(2, 4'h8);
    check_xbar_active();
    wait_ns(300.0);
    stream_on = 4'h0;
    wait_drained(500.0);
    set_ctrl(4'hF, 1'b0);
    stream_on = 4'hF;
    wait_ns(700.0);

    for (int b = 0; b < 4; b++) begin
      if (model.index_hits[b][0] == 0 || model.index_hits[b][TABLE_DEPTH - 1] == 0)
        fail($sformatf("branch %0d never used table entry 0 or %0d", b, TABLE_DEPTH - 1));
    end
    if (model.clamp_high == 0 || model.clamp_low == 0) fail("the datapath run never saturated both ways");
  endtask

  // LOADS RUN
  task automatic test_loads();
    bit [31:0] status;
    bit [31:0] data;
    bit [1:0]  response;
    bit        answered;
    bit        refused;
    real       requested;
    real       finished;
    real       load_cycles;
    bit        running_seen;
    int        strobe_edge;
    bit [15:0] address;

    configure_tdd(16'b01, 2);
    set_ctrl(4'hB, 1'b1);
    strobe(strobe_edge);
    write_set(7, 4'h4, GAINS_RANDOM);
    write_set(6, 4'h4, GAINS_STRONG);
    write_set(4, 4'h1, GAINS_RANDOM);
    write_set(5, 4'h2, GAINS_STRONG);
    write_set(3, 4'h8, GAINS_RANDOM);
    for (int e = 0; e < 8; e++) host_write(table_address(0, 2, e, 3), random_word());
    stream_on = 4'hF;
    wait_ns(300.0);

    // Load time
    request_load(7, 4'h4);
    requested = $realtime;
    running_seen = 1'b0;
    do begin
      host_read(ADDR_LOAD_STATUS, status);
      if (status[1]) running_seen = 1'b1;
    end while (!status[2] && $realtime < requested + 2000.0);
    finished = $realtime;
    load_cycles = (finished - requested) / period_ns;
    if (!status[2]) fail("load of a disabled branch did not finish");
    if (!running_seen) fail("LOAD_STATUS never showed the load running");
    if (load_cycles < real'(3 * TABLE_DEPTH) || load_cycles > real'(3 * TABLE_DEPTH + 40))
      fail($sformatf("load took about %0.0f cycles, expected 3 x %0d", load_cycles, TABLE_DEPTH));
    $display("NOTE load of %0d entries seen done %0.0f cycles after its request", 3 * TABLE_DEPTH, load_cycles);
    apply_load(7, 4'h4);
    host_write(ADDR_LOAD_STATUS, 32'h0);
    check_register(ADDR_LOAD_STATUS, 32'h4, 32'h4);
    host_write(ADDR_LOAD_STATUS, 32'h1C, 4'hE);
    check_register(ADDR_LOAD_STATUS, 32'h4, 32'h4);
    host_write(ADDR_LOAD_STATUS, 32'h4);
    check_register(ADDR_LOAD_STATUS, 32'h1F, 32'h0);

    // Stop during a running load
    request_load(6, 4'h4);
    poll(ADDR_LOAD_STATUS, 32'h2, 32'h2, 500.0, status);
    strobe(strobe_edge);
    refused = 1'b0;
    for (int e = 0; e < 6; e++) begin
      address = table_address(0, 2, e, 3);
      host_access(1'b1, address, 32'h1234_0000 + 32'(e), 4'hF, data, response, answered);
      if (!answered) fail("table write during a load got no response");
      else if (response == RESP_SLVERR) refused = 1'b1;
      else if (response == RESP_OKAY) model.table_write(address, 32'h1234_0000 + 32'(e), 4'hF);
      else fail($sformatf("table write during a load answered %0d", response));
    end
    if (!refused) fail("no table write was refused while the load ran");
    wait_load_done(2000.0);
    apply_load(6, 4'h4);
    for (int e = 0; e < 6; e++) host_read(table_address(0, 2, e, 3), data);
    wait_drained(500.0);

    // Pending load, ignored request
    strobe(strobe_edge);
    wait_ns(200.0);
    set_xbar({xbar_shadow[7:2], 2'd3});
    request_load(4, 4'h1);
    wait_ns(600.0);
    check_register(ADDR_LOAD_STATUS, 32'h7, 32'h1);
    request_load(5, 4'h2);
    check_register(ADDR_LOAD_STATUS, 32'h17, 32'h11);
    host_write(ADDR_LOAD_STATUS, 32'h10, 4'hE);
    check_register(ADDR_LOAD_STATUS, 32'h17, 32'h11);
    host_write(ADDR_LOAD_STATUS, 32'h10);
    check_register(ADDR_LOAD_STATUS, 32'h17, 32'h1);

    // Accesses carried into uplink
    fork
      host_write(table_address(1, 2, 9, 0), 32'hCAFE_0009);
      begin
        wait_core(3);
        strobe(strobe_edge);
      end
    join
    wait_load_done(1500.0);
    apply_load(4, 4'h1);
    check_xbar_active();
    host_read(table_address(1, 2, 9, 0), data);
    host_read(acc_address(0, 0), data);
    wait_drained(500.0);
    wait_ns(300.0);
    check_register(ADDR_REGION_STATUS, 32'hFF7F, 32'hF000);

    // Restore during a load
    request_load(5, 4'h2);
    poll(ADDR_LOAD_STATUS, 32'h2, 32'h2, 500.0, status);
    apply_load(5, 4'h2);
    mute_window[1] = 1'b1;
    clock_kept = 4'h2;
    strobe(strobe_edge);
    clock_kept = 4'h0;
    set_xbar(8'h1B);
    wait_load_done(1000.0);
    check_xbar_active();
    check_register(ADDR_LOAD_STATUS, 32'h8, 32'h8);
    host_write(ADDR_LOAD_STATUS, 32'h8, 4'hE);
    check_register(ADDR_LOAD_STATUS, 32'h8, 32'h8);
    host_write(ADDR_LOAD_STATUS, 32'h8);
    check_register(ADDR_LOAD_STATUS, 32'h1F, 32'h0);
    wait_ns(200.0);
    mute_window[1] = 1'b0;
    wait_ns(300.0);
    if (muted_count[1] == 0) fail("branch 1 sent no zeros after a load cut by a restoring strobe");
    if (!mute_done[1]) fail("branch 1 stayed muted after the cut load");
    if (muted_count[1] > 3 * TABLE_DEPTH + 20) fail($sformatf("branch 1 sent %0d zeros after the cut load", muted_count[1]));

    // A table write racing the start of a pending load: either the load copies the new
    // entry, or the write is refused.
    request_load(3, 4'h8);
    wait_ns(300.0);
    fork
      begin
        host_access(1'b1, table_address(0, 3, 5, 3), 32'h0000_6000, 4'hF, data, response, answered);
        if (answered && response == RESP_OKAY) model.table_write(table_address(0, 3, 5, 3), 32'h0000_6000, 4'hF);
        else if (!answered || response != RESP_SLVERR) fail("table write racing a load answered wrongly");
      end
      begin
        wait_core(10);
        strobe(strobe_edge);
      end
    join
    wait_load_done(1500.0);
    apply_load(3, 4'h8);
    wait_drained(500.0);
    strobe(strobe_edge);
    wait_ns(800.0);
    strobe(strobe_edge);
    wait_drained(500.0);

    // Branch 2 with its second set
    set_ctrl(4'hF, 1'b1);
    strobe(strobe_edge);
    wait_ns(600.0);
    strobe(strobe_edge);
    wait_drained(500.0);
  endtask

  // CAPTURE RUN
  task automatic test_capture();
    bit [31:0] status;
    bit [31:0] data;
    int        lag_with_delay;
    int        delay;
    int        strobe_edge;

    set_loop_delay(400);
    delay = capture_delay(loop_delay);
    host_write(ADDR_CAP_DELAY, 32'(delay));
    stream_on = 4'hF;
    wait_ns(200.0);

    host_write(ADDR_EST_CTRL, 32'h8000_0001);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h100);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h0);

    // Requests during a capture
    trigger_capture(2);
    host_read(ADDR_CAP_ACT, data, RESP_SLVERR);
    host_write(ADDR_CAP_CTRL, 32'h8000_0001);
    check_register(ADDR_CAP_STATUS, 32'h107, 32'h101);
    host_write(ADDR_EST_CTRL, 32'h8000_0000);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h100);
    host_write(ADDR_CAP_CTRL, 32'h3);
    finish_capture(2, 8000.0);
    check_register(ADDR_CAP_CTRL, 32'h3, 32'h3);
    host_write(ADDR_CAP_STATUS, 32'h100, 4'hD);
    check_register(ADDR_CAP_STATUS, 32'h100, 32'h100);
    host_write(ADDR_CAP_STATUS, 32'h100);
    check_register(ADDR_CAP_STATUS, 32'h100, 32'h0);
    analyse_capture(2);
    lag_with_delay = capture_lag;
    if (capture_lag < -16 || capture_lag > 16)
      fail($sformatf("with CAP_DELAY %0d the lag is %0d, the delay does not cover the loop", delay, capture_lag));
    search_and_check(3);

    // Without the start delay the loop delay moves the lag by two samples a clk_orx cycle.
    host_write(ADDR_CAP_DELAY, 32'h0);
    trigger_capture(0, 4'h8);
    finish_capture(3, 8000.0);
    analyse_capture(3);
    if (capture_lag - lag_with_delay < 2 * delay - 5 || capture_lag - lag_with_delay > 2 * delay + 5)
      fail($sformatf("lag %0d without delay against %0d with %0d cycles of delay", capture_lag, lag_with_delay, delay));

    // Receiver clock phase moves
    host_write(ADDR_CAP_DELAY, 32'(delay));
    orx_pause_ns = 0.7 * ORX_PERIOD_NS;
    wait_ns(100.0);
    capture(0);
    search_and_check(-2);
    orx_pause_ns = 1.3 * ORX_PERIOD_NS;
    wait_ns(100.0);
    capture(0);
    search_and_check(4);

    // Capture cut by a strobe
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    strobe(strobe_edge);
    wait_ns(100.0);
    trigger_capture(1);
    wait_core(400);
    strobe(strobe_edge);
    poll(ADDR_CAP_STATUS, 32'h7, 32'(CAP_STROBE), 500.0, status);
    check_register(ADDR_CAP_STATUS, 32'h200, 32'h200);
    host_write(ADDR_CAP_CTRL, 32'h8000_0001);
    check_register(ADDR_CAP_STATUS, 32'h107, 32'h100 | CAP_STROBE);
    poll(ADDR_CAP_STATUS, 32'h200, 32'h0, 4000.0, status);
    host_write(ADDR_CAP_STATUS, 32'h100);
    strobe(strobe_edge);
    wait_ns(100.0);
    capture(1);

    // Receiver clock stopped
    orx_running = 1'b0;
    trigger_capture(2);
    poll(ADDR_CAP_STATUS, 32'h7, 32'(CAP_TIMEOUT), 6000.0, status);
    if (status[9] !== 1'b1) fail("CAP_STATUS does not show the stopped receiver side busy");
    host_write(ADDR_CAP_CTRL, 32'h8000_0002);
    check_register(ADDR_CAP_STATUS, 32'h107, 32'h100 | CAP_TIMEOUT);
    host_write(ADDR_EST_CTRL, 32'h8000_0001);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h100);
    orx_running = 1'b1;
    poll(ADDR_CAP_STATUS, 32'h200, 32'h0, 4000.0, status);
    host_write(ADDR_CAP_STATUS, 32'h100);
    capture(2);
    strobe(strobe_edge);
    wait_drained(500.0);
  endtask

  // ESTIMATOR RUN
  task automatic test_estimator();
    bit [31:0] data;
    int        strobe_edge;
    int        peak_lag;

    // Full-scale envelope in the top bin. The pass crosses a strobe between two downlink
    // slots, which must not stop the estimator region.
    set_loop_delay(40);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    configure_tdd(16'b11, 2);
    set_ctrl(4'hF, 1'b1);
    data_mode = DATA_ENVELOPE;
    stream_on = 4'hF;
    strobe(strobe_edge);
    wait_ns(200.0);
    capture(1);
    search_and_check(-2);
    start_pass(PASS_ESTIMATE, capture_lag);
    estimator.estimate(capture_lag);
    wait_core(100);
    strobe(strobe_edge);

    // Requests during a pass
    host_read(acc_address(0, 0), data, RESP_SLVERR);
    host_read(ADDR_CAP_OBS, data, RESP_SLVERR);
    host_write(ADDR_CAP_CTRL, 32'h8000_0000);
    check_register(ADDR_CAP_STATUS, 32'h107, 32'h100 | CAP_DONE);
    host_write(ADDR_CAP_STATUS, 32'h100);
    host_write(ADDR_EST_CTRL, 32'h8000_0000);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h101);
    host_write(ADDR_EST_STATUS, 32'h100);
    finish_pass(estimator.samples, 1'b0);
    if (estimator.wrapped()) fail("full-scale estimation wrapped an accumulator in the model");
    if (estimator.acc_real[0][TABLE_DEPTH - 1] < 32'sd1 << 28) fail("full-scale estimation stayed small");
    check_all_terms();

    // Negative lag and a stopping strobe
    data_mode = DATA_RANDOM;
    configure_tdd(16'b01, 2);
    strobe(strobe_edge);
    wait_ns(200.0);
    capture(3);
    start_pass(PASS_ESTIMATE, capture_lag - 37);
    estimator.estimate(capture_lag - 37);
    wait_core(200);
    strobe(strobe_edge);
    finish_pass(estimator.samples, 1'b1);
    check_some_terms(5);

    // Positive lag on the same capture: the pass starts at n = 1 with o[1 + L] and
    // ends at n = 1023 - L, so it takes 1023 - L samples and no actuator sample
    // from before the capture's first.
    start_pass(PASS_ESTIMATE, capture_lag + 37);
    estimator.estimate(capture_lag + 37);
    finish_pass(estimator.samples, 1'b0);
    if (capture_lag + 37 <= 0 || estimator.samples != CAPTURE_SAMPLES - 1 - (capture_lag + 37))
      fail($sformatf("the positive-lag pass ran at lag %0d over %0d samples", capture_lag + 37, estimator.samples));
    check_some_terms(5);

    // Lag search out of range
    lag_search(-120, peak_lag);
    wait_drained(500.0);
  endtask

  // FIFO RUN
  // Downlink runs of three lengths and idle periods of several lengths, at four sets of
  // converter clock phases, each set after a full reset. In the second and third sets every
  // branch runs at one end of the offset range, which puts the word timing at its limits. The
  // last set changes the offsets during runs.
  task automatic test_fifo();
    int        run_lengths [3];
    bit [15:0] kept;

    run_lengths = '{300, 900, 2500};
    for (int phase_set = 0; phase_set < 4; phase_set++) begin
      if (phase_set > 0) begin
        stream_on = 4'h0;
        wait_drained(400.0);
        apply_reset(1'b1);
        $display("NOTE %0.3f ns: converter clocks moved during a full reset", $realtime);
      end
      configure_tdd(16'b01, 2);
      set_ctrl(4'hF, 1'b1);
      if (phase_set == 1) set_offsets(32'h0000_6A6A);
      if (phase_set == 2) set_offsets(32'h0000_A6A6);
      stream_on = 4'hF;
      for (int i = 0; i < 6; i++) begin
        to_downlink();
        wait_ns(real'(run_lengths[(i + phase_set) % 3] + random_range(0, 200)));

        // A change during a run waits for the next run.
        if (phase_set == 3 && i == 1) begin
          set_offsets(32'h0000_7997);
          wait_ns(200.0);
        end
        if (phase_set == 3 && i == 3) begin
          kept = converter.offset_register();
          set_offsets(32'h0000_5B0C);
          check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, kept});
          set_offsets(32'h0000_0600, 4'h2);
          check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, converter.offset_register()});
        end
        to_uplink();
        wait_drained(400.0);
        wait_ns(real'(random_range(50, 1500)));
      end
      for (int b = 0; b < 4; b++) begin
        if (runs_seen[b] < 5) fail($sformatf("dac%0d: only %0d runs measured in phase set %0d", b, runs_seen[b], phase_set));
        $display("NOTE phase set %0d: dac%0d latency %0d converter cycles with offset %0d, %0d runs, spread %0d", phase_set,
                 b, latency(b), converter.offset[b], runs_seen[b], shift_high[b] - shift_low[b]);
      end
    end
  endtask

  // CORE AND HOST RESET RUN
  // Core reset at a random phase
  // The read sides take the core reset through the partition pin and their own reset_sync, so
  // each converter may still send a word in the first cycles.
  task automatic assert_core_reset();
    @(negedge clk_core);
    #(edge_fraction() * period_ns);
    rst_core_n = 1'b0;
    reset_grace = 4'hF;
    for (int b = 0; b < 4; b++) close_window(b, core_edge);
    #(3.0);
    for (int b = 0; b < 4; b++) realign_begin(b);
    reset_grace = 4'h0;
    wait_core(4);
  endtask

  bit watch_stray_response = 1'b0;

  always @(negedge clk_core) begin
    if (watch_stray_response && axi_bvalid === 1'b1) fail("write response after the host reset that dropped its write");
  end

  task automatic check_ready_low(string name);
    #(SETTLE_NS);
    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) fail($sformatf("AXI ready during %s", name));
  endtask

  // The write below is presented during the reset, so it is the first access after release.
  task automatic release_core_reset(bit [15:0] address, bit [31:0] data);
    fork
      host_write(address, data);
      begin
        repeat (3) begin
          axi_tick();
          check_ready_low("core reset");
        end
        @(negedge clk_core);
        reset_bench_state();
        forget_fifo_words();
        for (int b = 0; b < 4; b++) open_window(b, core_edge + 1);
        rst_core_n = 1'b1;
        for (int b = 0; b < 4; b++) realign_end(b, core_edge + 1);
        check_ready_after_release("core reset");
      end
    join
  endtask

  task automatic test_resets_core();
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] snapshot [4];
    bit [1:0]  response;
    bit        answered;
    bit [15:0] address;
    bit [31:0] old_word;
    int        strobe_edge;

    // Non-default state
    set_loop_delay(40);
    set_ctrl(4'hE, 1'b0);
    write_set(1, 4'h1, GAINS_STRONG);
    set_xbar(8'h1B);
    request_load(1, 4'h1);
    wait_load_done(2000.0);
    apply_load(1, 4'h1);
    set_ctrl(4'hF, 1'b0);
    host_write(ADDR_TDD_PATTERN, 32'h0003_1234);
    tdd_pattern = 16'h1234;
    tdd_length = 4;
    host_write(ADDR_REGION_FORCE, 32'h10);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    set_offsets(32'h0000_7A96);
    clear_fifo_status();
    check_fifo_status();
    stream_on = 4'hF;
    wait_ns(300.0);

    // Core reset during a capture
    trigger_capture(0);
    wait_core(300);
    assert_core_reset();
    wait_core(16);
    release_core_reset(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    check_register(ADDR_CTRL, 32'h10F, 32'h00F);
    check_register(ADDR_TDD_PATTERN, 32'hFFFFF, 32'h0FFFF);
    check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);
    check_register(ADDR_XBAR_SEL, 32'hFF, 32'hB1);
    check_register(ADDR_XBAR_ACTIVE, 32'hFF, 32'hB1);
    check_register(ADDR_REGION_FORCE, 32'h7F, 32'h0);
    check_register(ADDR_LOAD_STATUS, 32'h1F, 32'h0);
    check_register(ADDR_CAP_STATUS, 32'h3FF, 32'h0);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h0);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'(capture_delay(loop_delay)));
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, OFFSET_RESET});

    // Every branch realigned: all four sticky bits, cleared one byte lane and one bit at a time
    check_register(ADDR_FIFO_STATUS, 32'hFF, {24'h0, FIFO_STATUS_RESET});
    host_write(ADDR_FIFO_STATUS, 32'hFF, 4'hE);
    check_fifo_status();
    clear_fifo_status(4'h5);
    check_fifo_status();
    clear_fifo_status(4'hA);
    check_fifo_status();
    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_OBS + 16'(4 * i), snapshot[i]);
    wait_ns(2000.0);
    check_register(ADDR_CAP_STATUS, 32'h3FF, 32'h0);
    for (int i = 0; i < 4; i++) check_register(ADDR_CAP_OBS + 16'(4 * i), 32'hFFFF_FFFF, snapshot[i]);
    capture(0);
    capture(2);
    capture(0);

    // Core reset in an uplink slot
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    strobe(strobe_edge);
    wait_ns(300.0);
    strobe(strobe_edge);
    wait_drained(500.0);
    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_OBS + 16'(4 * i), snapshot[i]);
    assert_core_reset();
    wait_core(12);
    release_core_reset(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);
    check_fifo_status();
    clear_fifo_status();
    check_fifo_status();
    wait_ns(1500.0);
    check_register(ADDR_CAP_STATUS, 32'h3FF, 32'h0);
    for (int i = 0; i < 4; i++) check_register(ADDR_CAP_OBS + 16'(4 * i), 32'hFFFF_FFFF, snapshot[i]);
    capture(1);

    // Host reset alone with a table write in flight, cut early and late: no response, and the
    // word is either untouched or fully written.
    for (int late = 0; late < 2; late++) begin
      address = table_address(1, 6, 7, late);
      host_write(address, 32'h0BAD_0001);
      void'(model.table_read(address, old_word));
      fork
        host_access(1'b1, address, 32'h600D_0002, 4'hF, data, response, answered);
        begin
          while (!axi_awvalid) @(negedge clk_core);
          while (axi_awvalid || axi_wvalid) @(negedge clk_core);
          if (late) repeat (3) if (axi_bvalid !== 1'b1) axi_tick();
          #(edge_fraction() * period_ns);
          rst_axi_n = 1'b0;
          axi_abort = 1'b1;
        end
      join
      if (answered) $display("NOTE write answered before the host reset");
      axi_abort = 1'b0;
      repeat (6) begin
        axi_tick();
        check_ready_low("host reset");
        if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) fail("AXI response during host reset");
      end
      watch_stray_response = 1'b1;
      fork
        host_access(1'b0, address, 32'h0, 4'h0, data, response, answered);
        begin
          repeat (2) axi_tick();
          @(negedge clk_core);
          rst_axi_n = 1'b1;
          check_ready_after_release("host reset");
        end
      join
      watch_stray_response = 1'b0;
      if (!answered || response != RESP_OKAY) fail("first read after the host reset failed");
      else if (data != old_word && data != 32'h600D_0002) fail($sformatf("table word after the host reset is %08h", data));
      else model.table_write(address, data, 4'hF);
      if (data == old_word) $display("NOTE write cut by the host reset was dropped");
      else $display("NOTE write cut by the host reset completed inside the block");
    end
    capture(3);
    wait_ns(200.0);
  endtask

  // RECEIVER AND CONVERTER RESET RUN
  // The FIFO's words are discarded at the assertion, and the branch realigns after the release.
  // The word launched at the last edge before the assertion is still sent.
  task automatic dac_reset(int branch, int dac_cycles);
    @(negedge clk_dac[branch]);
    #(edge_fraction() * DAC_PERIOD_NS);
    rst_dac_n[branch] = 1'b0;
    reset_grace[branch] = 1'b1;
    @(negedge clk_dac[branch]);
    #(SETTLE_NS);
    realign_begin(branch);
    reset_grace[branch] = 1'b0;
    for (int i = 1; i < dac_cycles; i++) begin
      @(negedge clk_dac[branch]);
      if (dac_tvalid[branch] !== 1'b0) fail($sformatf("dac%0d_tvalid high during its reset", branch));
    end
    @(negedge clk_core);
    #(edge_fraction() * period_ns);
    rst_dac_n[branch] = 1'b1;
    realign_end(branch, core_edge + 1);
  endtask

  // Trigger near a receiver reset release. rst_orx_n rises release_delay after a clk_core falling
  // edge, and the trigger write's address phase starts offset cycles after that edge, before it
  // when offset is negative. A nonzero hold stops clk_orx from just before the release, so the
  // clk_orx side leaves reset well after the core's view of that reset.
  int sweep_refused = 0;
  int sweep_completed = 0;

  task automatic trigger_near_orx_release(int offset, int branch, real orx_shift, real release_delay,
                                          real hold);
    bit [31:0] earlier;
    bit [31:0] status;
    bit [31:0] word [4];
    bit [31:0] data;
    string     point;
    int        delay;
    int        head_start;
    int        observed_before;
    int        observed_after;
    int        first;
    int        position;
    int        positions [8];
    real       started;
    real       released;
    real       orx_released;
    real       answered;
    real       elapsed;
    real       shortest;

    point = $sformatf("offset %0d, clk_orx held %0.1f ns", offset, hold);
    delay = capture_delay(loop_delay);
    orx_pause_ns = orx_shift;
    wait_ns(20.0);

    // Receiver side in reset
    @(negedge clk_orx);
    #(edge_fraction() * ORX_PERIOD_NS);
    rst_orx_n = 1'b0;
    repeat (6) @(negedge clk_orx);
    host_read(ADDR_CAP_STATUS, earlier);
    if (earlier[9] !== 1'b1)
      fail($sformatf("%s: CAP_STATUS %08h does not show the receiver side in reset", point, earlier));

    // Release and trigger, both timed from one clk_axi edge
    head_start = 8;
    @(posedge clk_axi);
    @(negedge clk_core);
    fork
      begin
        wait_core(2 * head_start - 1 - offset);
        if (hold > 0.0) orx_pause_ns = hold;
        wait_core(3);
        #(release_delay);
        rst_orx_n = 1'b1;
        released = $realtime;
        repeat (2) @(posedge clk_orx);
        orx_released = $realtime;
      end
      begin
        wait_core(2 * head_start);
        observed_before = observed_value.size();
        started = $realtime;
        host_write(ADDR_CAP_CTRL, 32'h8000_0000 | 32'(branch));
        observed_after = observed_value.size();
      end
      begin
        wait_core(2 * head_start);
        while (axi_bvalid !== 1'b1) @(negedge clk_core);
        answered = $realtime;
      end
    join
    host_read(ADDR_CAP_STATUS, status);

    // Refused
    if (status[8]) begin
      if (status[7:0] !== earlier[7:0])
        fail($sformatf("%s: refused trigger changed CAP_STATUS from %08h to %08h", point, earlier, status));
      host_write(ADDR_CAP_STATUS, 32'h100);
      poll(ADDR_CAP_STATUS, 32'h200, 32'h0, 1000.0, status);
      sweep_refused++;
      $display("NOTE %s: trigger refused, answered %0.2f ns after the release, clk_orx side out of reset at %0.2f ns",
               point, answered - released, orx_released - released);
      return;
    end

    // The clk_orx side leaves reset at its second rising edge after the release at the earliest.
    if (answered < orx_released)
      fail($sformatf("%s: trigger accepted while the clk_orx side is in reset, answered %0.2f ns after the release, %0.2f ns %s",
                     point, answered - released, orx_released - answered, "before that side leaves reset"));

    // Accepted: the capture must run in full on new observations
    if (status[2:0] != CAP_RUNNING)
      fail($sformatf("%s: CAP_STATUS %08h right after an accepted trigger", point, status));
    do host_read(ADDR_CAP_STATUS, status);
    while (status[2:0] == CAP_RUNNING && $realtime < started + 8000.0);
    elapsed = $realtime - started;
    $display("NOTE %s: trigger accepted, answered %0.2f ns after the release, clk_orx side out of reset at %0.2f ns, %s %0.1f ns",
             point, answered - released, orx_released - released, "capture ended after", elapsed);
    if (status[2:0] != CAP_DONE) begin
      fail($sformatf("%s: capture after the receiver reset ended with CAP_STATUS %08h", point, status));
      return;
    end
    if (int'(status[5:4]) != branch)
      fail($sformatf("%s: CAP_STATUS names branch %0d, expected %0d", point, status[5:4], branch));
    shortest = real'(delay + CAPTURE_SAMPLES / 2) * ORX_PERIOD_NS;
    if (elapsed < shortest)
      fail($sformatf("%s: capture done %0.1f ns after its trigger, before %0d delay and %0d write cycles of clk_orx (%0.1f ns)",
                     point, elapsed, delay, CAPTURE_SAMPLES / 2, shortest));

    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_OBS + 16'(4 * i), word[i]);
    first = find_observation(word);
    if (first < 0) begin
      fail($sformatf("%s: captured o[0..3] = %08h %08h %08h %08h were never sent on orx_data", point, word[0], word[1],
                     word[2], word[3]));
      return;
    end
    if (first < observed_before) begin
      fail($sformatf("%s: capture done with old observation data, o[0] was sent %0d clk_orx cycles before the trigger",
                     point, (observed_before - first) / 2));
      return;
    end
    if (first > observed_after + 2 * (delay + 8))
      fail($sformatf("%s: o[0] was sent %0d clk_orx cycles after the trigger write, CAP_DELAY is %0d", point,
                     (first - observed_after) / 2, delay));
    if (first + CAPTURE_SAMPLES > observed_value.size()) begin
      fail($sformatf("%s: captured o[0..3] are not followed by 1024 observations", point));
      return;
    end
    if (observed_branch[first] != branch || observed_branch[first + CAPTURE_SAMPLES - 1] != branch)
      fail($sformatf("%s: captured observations are not of branch %0d", point, branch));
    positions = '{4, 255, 256, 511, 512, 767, 1023, 0};
    positions[7] = random_range(5, CAPTURE_SAMPLES - 2);
    foreach (positions[i]) begin
      position = positions[i];
      host_read(ADDR_CAP_OBS + 16'(4 * position), data);
      if (data !== observed_value[first + position])
        fail($sformatf("%s: CAP_OBS[%0d] is %08h, expected %08h", point, position, data,
                       observed_value[first + position]));
    end
    sweep_completed++;
  endtask

  task automatic test_resets_other();
    bit [31:0] status;
    bit [31:0] snapshot [5];
    int        strobe_edge;

    set_loop_delay(40);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    stream_on = 4'hF;
    wait_ns(300.0);

    // Receiver reset during a capture
    trigger_capture(3);
    wait_core(500);
    @(negedge clk_orx);
    #(edge_fraction() * ORX_PERIOD_NS);
    rst_orx_n = 1'b0;
    poll(ADDR_CAP_STATUS, 32'h7, 32'(CAP_RESET), 300.0, status);
    check_register(ADDR_CAP_STATUS, 32'h200, 32'h200);
    host_write(ADDR_CAP_CTRL, 32'h8000_0003);
    check_register(ADDR_CAP_STATUS, 32'h107, 32'h100 | CAP_RESET);
    wait_ns(60.0);
    @(negedge clk_core);
    fork
      host_read(ADDR_CAP_STATUS, status);
      begin
        #(0.1);
        rst_orx_n = 1'b1;
      end
    join
    if (status[2:0] != CAP_RESET) fail($sformatf("CAP_STATUS %08h right after the receiver reset", status));
    poll(ADDR_CAP_STATUS, 32'h200, 32'h0, 1000.0, status);
    host_write(ADDR_CAP_STATUS, 32'h100);
    capture(3);
    capture(1);

    // Receiver reset between captures
    for (int i = 0; i < 4; i++) host_read(ADDR_CAP_OBS + 16'(4 * i), snapshot[i]);
    host_read(ADDR_CAP_OBS + 16'(4 * (CAPTURE_SAMPLES - 1)), snapshot[4]);
    @(negedge clk_orx);
    #(0.7);
    rst_orx_n = 1'b0;
    repeat (30) @(negedge clk_orx);
    rst_orx_n = 1'b1;
    wait_ns(2500.0);
    check_register(ADDR_CAP_STATUS, 32'h3FF, 32'(CAP_DONE) | 32'h10);
    for (int i = 0; i < 4; i++) check_register(ADDR_CAP_OBS + 16'(4 * i), 32'hFFFF_FFFF, snapshot[i]);
    check_register(ADDR_CAP_OBS + 16'(4 * (CAPTURE_SAMPLES - 1)), 32'hFFFF_FFFF, snapshot[4]);
    capture(2);

    // Captures requested around a receiver reset release
    // Each offset runs once with clk_orx free, its phase moved, and once with clk_orx held
    // across the release for 1.5 to 4.5 periods.
    for (int offset = -8; offset <= 10; offset++) begin
      trigger_near_orx_release(offset, (offset + 8) % 4, real'((offset + 8) * 37 % 100) / 100.0 * ORX_PERIOD_NS,
                               (offset % 2 == 0) ? 0.1 : 0.6, 0.0);
      trigger_near_orx_release(offset, (offset + 9) % 4, 0.0, (offset % 2 == 0) ? 0.6 : 0.1,
                               (1.5 + real'((offset + 8) % 4)) * ORX_PERIOD_NS);
    end
    $display("NOTE receiver release sweep: %0d triggers refused, %0d captures complete", sweep_refused, sweep_completed);

    // Converter resets in traffic
    for (int b = 0; b < 4; b++) begin
      wait_ns(real'(random_range(200, 400)));
      dac_reset(b, random_range(12, 30));
    end
    wait_ns(400.0);

    // Converter reset in uplink
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    strobe(strobe_edge);
    wait_ns(600.0);
    strobe(strobe_edge);
    wait_drained(500.0);
    fork
      dac_reset(2, 150);
      begin
        wait_ns(40.0);
        check_register(ADDR_REGION_STATUS, 32'h7F, 32'h04);
      end
    join
    wait_ns(300.0);
    strobe(strobe_edge);
    wait_ns(600.0);
    strobe(strobe_edge);
    wait_drained(500.0);
  endtask

  // REALIGNMENT RUN
  // Each converter reset alone, in traffic and in an uplink slot. The bench sees the step in
  // the branch's latency; the host must read the same step from the neighbour lag search on
  // the crossbar partner's capture, undo it with the branch's read offset, and find the
  // earlier alignment again in the next downlink run.
  function automatic int partner(int branch);
    for (int b = 0; b < 4; b++) if (b != branch && model.source(b) == branch) return b;
    return -1;
  endfunction

  task automatic test_realign();
    int        relative_before [4];
    int        relative;
    int        branch;
    int        observed;
    int        latency_before;
    int        step;
    int        measured;
    int        tries;
    int        field;
    bit        in_uplink;
    string     where;
    bit [31:0] offsets;

    set_loop_delay(40);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    stream_on = 4'hF;
    wait_ns(300.0);

    // Each branch's lag as its partner's neighbour
    for (int b = 0; b < 4; b++) read_relative_lag(partner(b), relative_before[b]);
    $display("NOTE neighbour lags before the resets: %0d %0d %0d %0d", relative_before[0], relative_before[1],
             relative_before[2], relative_before[3]);
    clear_fifo_status();
    check_fifo_status();

    for (int case_number = 0; case_number < 8; case_number++) begin
      branch = case_number % 4;
      in_uplink = case_number >= 4;
      where = in_uplink ? "in an uplink slot" : "in traffic";
      observed = partner(branch);
      latency_before = latency(branch);

      // Reset until the branch moves. A reset that leaves it in place is followed by one at
      // another converter clock phase: the clock moves by part of a period in traffic, and both
      // lags of the pair are read again at the new phase. The branch's word timing is not judged
      // from the move until the reset realigns it.
      tries = 0;
      do begin
        if (tries > 0) begin
          fifo_timing_exempt[branch] = 1'b1;
          dac_pause_ns[branch] = edge_fraction() * DAC_PERIOD_NS;
          $display("NOTE %0.3f ns: dac%0d clock moved by %0.3f ns", $realtime, branch, dac_pause_ns[branch]);
          wait_ns(20.0);
          read_relative_lag(observed, relative_before[branch]);
          read_relative_lag(branch, relative_before[observed]);
        end
        if (in_uplink) begin
          to_uplink();
          wait_drained(400.0);
        end
        wait_ns(real'(random_range(100, 400)));
        step = base[branch];
        dac_reset(branch, random_range(12, 40));
        fifo_timing_exempt[branch] = 1'b0;
        check_fifo_status();
        if (in_uplink) begin
          wait_ns(real'(random_range(100, 300)));
          check_fifo_status();
          to_downlink();
        end
        wait_aligned(branch, 2000.0);
        step = base[branch] - step;
        clear_fifo_status();
        tries++;
        if (step == 0)
          $display("NOTE %0.3f ns: reset %0d of dac%0d %s left its latency as it was", $realtime, tries, branch, where);
      end while (step == 0 && tries < 12);
      if (step == 0) begin
        fail($sformatf("twelve resets of dac%0d never moved it", branch));
        continue;
      end
      $display("NOTE %0.3f ns: reset %0d of dac%0d %s moved it by %0d converter cycles", $realtime, tries, branch,
               where, step);

      // The host's reading and its correction
      read_relative_lag(observed, relative);
      measured = relative - relative_before[branch];
      if (measured != step)
        fail($sformatf("neighbour lag search on branch %0d reads a step of %0d, dac%0d moved by %0d", observed, measured,
                       branch, step));
      field = converter.offset[branch] - measured;
      if (field < OFFSET_MIN || field > OFFSET_MAX) begin
        fail($sformatf("dac%0d needs offset %0d to undo its step", branch, field));
        continue;
      end
      offsets = {16'h0, converter.offset_register()};
      offsets[4*branch +: 4] = 4'(field);
      set_offsets(offsets);
      wait_ns(300.0);
      to_uplink();
      wait_drained(400.0);
      wait_ns(real'(random_range(100, 400)));
      to_downlink();
      wait_ns(400.0);
      if (latency(branch) != latency_before)
        fail($sformatf("dac%0d latency is %0d with offset %0d, %0d before its reset", branch, latency(branch), field,
                       latency_before));
      else $display("NOTE %0.3f ns: dac%0d back at latency %0d with offset %0d", $realtime, branch, latency_before, field);
    end

    // The alignments as the host reads them
    for (int b = 0; b < 4; b++) begin
      read_relative_lag(partner(b), relative);
      if (relative != relative_before[b])
        fail($sformatf("dac%0d reads a neighbour lag of %0d after its corrections, %0d earlier", b, relative,
                       relative_before[b]));
    end
  endtask

  // STOPPED CONVERTER CLOCK RUN
  // A converter clock that stops without its reset, in traffic and in an uplink slot. While it
  // is stopped the block shows it, and after it resumes the branch realigns, sends no word from
  // before and keeps its new latency over runs of several lengths.
  task automatic stop_dac_clock(int branch, real stop_ns);
    real resume_at;
    @(negedge clk_dac[branch]);
    dac_running[branch] = 1'b0;
    #(SETTLE_NS);
    realign_begin(branch);
    converter.realign(branch);
    resume_at = $realtime + stop_ns;
    wait_ns(stop_ns / 2.0);
    check_fifo_status(4'(1 << branch));

    // The hold sets the bit in every cycle, so a clear while the clock is stopped does not stick.
    host_write(ADDR_FIFO_STATUS, 32'(1 << branch));
    check_fifo_status(4'(1 << branch));
    while ($realtime < resume_at) @(negedge clk_core);
    #(edge_fraction() * period_ns);
    dac_running[branch] = 1'b1;
    realign_end(branch, core_edge + 1);
  endtask

  task automatic test_dac_stop();
    int    branch;
    string where;
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    stream_on = 4'hF;
    wait_ns(300.0);
    clear_fifo_status();
    check_fifo_status();

    for (int case_number = 0; case_number < 4; case_number++) begin
      branch = (case_number + 1) % 4;
      where = (case_number % 2 == 1) ? "in an uplink slot" : "in traffic";
      if (case_number % 2 == 1) begin
        to_uplink();
        wait_drained(400.0);
        wait_ns(100.0);
      end
      stop_dac_clock(branch, real'(random_range(200, 3000)));
      wait_ns(40.0);
      check_fifo_status();
      clear_fifo_status();
      check_fifo_status();
      for (int i = 0; i < 4; i++) begin
        to_downlink();
        wait_ns(real'(random_range(300, 1500)));
        to_uplink();
        wait_drained(400.0);
        wait_ns(real'(random_range(50, 600)));
      end
      if (runs_seen[branch] < 3) fail($sformatf("dac%0d: only %0d runs measured after its clock resumed", branch,
                                                runs_seen[branch]));
      $display("NOTE dac%0d after its clock stopped %s: latency %0d, %0d runs, spread %0d", branch,
               where, latency(branch), runs_seen[branch],
               shift_high[branch] - shift_low[branch]);
      to_downlink();
      wait_ns(300.0);
    end
  endtask

  // STROBES RUN
  task automatic access_during_strobe(int kind, int offset, bit [31:0] value);
    bit [31:0] data;
    bit [15:0] address;
    int        position;
    int        strobe_edge;
    position = random_range(0, CAPTURE_SAMPLES - 1);
    fork
      begin
        case (kind)
          0: begin
            address = table_address(random_range(0, 2), 2, random_range(0, SET_ROWS - 1), random_range(0, 3));
            host_write(address, value);
            host_read(address, data);
          end
          1: check_term(random_range(0, EST_TERMS - 1), 0);
          default: begin
            host_read(ADDR_CAP_ACT + 16'(4 * position), data);
            check_word($sformatf("CAP_ACT[%0d]", position), data, estimator.u[position]);
            host_read(ADDR_CAP_OBS + 16'(4 * position), data);
            check_word($sformatf("CAP_OBS[%0d]", position), data, estimator.o[position]);
          end
        endcase
      end
      begin
        wait_core(offset);
        strobe(strobe_edge);
      end
    join
  endtask

  task automatic test_strobes();
    int        strobe_edge;
    int        peak_lag;
    int        spacings [5];

    set_loop_delay(40);
    host_write(ADDR_CAP_DELAY, 32'(capture_delay(loop_delay)));
    write_set(6, 4'h1, GAINS_RANDOM);
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    present_outside = 1'b1;
    stream_on = 4'hF;
    strobe(strobe_edge);
    wait_ns(300.0);

    // Edges around stops and restores
    for (int i = 0; i < 3; i++) begin
      strobe_forced(strobe_edge);
      wait_drained(400.0);
      wait_ns(200.0);
      strobe_forced(strobe_edge);
      wait_ns(400.0);
    end

    // Load reopening branch 0 in uplink
    request_load(6, 4'h1);
    wait_ns(200.0);
    check_register(ADDR_LOAD_STATUS, 32'h7, 32'h1);
    strobe_forced(strobe_edge);
    wait_drained(400.0);
    wait_load_done(1000.0);
    apply_load(6, 4'h1);
    wait_ns(300.0);
    strobe_forced(strobe_edge);
    wait_ns(500.0);

    for (int b = 0; b < 4; b++) begin
      if (samples_outside[b] == 0) fail($sformatf("branch %0d was never offered a sample it must drop", b));
    end

    // Known capture and accumulators
    capture(0);
    lag_search(capture_lag, peak_lag);
    present_outside = 1'b0;
    stream_on = 4'h0;
    wait_drained(400.0);

    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 3; kind++) access_during_strobe(kind, offset, random_word());
    end

    // Two strobes closer than STROBE_SPACING, outside the strobe rule, both ways round. The
    // slot state follows each strobe and the regions the last state. A branch may lose the
    // samples between the two, and if its read side then meets a word that was not written it
    // counts underruns and realigns. Either way it carries on at one latency.
    spacings = '{2, 5, 11, 17, 31};
    stream_on = 4'hF;
    foreach (spacings[i]) begin
      for (int order = 0; order < 2; order++) begin
        if (slot_downlink != (order == 0)) strobe(strobe_edge);
        wait_ns(400.0);
        clear_fifo_status();
        check_fifo_status();
        for (int b = 0; b < 4; b++) watch_realign(b, core_edge + 4);
        close_strobes = 1'b1;
        strobe(strobe_edge);
        wait_core(spacings[i] - 2);
        strobe(strobe_edge);
        close_strobes = 1'b0;
        check_register(ADDR_TDD_STATUS, 32'h1F, {27'h0, slot_downlink, 4'(tdd_index)});
        check_register(ADDR_REGION_STATUS, 32'hF7F, slot_downlink ? {20'h0, branch_enable, 8'h7F} : 32'h0);
        wait_ns(200.0);
        for (int b = 0; b < 4; b++) end_watch(b, 0);
        check_fifo_status();
        if (!slot_downlink) strobe(strobe_edge);
        wait_ns(300.0);
        for (int b = 0; b < 4; b++) check_watch_step(b);
        $display("NOTE strobes %0d cycles apart, %s: underruns %0d %0d %0d %0d", spacings[i],
                 (order == 0) ? "stop and restore" : "restore and stop", watch_counted[0], watch_counted[1],
                 watch_counted[2], watch_counted[3]);
      end
    end

    // Runs after them
    for (int i = 0; i < 3; i++) begin
      to_uplink();
      wait_drained(400.0);
      wait_ns(real'(random_range(100, 400)));
      to_downlink();
      wait_ns(real'(random_range(300, 800)));
    end
  endtask

  // HOST PORT RUN
  task automatic check_underruns();
    for (int b = 0; b < 4; b++) check_register(ADDR_UNDERRUNS + 16'(4 * b), 32'hFFFF, 32'(bench_gaps[b]));
  endtask

  task automatic clear_underruns(int branch, bit [31:0] data, bit [3:0] strobes);
    host_write(ADDR_UNDERRUNS + 16'(4 * branch), data, strobes);
    bench_gaps[branch] = 0;
  endtask

  // Stops of one converter clock, each too short to be seen as stopped, slip the branch's
  // converter count against its samples while the cadence goes on, about 4 cycles a stop. Once
  // the branch reads a word that was already written again it counts underruns and realigns,
  // which ends the slip, so the stops end there too.
  task automatic slip_branch(int branch);
    fifo_timing_exempt[branch] = 1'b1;
    watch_realign(branch, core_edge);
    for (int i = 0; i < 6 && watch_lows[branch] == 0; i++) begin
      dac_pause_ns[branch] = 4.0;
      while (dac_pause_ns[branch] > 0.0) @(negedge clk_core);
      wait_ns(60.0);
    end
    wait_ns(300.0);
    end_watch(branch, 1);
    fifo_timing_exempt[branch] = 1'b0;
    wait_aligned(branch, 1000.0);
    $display("NOTE %0.3f ns: dac%0d slipped, %0d underruns counted", $realtime, branch, watch_counted[branch]);
  endtask

  task automatic write_read_same_cycle(bit [15:0] address, bit [31:0] value);
    bit        b_done;
    bit        r_done;
    bit        aw_fire;
    bit        w_fire;
    bit        ar_fire;
    bit [31:0] data;
    int        guard;
    axi_acquire();
    axi_tick();
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    guard = 0;
    while (!(b_done && r_done) && guard < axi_timeout) begin
      #(SETTLE_NS);
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      if (axi_bvalid === 1'b1 && !b_done) begin
        b_done = 1'b1;
        if (axi_bresp != RESP_OKAY) fail("write of a write and read pair not OKAY");
      end
      if (axi_rvalid === 1'b1 && !r_done) begin
        r_done = 1'b1;
        data = axi_rdata;
        if (!b_done) fail("read answered before the write it met");
      end
      axi_tick();
      if (aw_fire) axi_awvalid = 1'b0;
      if (w_fire) axi_wvalid = 1'b0;
      if (ar_fire) axi_arvalid = 1'b0;
      guard++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_lock = 1'b0;
    if (!(b_done && r_done)) fail("write and read pair not answered");
    else check_word("read that met a write", data, value);
  endtask

  task automatic test_host();
    bit [31:0] data;
    bit [15:0] decode_errors [9];
    int        strobe_edge;
    bit [3:0]  slot_bits;
    int        underruns [4];
    int        slip_order [6];

    // Reset values
    check_register(ADDR_ID, 32'hFFFF_FFFF, 32'h4C44_5031);
    check_register(ADDR_CTRL, 32'h10F, 32'h00F);
    check_register(ADDR_TDD_PATTERN, 32'hFFFFF, 32'h0FFFF);
    check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);
    check_register(ADDR_XBAR_SEL, 32'hFF, 32'hB1);
    check_register(ADDR_XBAR_ACTIVE, 32'hFF, 32'hB1);
    check_register(ADDR_REGION_FORCE, 32'h7F, 32'h0);
    check_register(ADDR_REGION_STATUS, 32'hFF7F, 32'h0F7F);
    check_register(ADDR_LOAD_CTRL, 32'hF7, 32'h0);
    check_register(ADDR_LOAD_STATUS, 32'h1F, 32'h0);
    check_register(ADDR_CAP_CTRL, 32'h3, 32'h0);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'h0);
    check_register(ADDR_CAP_STATUS, 32'h337, 32'h0);
    check_register(ADDR_EST_CTRL, 32'h1, 32'h0);
    check_register(ADDR_EST_LAG, 32'hFF, 32'h0);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h0);
    check_register(ADDR_EST_SAMPLES, 32'h7FF, 32'h0);
    check_register(ADDR_EST_CYCLES, 32'hFFFF, 32'h0);
    check_register(ADDR_FIFO_STATUS, 32'hFF, {24'h0, FIFO_STATUS_RESET});
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, OFFSET_RESET});
    for (int b = 0; b < 4; b++) check_register(ADDR_UNDERRUNS + 16'(4 * b), 32'hFFFF, 32'h0);

    // Read-write and read-only fields
    host_write(ADDR_CAP_DELAY, 32'hFFFF_F5A5);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'h5A5);
    host_write(ADDR_EST_LAG, 32'h0000_0093);
    check_register(ADDR_EST_LAG, 32'hFF, 32'h93);
    host_write(ADDR_EST_CTRL, 32'h0000_0001);
    check_register(ADDR_EST_CTRL, 32'h1, 32'h1);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h0);
    host_write(ADDR_CAP_CTRL, 32'h0000_0002);
    check_register(ADDR_CAP_CTRL, 32'h3, 32'h2);
    check_register(ADDR_CAP_STATUS, 32'h337, 32'h0);
    host_write(ADDR_LOAD_CTRL, 32'h0000_00A5);
    check_register(ADDR_LOAD_CTRL, 32'hF7, 32'hA5);
    check_register(ADDR_LOAD_STATUS, 32'h1F, 32'h0);
    set_xbar(8'h6C);
    check_register(ADDR_XBAR_SEL, 32'hFF, 32'h6C);
    check_register(ADDR_XBAR_ACTIVE, 32'hFF, 32'hB1);
    host_write(ADDR_TDD_PATTERN, 32'h000A_3C3C);
    check_register(ADDR_TDD_PATTERN, 32'hFFFFF, 32'hA3C3C);
    host_write(ADDR_ID, 32'h0);
    host_write(ADDR_TDD_STATUS, 32'hFFFF_FFFF);
    host_write(ADDR_XBAR_ACTIVE, 32'h0);
    host_write(ADDR_REGION_STATUS, 32'h0);
    host_write(ADDR_EST_SAMPLES, 32'hFFFF_FFFF);
    host_write(ADDR_EST_CYCLES, 32'hFFFF_FFFF);
    check_register(ADDR_ID, 32'hFFFF_FFFF, 32'h4C44_5031);
    check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);
    check_register(ADDR_XBAR_ACTIVE, 32'hFF, 32'hB1);
    check_register(ADDR_REGION_STATUS, 32'hFF7F, 32'h0F7F);
    check_register(ADDR_EST_SAMPLES, 32'h7FF, 32'h0);
    check_register(ADDR_EST_CYCLES, 32'hFFFF, 32'h0);

    // Byte strobes and address bits
    host_write(ADDR_CAP_DELAY, 32'h0000_0ABC, 4'h2);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'hAA5);
    host_write(ADDR_CAP_DELAY, 32'h0000_0F12, 4'h1);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'hA12);
    host_write(ADDR_TDD_PATTERN, 32'h0005_FFFF, 4'h4);
    check_register(ADDR_TDD_PATTERN, 32'hFFFFF, 32'h53C3C);
    host_write(ADDR_XBAR_SEL, 32'h0000_1B00, 4'hE);
    check_register(ADDR_XBAR_SEL, 32'hFF, 32'h6C);
    host_write(ADDR_CAP_DELAY + 16'd3, 32'h0000_0321);
    check_register(ADDR_CAP_DELAY + 16'd2, 32'hFFF, 32'h321);

    // Decode and access errors
    decode_errors = '{16'h0064, 16'h00FC, 16'h0060, 16'h0FFC, 16'h1C00, 16'h3FFC, 16'h7000, 16'hB000, 16'hFFFC};
    foreach (decode_errors[i]) begin
      host_read(decode_errors[i], data, RESP_DECERR);
      host_write(decode_errors[i], 32'h0, 4'hF, RESP_DECERR);
    end
    host_write(ADDR_ACC, 32'h1, 4'hF, RESP_SLVERR);
    host_write(ADDR_ACC + 16'h0BFC, 32'h1, 4'hF, RESP_SLVERR);
    host_write(ADDR_CAP_ACT, 32'h1, 4'hF, RESP_SLVERR);
    host_write(ADDR_CAP_NBR + 16'h0FFC, 32'h1, 4'hF, RESP_SLVERR);
    host_write(ADDR_CAP_OBS, 32'h1, 4'hF, RESP_SLVERR);
    check_register(ADDR_ID, 32'hFFFF_FFFF, 32'h4C44_5031);

    // Table store: each 32-bit write is a read-modify-write of a shared 128-bit word.
    for (int b = 0; b < 4; b++) host_write(table_address(1, 6, 3, b), random_word());
    host_write(table_address(1, 6, 3, 2), 32'hA5A5_A5A5, 4'h5);
    host_write(table_address(2, 7, 31, 3), 32'h7654_3210);
    host_write(table_address(0, 0, 0, 0), 32'h0123_4567);
    for (int b = 0; b < 4; b++) host_read(table_address(1, 6, 3, b), data);
    host_read(table_address(2, 7, 31, 3), data);
    host_read(table_address(0, 0, 0, 0), data);
    write_read_same_cycle(ADDR_CAP_DELAY, 32'h0000_0456);
    write_read_same_cycle(table_address(0, 0, 0, 0), 32'h89AB_CDEF);
    model.table_write(table_address(0, 0, 0, 0), 32'h89AB_CDEF, 4'hF);
    host_read(table_address(0, 0, 0, 0), data);

    // Transfer times
    begin
      real started;
      started = $realtime;
      for (int i = 0; i < 8; i++) host_write(table_address(0, 5, i, 1), random_word());
      $display("NOTE table write takes %0.1f ns", ($realtime - started) / 8.0);
      started = $realtime;
      for (int i = 0; i < 8; i++) check_register(ADDR_ID, 32'hFFFF_FFFF, 32'h4C44_5031);
      $display("NOTE register read takes %0.1f ns", ($realtime - started) / 8.0);
      started = $realtime;
      for (int i = 0; i < 8; i++) host_read(ADDR_CAP_ACT + 16'(4 * i), data);
      $display("NOTE capture read takes %0.1f ns", ($realtime - started) / 8.0);
    end

    // Held-off responses
    response_stall = 3;
    host_write(ADDR_CAP_DELAY, 32'h0000_0777);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'h777);
    host_write(table_address(2, 1, 4, 2), 32'h1357_9BDF);
    host_read(table_address(2, 1, 4, 2), data);
    host_read(16'hB000, data, RESP_DECERR);
    response_stall = 0;

    // W1C status bits
    host_write(ADDR_EST_CTRL, 32'h8000_0001);
    check_register(ADDR_EST_STATUS, 32'h103, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h0);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h100, 4'hD);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h100);
    host_write(ADDR_EST_STATUS, 32'h100);
    check_register(ADDR_EST_STATUS, 32'h100, 32'h0);

    // Read offsets: a field written outside 6 to 10 keeps its value, and each byte lane
    // holds two fields.
    set_offsets(32'h0000_A976);
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, converter.offset_register()});
    set_offsets(32'hFFFF_5B0C);
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, 32'h0000_A976);
    set_offsets(32'h0000_6A5B, 4'h2);
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, 32'h0000_6A76);
    set_offsets(32'h0000_BF08, 4'h1);
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, 32'h0000_6A78);
    set_offsets(32'h0000_8888);
    check_register(ADDR_FIFO_OFFSET, 32'hFFFF, {16'h0, OFFSET_RESET});

    // Realignment bits: write 1 to clear, per byte lane; the stopped-clock bits are read-only.
    host_write(ADDR_FIFO_STATUS, 32'h0000_00F3, 4'hE);
    check_fifo_status();
    clear_fifo_status(4'h3);
    check_fifo_status();
    host_write(ADDR_FIFO_STATUS, 32'h0000_00FC);
    converter.status_write(32'hFC, 4'hF);
    check_fifo_status();

    // Underrun counters, each branch slipped on its own, so a counter that follows another
    // branch reads wrong. Branches 0 and 1 slip twice before branches 2 and 3 slip once, so
    // every counter counts at least once while the counter of the branch two away holds
    // another count, and a counter that took its next count from that branch reads wrong.
    stream_on = 4'hF;
    wait_ns(300.0);
    clear_fifo_status();
    slip_order = '{0, 0, 2, 1, 1, 3};
    foreach (slip_order[i]) begin
      slip_branch(slip_order[i]);
      check_underruns();
      check_fifo_status();
    end
    slip_branch(2);
    check_underruns();
    for (int b = 0; b < 4; b++) underruns[b] = bench_gaps[b];
    $display("NOTE underruns after the slips: %0d %0d %0d %0d", underruns[0], underruns[1], underruns[2], underruns[3]);

    // Clearing writes, one with every strobe low
    clear_underruns(2, 32'hFFFF_FFFF, 4'hF);
    check_underruns();
    clear_underruns(0, 32'h0, 4'h0);
    check_underruns();
    clear_underruns(1, 32'h0, 4'hF);
    check_underruns();

    // Converter resets in traffic count nothing
    dac_reset(2, 20);
    wait_ns(200.0);
    dac_reset(1, 14);
    wait_ns(300.0);
    check_underruns();
    clear_underruns(3, 32'h0, 4'hF);

    // Enable changes in quick succession, both ways round
    clear_fifo_status();
    toggle_enable(1);
    set_ctrl(4'hB, 1'b0);
    toggle_enable(2);
    set_ctrl(4'hF, 1'b0);
    check_underruns();
    check_fifo_status();

    // New read offsets with TDD disabled, applied by disabling the branches for 32 cycles
    set_offsets(32'h0000_7A96);
    wait_ns(200.0);
    set_ctrl(4'h0, 1'b0);
    set_ctrl(4'hF, 1'b0);
    wait_ns(300.0);
    set_offsets({16'h0, OFFSET_RESET});
    set_ctrl(4'h0, 1'b0);
    set_ctrl(4'hF, 1'b0);
    wait_ns(200.0);
    stream_on = 4'h0;
    wait_drained(200.0);
    check_underruns();

    // Slot index sequence
    slot_bits = 4'b0101;
    configure_tdd({12'h0, slot_bits}, 3);
    set_ctrl(4'hF, 1'b1);
    for (int i = 0; i < 5; i++) begin
      strobe(strobe_edge);
      wait_core(STROBE_SPACING);
      check_register(ADDR_TDD_STATUS, 32'h1F, {27'h0, slot_downlink, 4'(tdd_index)});
    end
    set_ctrl(4'hF, 1'b0);
    set_ctrl(4'hF, 1'b1);
    check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);

    // Forced regions in uplink
    configure_tdd(16'b10, 2);
    strobe(strobe_edge);
    wait_ns(300.0);
    check_register(ADDR_REGION_STATUS, 32'hFF7F, 32'hF000);
    host_write(ADDR_REGION_FORCE, 32'h7F);
    check_register(ADDR_REGION_STATUS, 32'h7F, 32'h7F);
    host_write(ADDR_REGION_FORCE, 32'h0);
    check_register(ADDR_REGION_STATUS, 32'h7F, 32'h0);
    strobe(strobe_edge);
    wait_ns(100.0);
    check_register(ADDR_REGION_STATUS, 32'hFF7F, 32'h0F7F);
    strobe(strobe_edge);
  endtask

  // PORT RULE RUNS
  localparam bit [31:0] COUPLING_GAIN = 32'hEC78_2EE0;     // 12000 - j5000
  localparam int        RUN_WORDS_MIN = 8;                 // shortest run or gap of dac_tvalid expected

  // Gain 1.0 on the sample, none on the previous sample and a strong neighbour term, in every entry
  // of every branch, so each output shows the coupled sample of its own port cycle.
  task automatic load_coupling_set(int set);
    set_ctrl(4'h0, 1'b0);
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        host_write(table_address(0, set, e, b), GAIN_ONE);
        host_write(table_address(1, set, e, b), 32'h0);
        host_write(table_address(2, set, e, b), COUPLING_GAIN);
      end
    end
    set_xbar(XBAR_RESET);
    request_load(set, 4'hF);
    wait_load_done(2000.0);
    apply_load(set, 4'hF);
    check_xbar_active();
  endtask

  // One enable changed with the data running. The samples presented during the write are
  // optional. With quiet set the branch's own data is zero around the change, so the previous
  // sample of its next run is known.
  task automatic enable_in_traffic(int branch, bit enable, bit quiet = 1'b0);
    bit [3:0] enables;
    bit       offered;
    offered = stream_on[branch];
    if (quiet) begin
      stream_on[branch] = 1'b0;
      wait_core(4);
    end
    while (core_edge < last_change_edge[branch] + STROBE_SPACING) @(negedge clk_core);
    enables = branch_enable;
    enables[branch] = enable;
    band_from[branch] = core_edge + 1;
    band_to[branch] = NEVER;
    band_opening[branch] = enable;
    band_previous[branch] = model.previous[branch];
    if (enable) open_window(branch, core_edge + 1);
    host_write(ADDR_CTRL, {23'h0, tdd_enabled, 4'h0, enables});
    branch_enable = enables;
    wait_core(4);
    if (!enable) begin
      close_window(branch, core_edge);
      note_missed_edge(branch, band_from[branch], core_edge + 3);
    end
    band_to[branch] = core_edge;
    last_change_edge[branch] = core_edge;
    if (quiet) begin
      wait_core(4);
      stream_on[branch] = offered;
    end
  endtask

  // RUNS AND GAPS AT THE CONVERTERS
  // Where watched, a run of dac_tvalid shorter than RUN_WORDS_MIN, or a gap that short between two
  // runs, shows samples sent apart or a run cut short.
  bit [3:0] watch_runs = 4'h0;
  int       valid_length [4] = '{0, 0, 0, 0};
  int       idle_length [4] = '{NEVER, NEVER, NEVER, NEVER};

  for (genvar b = 0; b < 4; b++) begin : g_run_watch
    always @(negedge clk_dac[b]) begin
      if (!watch_runs[b]) begin
        valid_length[b] = 0;
        idle_length[b] = NEVER;
      end else if (dac_tvalid[b] === 1'b1) begin
        if (valid_length[b] == 0 && idle_length[b] < RUN_WORDS_MIN)
          fail($sformatf("dac%0d_tvalid low for only %0d converter cycles between two runs", b, idle_length[b]));
        valid_length[b]++;
        idle_length[b] = 0;
      end else begin
        if (idle_length[b] == 0 && valid_length[b] < RUN_WORDS_MIN)
          fail($sformatf("dac%0d sent a run of only %0d words", b, valid_length[b]));
        if (idle_length[b] < NEVER) idle_length[b]++;
        valid_length[b] = 0;
      end
    end
  end

  // CROSSBAR AT A STOP RUN
  task automatic test_xbar_stop();
    int last_sent;
    int from_edge;

    load_coupling_set(2);
    set_ctrl(4'hF, 1'b0);
    data_mode = DATA_RANDOM;
    stream_on = 4'hF;
    watch_runs = 4'hF;
    wait_ns(300.0);

    // Branch 2 stops under the host while branch 3, its source, goes on
    for (int round = 0; round < 6; round++) begin
      sent_edges[2].delete();
      log_sent[2] = 1'b1;
      from_edge = core_edge + 1;
      enable_in_traffic(2, 1'b0);
      wait_ns(real'(random_range(100, 200)));
      log_sent[2] = 1'b0;
      last_sent = -NEVER;
      foreach (sent_edges[2][i]) if (sent_edges[2][i] > last_sent) last_sent = sent_edges[2][i];
      if (last_sent < from_edge)
        fail($sformatf("branch 2 sent none of the samples presented during the write that stopped it (from edge %0d)",
                       from_edge));
      enable_in_traffic(2, 1'b1);
      wait_ns(real'(random_range(150, 300)));
    end

    // Stopping strobes with one region of the pair forced on. The force is lifted in the
    // uplink slot, so every restore is the usual one at edge 3.
    configure_tdd(16'b01, 2);
    set_ctrl(4'hF, 1'b1);
    wait_core(STROBE_SPACING + 8);
    for (int round = 0; round < 4; round++) begin
      host_write(ADDR_REGION_FORCE, (round % 2 == 0) ? 32'h08 : 32'h04);
      wait_ns(real'(random_range(100, 300)));
      to_uplink();
      wait_drained(400.0);
      host_write(ADDR_REGION_FORCE, 32'h0);
      wait_ns(real'(random_range(50, 150)));
      to_downlink();
      wait_ns(real'(random_range(100, 200)));
    end
    watch_runs = 4'h0;
  endtask

  // CAPTURE AT A STOP RUN
  function automatic bit output_fits(int branch, int index, bit [31:0] word);
    int key;
    key = act_key(branch, history_edge[branch][index]);
    if (word == history_value[branch][index]) return 1'b1;
    return act_other.exists(key) && word == act_other[key];
  endfunction

  function automatic bit output_loose(int branch, int index);
    return act_loose.exists(act_key(branch, history_edge[branch][index]));
  endfunction

  // Every output of the observed branch from the trigger on is stored once and in order, and
  // v[n] is the neighbour's output of u[n]'s own port cycle. Outputs that the block may not have
  // produced (samples of an enable write) may be missing.
  task automatic check_capture_order(int branch);
    bit [31:0] u [CAPTURE_SAMPLES];
    bit [31:0] v [CAPTURE_SAMPLES];
    int        source;
    int        position;
    int        probe;
    int        key;
    bit [31:0] neighbour;
    bit        fits;
    int        skipped;

    source = model.source(branch);
    for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
      host_read(ADDR_CAP_ACT + 16'(4 * n), u[n]);
      host_read(ADDR_CAP_NBR + 16'(4 * n), v[n]);
    end

    position = -1;
    for (int i = 0; i < history_value[branch].size(); i++) begin
      if (act_time_fs(branch, i) < trigger_start_fs) continue;
      if (act_time_fs(branch, i) > trigger_end_fs + longint'(40.0 * period_ns * 1.0e6)) break;
      if (output_fits(branch, i, u[0])) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("CAP_ACT[0] = %08h is no output of branch %0d near its trigger", u[0], branch));
      return;
    end

    skipped = 0;
    for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
      probe = position;
      while (probe < history_value[branch].size() && !output_fits(branch, probe, u[n]) && output_loose(branch, probe))
        probe++;
      if (probe >= history_value[branch].size() || !output_fits(branch, probe, u[n])) begin
        if (n > 0 && u[n] == u[n - 1])
          fail($sformatf("CAP_ACT[%0d] repeats CAP_ACT[%0d] = %08h, the output of the sample presented at edge %0d",
                         n, n - 1, u[n], history_edge[branch][position - 1]));
        else
          fail($sformatf("CAP_ACT[%0d] is %08h, expected %08h, the output of the sample presented at edge %0d", n,
                         u[n], history_value[branch][position], history_edge[branch][position]));
        return;
      end
      skipped += probe - position;
      position = probe;

      key = act_key(source, history_edge[branch][position]);
      neighbour = act_at.exists(key) ? act_at[key] : 32'h0;
      fits = v[n] == neighbour;
      if (act_loose.exists(key) && v[n] == 32'h0) fits = 1'b1;
      if (act_other.exists(key) && v[n] == act_other[key]) fits = 1'b1;
      if (!fits) begin
        fail($sformatf("CAP_NBR[%0d] is %08h, expected %08h, branch %0d's output of edge %0d", n, v[n], neighbour,
                       source, history_edge[branch][position]));
        return;
      end
      position++;
    end
    $display("NOTE %0.3f ns: capture of branch %0d holds each output once, %0d optional outputs not produced",
             $realtime, branch, skipped);
  endtask

  task automatic test_capture_stop();
    int branch;
    int stopping;
    int start;

    load_coupling_set(3);
    set_ctrl(4'hF, 1'b0);
    host_write(ADDR_CAP_DELAY, 32'h0);
    data_mode = DATA_RANDOM;
    stream_on = 4'hF;
    watch_runs = 4'hF;
    wait_ns(300.0);

    // Three stops of the observed branch or of its neighbour during each capture
    for (int variant = 0; variant < 4; variant++) begin
      branch = random_range(0, 3);
      stopping = (variant % 2 == 0) ? branch : model.source(branch);
      trigger_capture(branch);
      wait_core(random_range(40, 120));
      for (int i = 0; i < 3; i++) begin
        start = core_edge;
        enable_in_traffic(stopping, 1'b0);
        while (core_edge < start + random_range(40, 60)) @(negedge clk_core);
        enable_in_traffic(stopping, 1'b1);
        wait_core(random_range(60, 150));
      end
      finish_capture(branch, 8000.0);
      check_capture_order(branch);
    end
    watch_runs = 4'h0;
  endtask

  // ENABLES AND STROBES RUN
  int write_cycles = 0;                  // awvalid to bvalid of a register write, clk_core cycles

  // Strobe timed against a write: distance cycles after its response is due. The write's
  // samples and bookkeeping stay with the caller.
  task automatic strobe_near_write(bit [15:0] address, bit [31:0] data, int distance, output int strobe_edge);
    fork
      host_write(address, data);
      begin
        while (axi_awvalid !== 1'b1) @(negedge clk_core);
        wait_core(write_cycles + distance);
        strobe(strobe_edge);
      end
    join
  endtask

  task automatic measure_write();
    int from;
    fork
      host_write(ADDR_CAP_DELAY, 32'h0);
      begin
        while (axi_awvalid !== 1'b1) @(negedge clk_core);
        from = core_edge;
        while (axi_bvalid !== 1'b1) @(negedge clk_core);
        write_cycles = core_edge - from;
      end
    join
    $display("NOTE register write answered %0d cycles after its address", write_cycles);
  endtask

  // Slot pattern DUDD. A branch enabled by the host in a downlink slot takes no sample before the
  // next strobe; that strobe starts an uplink slot here, so the branch starts at the one after.
  // The previous-sample gains show a sample taken in between, even a zero one: the first output
  // of the restored run then carries the wrong previous sample.
  task automatic test_enable_strobe();
    int strobe_edge;
    int distance;
    int taken_before;
    int sent_before;
    int first_after;
    int stop_edge;

    set_ctrl(4'h0, 1'b0);
    write_set(4, 4'hF, GAINS_STRONG);
    request_load(4, 4'hF);
    wait_load_done(2000.0);
    apply_load(4, 4'hF);
    measure_write();
    configure_tdd(16'hFFFD, 4);
    set_ctrl(4'hF, 1'b1);
    wait_core(STROBE_SPACING + 8);
    data_mode = DATA_RANDOM;
    stream_on = 4'hF;
    watch_runs = 4'hF;

    // Branch 1 off after a run, so its previous sample is a random one
    strobe(strobe_edge);
    wait_ns(200.0);
    strobe(strobe_edge);
    wait_drained(400.0);
    set_ctrl(4'hD, 1'b1);
    for (int i = 0; i < 3; i++) begin
      wait_ns(real'(random_range(60, 120)));
      strobe(strobe_edge);
    end

    // Enable written in slot 0, the uplink strobe from before the write takes effect to well after
    taken_before = samples_taken[1];
    sent_before = words_out[1];
    for (distance = -8; distance <= 10; distance++) begin
      wait_ns(real'(random_range(60, 120)));
      enable_waiting[1] = 1'b1;
      strobe_near_write(ADDR_CTRL, 32'h10F, distance, strobe_edge);
      if (enable_waiting[1]) fail("bench: the uplink strobe came before the enable write");
      wait_drained(400.0);
      wait_ns(real'(random_range(20, 80)));
      strobe(strobe_edge);
      wait_ns(real'(random_range(150, 300)));
      if (!transmits(1)) fail("bench: branch 1 not restored");
      for (int i = 0; i < 2; i++) begin
        strobe(strobe_edge);
        wait_ns(real'(random_range(60, 120)));
      end
      strobe(strobe_edge);
      wait_drained(400.0);
      set_ctrl(4'hD, 1'b1);
      for (int i = 0; i < 3; i++) begin
        wait_ns(real'(random_range(60, 120)));
        strobe(strobe_edge);
      end
    end
    wait_drained(400.0);
    if (samples_taken[1] - taken_before != words_out[1] - sent_before)
      fail($sformatf("branch 1 took %0d samples over the enable sweep and sent %0d", samples_taken[1] - taken_before,
                     words_out[1] - sent_before));
    else $display("NOTE enable sweep: branch 1 took and sent %0d samples", samples_taken[1] - taken_before);

    // Back in slot 0 with branch 1 off: enable it in uplink, where it applies at once
    wait_ns(60.0);
    strobe(strobe_edge);
    set_ctrl(4'hF, 1'b1);
    wait_ns(100.0);
    strobe(strobe_edge);
    wait_ns(200.0);
    strobe(strobe_edge);
    wait_ns(100.0);
    strobe(strobe_edge);
    wait_ns(200.0);

    // Host clear a few cycles before a stopping strobe: branch 2 stops at the write
    for (int round = 0; round < 4; round++) begin
      distance = 2 + 2 * round;
      fork
        enable_in_traffic(2, 1'b0, 1'b1);
        begin
          while (axi_bvalid !== 1'b1) @(negedge clk_core);
          wait_core(distance);
          strobe(strobe_edge);
        end
      join
      wait_drained(400.0);
      set_ctrl(4'hF, 1'b1);
      wait_ns(real'(random_range(50, 100)));
      strobe(strobe_edge);
      wait_ns(real'(random_range(150, 250)));
      strobe(strobe_edge);
      wait_ns(real'(random_range(60, 120)));
      strobe(strobe_edge);
      wait_ns(real'(random_range(100, 200)));
    end

    // TDD disabled a few cycles after a stopping strobe. The change waits until 32 cycles after
    // the stop, so every branch's next run starts at least that far from its last one.
    for (int round = 0; round < 3; round++) begin
      strobe(stop_edge);
      wait_core(3 + 5 * round);
      for (int b = 0; b < 4; b++) begin
        sent_edges[b].delete();
        log_sent[b] = 1'b1;
        band_from[b] = core_edge + 1;
        band_to[b] = NEVER;
        band_opening[b] = 1'b1;
        band_previous[b] = model.previous[b];
        open_window(b, core_edge + 1);
      end
      host_write(ADDR_CTRL, 32'h00F);
      tdd_enabled = 1'b0;
      slot_downlink = 1'b1;
      while (core_edge < stop_edge + 2 + STROBE_SPACING + 8) @(negedge clk_core);
      for (int b = 0; b < 4; b++) begin
        band_to[b] = core_edge;
        last_change_edge[b] = core_edge;
      end
      wait_ns(300.0);
      for (int b = 0; b < 4; b++) begin
        log_sent[b] = 1'b0;
        first_after = NEVER;
        foreach (sent_edges[b][i]) if (sent_edges[b][i] > stop_edge + 1 && sent_edges[b][i] < first_after)
          first_after = sent_edges[b][i];
        if (first_after == NEVER) fail($sformatf("branch %0d did not start after TDD was disabled", b));
        else if (first_after - stop_edge < STROBE_SPACING)
          fail($sformatf("branch %0d took a sample %0d cycles after the stopping strobe, TDD disabled too early", b,
                         first_after - stop_edge));
      end

      // TDD enabled a few cycles after the host starts branch 2, and a strobe soon after. The
      // TDD enable waits until 32 cycles after the start, so the strobe is not a slot strobe
      // and the first slot strobe after it starts slot 0.
      host_write(ADDR_TDD_PATTERN, 32'h3FFFD);
      enable_in_traffic(2, 1'b0, 1'b1);
      wait_core(STROBE_SPACING + random_range(0, 20));
      enable_in_traffic(2, 1'b1, 1'b1);
      fork
        host_write(ADDR_CTRL, 32'h10F);
        begin
          while (axi_awvalid !== 1'b1) @(negedge clk_core);
          while (axi_bvalid !== 1'b1) @(negedge clk_core);
          wait_core(3 + round);
          strobe(strobe_edge);
        end
      join
      while (core_edge < last_change_edge[2] + STROBE_SPACING + 4) @(negedge clk_core);
      tdd_enabled = 1'b1;
      tdd_index = 0;
      check_register(ADDR_TDD_STATUS, 32'h1F, 32'h10);
      wait_ns(100.0);
      set_ctrl(4'hF, 1'b1);
      wait_ns(100.0);
      strobe(strobe_edge);
      wait_ns(200.0);
    end
    watch_runs = 4'h0;
  endtask

  // HOST PORT AT A CORE RESET RUN
  // The monitor counts handshakes from the values just before each clk_axi edge.
  int        axi_edges = 0;
  int        aw_handshakes = 0;
  int        w_handshakes = 0;
  int        ar_handshakes = 0;
  int        b_handshakes = 0;
  int        r_handshakes = 0;
  int        aw_edge = 0;
  int        w_edge = 0;
  int        ar_edge = 0;
  bit [1:0]  last_bresp = 2'b00;
  bit [1:0]  last_rresp = 2'b00;
  bit [31:0] last_rdata = 32'h0;
  bit        watch_reset_ready = 1'b0;

  always @(posedge clk_axi) begin
    axi_edges++;
    if (axi_awvalid && axi_awready === 1'b1) begin
      aw_handshakes++;
      aw_edge = axi_edges;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      w_handshakes++;
      w_edge = axi_edges;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      ar_handshakes++;
      ar_edge = axi_edges;
    end
    if (axi_bvalid === 1'b1 && axi_bready) begin
      b_handshakes++;
      last_bresp = axi_bresp;
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      r_handshakes++;
      last_rresp = axi_rresp;
      last_rdata = axi_rdata;
    end
    if (watch_reset_ready && rst_core_n === 1'b0
        && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
      fail($sformatf("AXI ready high at a clk_axi edge during the core reset (aw %b w %b ar %b)", axi_awready,
                     axi_wready, axi_arready));
  end

  always @(negedge clk_core) begin
    if (watch_reset_ready && rst_core_n === 1'b0
        && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
      fail("AXI ready high during the core reset");
  end

  // Core reset at the current instant, with the bench's view of the branches
  task automatic core_reset_now();
    rst_core_n = 1'b0;
    reset_grace = 4'hF;
    for (int b = 0; b < 4; b++) close_window(b, core_edge);
    #(SETTLE_NS);
    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
      fail("AXI ready still high after rst_core_n fell");
    #(3.0);
    for (int b = 0; b < 4; b++) realign_begin(b);
    reset_grace = 4'h0;
  endtask

  // Release just after a clk_core falling edge, at either phase of clk_axi
  task automatic core_release_now();
    wait_core(random_range(0, 1));
    @(negedge clk_core);
    reset_bench_state();
    forget_fifo_words();
    for (int b = 0; b < 4; b++) open_window(b, core_edge + 1);
    rst_core_n = 1'b1;
    for (int b = 0; b < 4; b++) realign_end(b, core_edge + 1);
  endtask

  task automatic wait_handshakes(ref int count, input int target, input int ticks);
    for (int i = 0; i < ticks && count < target; i++) axi_tick();
  endtask

  task automatic test_axi_core_reset();
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0]  held;
    bit        write;
    int        aw_before;
    int        w_before;
    int        ar_before;
    int        b_before;
    int        r_before;
    int        released_at;
    int        kind;
    int        guard;
    int        hold;
    string     what;

    set_ctrl(4'h0, 1'b0);
    wait_drained(400.0);
    watch_reset_ready = 1'b1;

    // Case A: readies up, core reset before the edge that would take the write
    for (int trial = 0; trial < 6; trial++) begin
      value = 32'(random_range(1, 4095));
      axi_acquire();
      aw_before = aw_handshakes;
      w_before = w_handshakes;
      b_before = b_handshakes;
      axi_tick();
      axi_awaddr = ADDR_CAP_DELAY;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      guard = 0;
      do begin
        axi_tick();
        #(SETTLE_NS);
        guard++;
      end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && guard < 100);
      if (aw_handshakes != aw_before) fail("bench: the write was taken before its readies were seen");
      #(real'(random_range(5, 130)) / 100.0 * period_ns);
      core_reset_now();
      wait_core(random_range(5, 25));
      if (aw_handshakes != aw_before || w_handshakes != w_before)
        fail($sformatf("write taken during the core reset (trial %0d)", trial));
      core_release_now();
      released_at = axi_edges;
      while (aw_handshakes == aw_before || w_handshakes == w_before) begin
        axi_tick();
        if (aw_handshakes != aw_before) axi_awvalid = 1'b0;
        if (w_handshakes != w_before) axi_wvalid = 1'b0;
        if (axi_edges > released_at + 40) break;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      if (aw_handshakes == aw_before || w_handshakes == w_before)
        fail("write presented through a core reset not taken after the release");
      else if (aw_edge > released_at && (aw_edge - released_at != 4 || w_edge - released_at != 4))
        fail($sformatf("write presented through a core reset taken at clk_axi edges %0d and %0d after the release, %s",
                       aw_edge - released_at, w_edge - released_at, "expected the fourth"));
      wait_handshakes(b_handshakes, b_before + 1, 200);
      repeat (20) axi_tick();
      if (b_handshakes - b_before != 1)
        fail($sformatf("write across a core reset answered %0d times (case A, trial %0d)", b_handshakes - b_before,
                       trial));
      else if (last_bresp != RESP_OKAY) fail($sformatf("write taken after the core reset answered %0d", last_bresp));
      axi_lock = 1'b0;
      check_register(ADDR_CAP_DELAY, 32'hFFF, value);
    end

    // Case A, read: arready up, core reset before the edge that would take the read
    for (int trial = 0; trial < 6; trial++) begin
      axi_acquire();
      ar_before = ar_handshakes;
      r_before = r_handshakes;
      axi_tick();
      axi_araddr = ADDR_ID;
      axi_arvalid = 1'b1;
      guard = 0;
      do begin
        axi_tick();
        #(SETTLE_NS);
        guard++;
      end while (axi_arready !== 1'b1 && guard < 100);
      if (ar_handshakes != ar_before) fail("bench: the read was taken before its ready was seen");
      #(real'(random_range(5, 130)) / 100.0 * period_ns);
      core_reset_now();
      wait_core(random_range(5, 25));
      if (ar_handshakes != ar_before) fail($sformatf("read taken during the core reset (trial %0d)", trial));
      core_release_now();
      released_at = axi_edges;
      while (ar_handshakes == ar_before) begin
        axi_tick();
        if (axi_edges > released_at + 40) break;
      end
      axi_arvalid = 1'b0;
      if (ar_handshakes == ar_before) fail("read presented through a core reset not taken after the release");
      else if (ar_edge - released_at != 4)
        fail($sformatf("read presented through a core reset taken at clk_axi edge %0d after the release, %s",
                       ar_edge - released_at, "expected the fourth"));
      wait_handshakes(r_handshakes, r_before + 1, 200);
      repeat (20) axi_tick();
      if (r_handshakes - r_before != 1)
        fail($sformatf("read across a core reset answered %0d times (case A, trial %0d)", r_handshakes - r_before,
                       trial));
      else if (last_rresp != RESP_OKAY) fail($sformatf("read taken after the core reset answered %0d", last_rresp));
      else check_word("ID read taken after the core reset", last_rdata, 32'h4C44_5031);
      axi_lock = 1'b0;
    end

    // Case B: transfer taken, core reset before its response. One response, OKAY or SLVERR.
    for (int trial = 0; trial < 12; trial++) begin
      kind = trial % 4;
      write = kind == 0 || kind == 2;
      case (kind)
        0: what = "register write";
        1: what = "register read";
        2: what = "table write";
        default: what = "capture read";
      endcase
      axi_acquire();
      aw_before = aw_handshakes;
      w_before = w_handshakes;
      ar_before = ar_handshakes;
      b_before = b_handshakes;
      r_before = r_handshakes;
      axi_tick();
      if (write) begin
        axi_awaddr = (kind == 0) ? ADDR_CAP_DELAY : table_address(1, 7, random_range(0, 31), random_range(0, 3));
        axi_wdata = random_word();
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end else begin
        axi_araddr = (kind == 1) ? ADDR_ID : ADDR_CAP_ACT + 16'(4 * random_range(0, 1023));
        axi_arvalid = 1'b1;
      end
      guard = 0;
      while ((axi_awvalid || axi_wvalid || axi_arvalid) && guard < 100) begin
        axi_tick();
        if (aw_handshakes != aw_before) axi_awvalid = 1'b0;
        if (w_handshakes != w_before) axi_wvalid = 1'b0;
        if (ar_handshakes != ar_before) axi_arvalid = 1'b0;
        guard++;
      end
      repeat (trial / 4) axi_tick();
      #(real'(random_range(5, 130)) / 100.0 * period_ns);
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
        $display("NOTE %s answered before the core reset, %0d clk_axi cycles after it was taken", what, trial / 4);
      core_reset_now();
      wait_core(random_range(5, 25));
      core_release_now();
      if (write) wait_handshakes(b_handshakes, b_before + 1, 200);
      else wait_handshakes(r_handshakes, r_before + 1, 200);
      repeat (30) axi_tick();
      if (write && b_handshakes - b_before != 1)
        fail($sformatf("%s taken before a core reset answered %0d times", what, b_handshakes - b_before));
      else if (!write && r_handshakes - r_before != 1)
        fail($sformatf("%s taken before a core reset answered %0d times", what, r_handshakes - r_before));
      else if (write && last_bresp != RESP_OKAY && last_bresp != RESP_SLVERR)
        fail($sformatf("%s across a core reset answered %0d", what, last_bresp));
      else if (!write && last_rresp == RESP_SLVERR && last_rdata != 32'h0)
        fail($sformatf("%s across a core reset answered SLVERR with data %08h", what, last_rdata));
      else if (!write && kind == 1 && last_rresp == RESP_OKAY && last_rdata != 32'h4C44_5031)
        fail($sformatf("ID read across a core reset gave %08h", last_rdata));
      else if (!write && last_rresp != RESP_OKAY && last_rresp != RESP_SLVERR)
        fail($sformatf("%s across a core reset answered %0d", what, last_rresp));
      else $display("NOTE %s taken before a core reset answered %0d", what, write ? last_bresp : last_rresp);
      axi_lock = 1'b0;
    end

    // Case C: response waiting for bready or rready when the core reset comes
    for (int trial = 0; trial < 4; trial++) begin
      write = trial % 2 == 0;
      axi_acquire();
      aw_before = aw_handshakes;
      w_before = w_handshakes;
      ar_before = ar_handshakes;
      b_before = b_handshakes;
      r_before = r_handshakes;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_tick();
      if (write) begin
        axi_awaddr = ADDR_CAP_DELAY;
        axi_wdata = 32'h0000_0123;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end else begin
        axi_araddr = ADDR_ID;
        axi_arvalid = 1'b1;
      end
      guard = 0;
      while (axi_bvalid !== 1'b1 && axi_rvalid !== 1'b1 && guard < 200) begin
        axi_tick();
        if (aw_handshakes != aw_before) axi_awvalid = 1'b0;
        if (w_handshakes != w_before) axi_wvalid = 1'b0;
        if (ar_handshakes != ar_before) axi_arvalid = 1'b0;
        guard++;
      end
      held = write ? axi_bresp : axi_rresp;
      data = axi_rdata;
      repeat (random_range(0, 3)) axi_tick();
      #(real'(random_range(5, 130)) / 100.0 * period_ns);
      core_reset_now();
      hold = random_range(5, 25);
      for (int i = 0; i < hold; i++) begin
        @(negedge clk_core);
        if (!axi_bready && !axi_rready && (write ? axi_bvalid : axi_rvalid) !== 1'b1) begin
          fail($sformatf("%s fell during the core reset with %s low", write ? "bvalid" : "rvalid",
                         write ? "bready" : "rready"));
          break;
        end
        if (!axi_bready && !axi_rready && ((write ? axi_bresp : axi_rresp) !== held || (!write && axi_rdata !== data)))
          fail("response changed during the core reset while it waited");
        if (trial >= 2 && i == 3) begin
          axi_bready = 1'b1;
          axi_rready = 1'b1;
        end
      end
      core_release_now();
      repeat (4) axi_tick();
      if (trial < 2 && (write ? axi_bvalid : axi_rvalid) !== 1'b1)
        fail($sformatf("%s fell after the core reset before the host took it", write ? "bvalid" : "rvalid"));
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      repeat (30) axi_tick();
      if (write && b_handshakes - b_before != 1)
        fail($sformatf("write response held through a core reset taken %0d times", b_handshakes - b_before));
      if (!write && r_handshakes - r_before != 1)
        fail($sformatf("read response held through a core reset taken %0d times", r_handshakes - r_before));
      if (!write && r_handshakes - r_before == 1 && (last_rresp != held || last_rdata != data))
        fail($sformatf("read response held through a core reset changed to %0d, %08h", last_rresp, last_rdata));
      axi_lock = 1'b0;
    end

    watch_reset_ready = 1'b0;
    check_register(ADDR_ID, 32'hFFFF_FFFF, 32'h4C44_5031);
    host_write(ADDR_CAP_DELAY, 32'h0000_0321);
    check_register(ADDR_CAP_DELAY, 32'hFFF, 32'h321);
  endtask

  // RUN SELECTION
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.0f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // A run may list several tests joined by '+', each after a full reset. The random numbers
  // follow the first name, so the first test runs as it does alone.
  string test_list [$];
  int    test_turn = 0;

  function automatic void split_test_names();
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic bit selected(string name);
    foreach (test_list[i]) if (test_list[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_turn(string name);
    while (test_list[test_turn] != name) #(10.0);
    if (test_list.size() > 1) $display("NOTE %0.3f ns: test %s starts", $realtime, name);
  endtask

  // Checks of a finished test, then the bench's defaults and a full reset for the next one
  task automatic end_turn();
    int total;
    if (test_turn + 1 >= test_list.size()) finish_run();
    stream_on = 4'h0;
    wait_drained(3000.0);
    check_underrun_counters(total);
    if (latency_spread() != 0)
      fail($sformatf("a branch moved by %0d converter cycles between runs in test %s", latency_spread(),
                     test_list[test_turn]), 1'b1);
    data_mode = DATA_RANDOM;
    present_outside = 1'b0;
    close_strobes = 1'b0;
    clock_kept = 4'h0;
    enable_waiting = 4'h0;
    mute_window = 4'h0;
    response_stall = 0;
    set_valid_mode(VALID_LOCKED);
    set_loop_delay(40);
    apply_reset();
    test_turn++;
  endtask

  initial begin : main
    bit [31:0] name_hash;
    string     first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    split_test_names();
    watchdog_ns = 0.0;
    foreach (test_list[i]) watchdog_ns += (test_list[i] == "realign") ? 500000.0 : 200000.0;
    first = test_list[0];
    name_hash = 32'h811C_9DC5;
    for (int i = 0; i < first.len(); i++) name_hash = (name_hash ^ 32'(first[i])) * 32'h0100_0193;
    random_state = name_hash ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0) random_state = 32'h1;
    for (int b = 0; b < 4; b++) dac_phase[b] = real'(random_range(0, 999)) / 1000.0 * DAC_PERIOD_NS;
    orx_phase = real'(random_range(0, 999)) / 1000.0 * ORX_PERIOD_NS;
    $display("NOTE test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    fork
      run_core_clock();
      run_dac_clock(0);
      run_dac_clock(1);
      run_dac_clock(2);
      run_dac_clock(3);
      run_orx_clock();
    join_none

    set_loop_delay(40);
    apply_reset();
    test_ready = 1'b1;
    foreach (test_list[i]) begin
      if (!(test_list[i] inside {"workload", "datapath", "loads", "capture", "estimator", "fifo", "resets_core",
                                 "resets_other", "strobes", "host", "realign", "dac_stop", "xbar_stop",
                                 "capture_stop", "enable_strobe", "axi_core_reset"})) begin
        fail($sformatf("unknown test %s", test_list[i]));
        finish_run();
      end
    end
  end

  // Each run is its own process, which keeps the generated code of each one small.
  bit test_ready = 1'b0;

  task automatic wait_ready();
    while (!test_ready) #(10.0);
  endtask

  initial begin : run_workload
    wait_ready();
    if (selected("workload")) begin
      take_turn("workload");
      test_workload();
      end_turn();
    end
  end

  initial begin : run_datapath
    wait_ready();
    if (selected("datapath")) begin
      take_turn("datapath");
      test_datapath();
      end_turn();
    end
  end

  initial begin : run_loads
    wait_ready();
    if (selected("loads")) begin
      take_turn("loads");
      test_loads();
      end_turn();
    end
  end

  initial begin : run_capture
    wait_ready();
    if (selected("capture")) begin
      take_turn("capture");
      test_capture();
      end_turn();
    end
  end

  initial begin : run_estimator
    wait_ready();
    if (selected("estimator")) begin
      take_turn("estimator");
      test_estimator();
      end_turn();
    end
  end

  initial begin : run_fifo
    wait_ready();
    if (selected("fifo")) begin
      take_turn("fifo");
      test_fifo();
      end_turn();
    end
  end

  initial begin : run_resets_core
    wait_ready();
    if (selected("resets_core")) begin
      take_turn("resets_core");
      test_resets_core();
      end_turn();
    end
  end

  initial begin : run_resets_other
    wait_ready();
    if (selected("resets_other")) begin
      take_turn("resets_other");
      test_resets_other();
      end_turn();
    end
  end

  initial begin : run_strobes
    wait_ready();
    if (selected("strobes")) begin
      take_turn("strobes");
      test_strobes();
      end_turn();
    end
  end

  initial begin : run_host
    wait_ready();
    if (selected("host")) begin
      take_turn("host");
      test_host();
      end_turn();
    end
  end

  initial begin : run_realign
    wait_ready();
    if (selected("realign")) begin
      take_turn("realign");
      test_realign();
      end_turn();
    end
  end

  initial begin : run_dac_stop
    wait_ready();
    if (selected("dac_stop")) begin
      take_turn("dac_stop");
      test_dac_stop();
      end_turn();
    end
  end

  initial begin : run_xbar_stop
    wait_ready();
    if (selected("xbar_stop")) begin
      take_turn("xbar_stop");
      test_xbar_stop();
      end_turn();
    end
  end

  initial begin : run_capture_stop
    wait_ready();
    if (selected("capture_stop")) begin
      take_turn("capture_stop");
      test_capture_stop();
      end_turn();
    end
  end

  initial begin : run_enable_strobe
    wait_ready();
    if (selected("enable_strobe")) begin
      take_turn("enable_strobe");
      test_enable_strobe();
      end_turn();
    end
  end

  initial begin : run_axi_core_reset
    wait_ready();
    if (selected("axi_core_reset")) begin
      take_turn("axi_core_reset");
      test_axi_core_reset();
      end_turn();
    end
  end

endmodule
