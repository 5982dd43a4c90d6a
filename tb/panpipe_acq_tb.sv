// Panpipe-ACQ top-level testbench

module panpipe_acq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import panpipe_bench_pkg::*;

  localparam string DEFAULT_CASES = "tests/cases/bench";

  // clocks
  logic    clk_pll;
  logic    clk_cfg;
  logic    clk_ref;
  logic    clk_dem;
  real     pll_period;
  realtime pll_high;
  realtime pll_low;
  realtime pll_start;
  realtime ref_start;
  realtime dem_start;
  bit      pll_run;
  bit      pll_parked;
  longint  pll_cycles;

  // resets and test inputs
  logic        core_rst_n;
  logic        dem_rst_n;
  logic        axi_aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // demodulator port
  logic         dem_sample_valid;
  logic [9:0]   dem_sample_i;
  logic [9:0]   dem_sample_q;
  logic         dem_bin_valid;
  logic [11:0]  dem_bin_i;
  logic [11:0]  dem_bin_q;
  logic [12:0]  dem_bin_index;
  logic         dem_slow_ack;
  logic         dem_slow_request;
  logic         dem_lock;
  logic [1:0]   dem_mode;
  logic [1:0]   dem_guard;
  logic [13:0]  dem_timing;
  logic [11:0]  dem_ffo;
  logic [7:0]   dem_ifo;
  logic         dem_estimate_valid;
  logic         dem_estimate_update;
  logic [101:0] dem_tmcc_info;
  logic         dem_tmcc_error;
  logic         dem_tmcc_valid;
  logic         dem_tmcc_update;
  logic         dem_alarm;

  // register port
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  panpipe_acq dut (
    .clk_pll             (clk_pll),
    .clk_cfg             (clk_cfg),
    .clk_ref             (clk_ref),
    .clk_dem             (clk_dem),
    .core_rst_n          (core_rst_n),
    .dem_rst_n           (dem_rst_n),
    .axi_aresetn         (axi_aresetn),
    .dem_sample_valid    (dem_sample_valid),
    .dem_sample_i        (dem_sample_i),
    .dem_sample_q        (dem_sample_q),
    .dem_bin_valid       (dem_bin_valid),
    .dem_bin_i           (dem_bin_i),
    .dem_bin_q           (dem_bin_q),
    .dem_bin_index       (dem_bin_index),
    .dem_slow_ack        (dem_slow_ack),
    .dem_lock            (dem_lock),
    .dem_mode            (dem_mode),
    .dem_guard           (dem_guard),
    .dem_timing          (dem_timing),
    .dem_ffo             (dem_ffo),
    .dem_ifo             (dem_ifo),
    .dem_estimate_valid  (dem_estimate_valid),
    .dem_estimate_update (dem_estimate_update),
    .dem_tmcc_info       (dem_tmcc_info),
    .dem_tmcc_error      (dem_tmcc_error),
    .dem_tmcc_valid      (dem_tmcc_valid),
    .dem_tmcc_update     (dem_tmcc_update),
    .dem_alarm           (dem_alarm),
    .dem_slow_request    (dem_slow_request),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  demod_source u_source (
    .clk_dem          (clk_dem),
    .dem_rst_n        (dem_rst_n),
    .slow_request     (dem_slow_request),
    .pll_cycles       (pll_cycles),
    .dem_slow_ack     (dem_slow_ack),
    .dem_sample_valid (dem_sample_valid),
    .dem_sample_i     (dem_sample_i),
    .dem_sample_q     (dem_sample_q),
    .dem_bin_valid    (dem_bin_valid),
    .dem_bin_i        (dem_bin_i),
    .dem_bin_q        (dem_bin_q),
    .dem_bin_index    (dem_bin_index)
  );

  axi_lite_master u_host (
    .clk_cfg     (clk_cfg),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  output_checker u_check (
    .clk_pll             (clk_pll),
    .clk_ref             (clk_ref),
    .core_rst_n          (core_rst_n),
    .pll_cycles          (pll_cycles),
    .dem_mode            (dem_mode),
    .dem_guard           (dem_guard),
    .dem_timing          (dem_timing),
    .dem_ffo             (dem_ffo),
    .dem_ifo             (dem_ifo),
    .dem_estimate_valid  (dem_estimate_valid),
    .dem_estimate_update (dem_estimate_update),
    .dem_tmcc_info       (dem_tmcc_info),
    .dem_tmcc_error      (dem_tmcc_error),
    .dem_tmcc_valid      (dem_tmcc_valid),
    .dem_tmcc_update     (dem_tmcc_update),
    .dem_lock            (dem_lock),
    .dem_alarm           (dem_alarm),
    .dem_slow_request    (dem_slow_request)
  );

  // Run state
  string       test_name;
  int          seed;
  int          errors;
  string       first_error;
  logic [31:0] expect_words [EXPECT_WORDS] = '{default: '0};
  logic [31:0] tmcc_expect [TMCC_HEADER_WORDS + 16 * TMCC_FRAME_WORDS];
  logic [31:0] class_words [512];
  logic [31:0] control_value;
  longint      sample_base;
  longint      bin_base;
  longint      samples_offered_base;
  longint      bins_offered_base;
  longint      samples_dropped_base;
  longint      bins_dropped_base;
  int          tmcc_ready_symbol;
  longint      limit_us;
  string       sequence_name;
  string       cases;

  // Configure the run, then start the clocks and the test, all from one process so that
  // nothing reads a setting before it is made
  initial begin
    $timeformat(-9, 3, " ns", 14);
    clk_pll = 0;
    clk_cfg = 0;
    clk_ref = 0;
    clk_dem = 0;
    pll_run = 1;
    pll_parked = 0;
    pll_cycles = 0;
    core_rst_n = 0;
    dem_rst_n = 0;
    axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    errors = 0;
    first_error = "";
    control_value = '0;
    sample_base = 0;
    bin_base = 0;
    samples_offered_base = 0;
    bins_offered_base = 0;
    samples_dropped_base = 0;
    bins_dropped_base = 0;
    tmcc_ready_symbol = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "tmcc_short";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = DEFAULT_CASES;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", pll_period)) begin
      pll_period = 13.333;
    end
    if (!$value$plusargs("timeout_us=%d", limit_us)) begin
      limit_us = (test_name == "tmcc") ? 55000 : (test_name == "workload") ? 52000 : 8000;
    end
    void'($urandom(seed));
    pll_high = $floor(pll_period * 500.0 + 0.5) / 1000.0;
    pll_low = pll_period - pll_high;
    pll_start = real'($urandom_range(13000, 0)) / 1000.0;
    ref_start = real'($urandom_range(41000, 0)) / 1000.0;
    dem_start = real'($urandom_range(15000, 0)) / 1000.0;
    fork
      run_pll_clocks();
      run_ref_clock();
      run_dem_clock();
      run_watchdog();
      run_test();
    join_none
  end

  // clk_pll and clk_cfg from one process, so their rising edges coincide
  task automatic run_pll_clocks();
    #(pll_start);
    forever begin
      if (!pll_run && !clk_cfg) begin
        pll_parked = 1;
        wait (pll_run);
        pll_parked = 0;
      end
      clk_pll = 1;
      clk_cfg = !clk_cfg;
      pll_cycles++;
      #(pll_high);
      clk_pll = 0;
      #(pll_low);
    end
  endtask

  task automatic run_ref_clock();
    #(ref_start);
    forever begin
      clk_ref = 1;
      #(REF_PERIOD_NS / 2.0);
      clk_ref = 0;
      #(REF_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_dem_clock();
    #(dem_start);
    forever begin
      clk_dem = 1;
      #(DEM_PERIOD_NS / 2.0);
      clk_dem = 0;
      #(DEM_PERIOD_NS / 2.0);
    end
  endtask

  // Reporting

  function automatic void fail(input string message);
    $display("%t ERROR %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    string reason;
    int total;
    total = errors + u_host.errors + u_check.errors;
    reason = first_error;
    if (reason == "") begin
      reason = u_host.first_error;
    end
    if (reason == "") begin
      reason = u_check.first_error;
    end
    $display("%t run %s: %0d errors, %0d writes, %0d reads, %0d estimate and %0d TMCC updates", $realtime,
             test_name, total, u_host.writes_okay + u_host.writes_error, u_host.reads_done,
             u_check.estimate_toggles, u_check.tmcc_toggles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // Watchdog on simulated time
  task automatic run_watchdog();
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s did not end within %0d us", test_name, limit_us));
    finish_run();
  endtask

  // Waits

  // Convert a time to ps through a real variable, which keeps its fraction
  function automatic longint to_ps(input realtime time_ns);
    real scaled;
    scaled = $floor(time_ns * 1000.0 + 0.5);
    return longint'(scaled);
  endfunction

  function automatic longint now_ps();
    return to_ps($realtime);
  endfunction

  function automatic realtime delay_to(input longint time_ps);
    return real'(time_ps - now_ps()) / 1000.0;
  endfunction

  // Wait until 1 ns after a rising edge of clk_ref or clk_dem. Both run free from their start,
  // so their edges are computed, and the simulator keeps no trigger for them.
  function automatic realtime delay_after_edges(input realtime start, input longint period_ps, input int cycles);
    longint start_ps;
    longint edge_ps;
    // No edge to wait for: the edge before now would give a negative delay
    if (cycles < 1) begin
      return 0.0;
    end
    start_ps = to_ps(start);
    if (now_ps() < start_ps) begin
      edge_ps = start_ps;
    end else begin
      edge_ps = start_ps + ((now_ps() - start_ps) / period_ps + 1) * period_ps;
    end
    edge_ps += longint'(cycles - 1) * period_ps;
    return delay_to(edge_ps) + 1.0;
  endfunction

  task automatic wait_ref(input int cycles);
    #(delay_after_edges(ref_start, REF_PERIOD_PS, cycles));
  endtask

  task automatic wait_dem(input int cycles);
    #(delay_after_edges(dem_start, DEM_PERIOD_PS, cycles));
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #1.0;
  endtask

  // Wait for the demodulator model, woken by its progress event. The bench waits on few
  // distinct events, because the simulator looks at each of them in every step.
  task automatic wait_symbols(input int count);
    while (u_source.symbol_count < count) @(u_source.progress);
  endtask

  task automatic wait_paused();
    while (!u_source.bins_paused) @(u_source.progress);
  endtask

  task automatic wait_tmcc_symbol(input int symbol);
    while (u_source.tmcc_symbol != symbol) @(u_source.progress);
  endtask

  task automatic wait_frame_end(input int frame);
    while (u_source.frame_end_cycles.size() <= frame) @(u_source.progress);
  endtask

  task automatic wait_samples_sent();
    while (u_source.sample_pointer < u_source.sample_length) @(u_source.progress);
  endtask

  task automatic wait_first_bin();
    while (dem_bin_valid !== 1'b1) @(u_source.progress);
  endtask

  // Poll the bin pointer, which changes in every cycle
  task automatic wait_bin_pointer(input int pointer);
    while (u_source.bin_pointer < pointer) begin
      wait_dem(1);
    end
  endtask

  task automatic wait_parked();
    while (!pll_parked) begin
      wait_ref(1);
    end
  endtask

  // Register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_host.write(address, data, response);
    check(response === RESP_OKAY, $sformatf("write 0x%08h to 0x%03h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic reg_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    u_host.write(address, data, response);
    check(response === expected, $sformatf("write 0x%08h to 0x%03h answered %b, expected %b", data, address,
                                           response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_host.read(address, data, response);
    check(response === RESP_OKAY, $sformatf("read of 0x%03h answered %b, expected OKAY", address, response));
  endtask

  task automatic reg_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (expected & mask), $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                                      address, data, expected, mask));
  endtask

  task automatic reg_read_error(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    u_host.read(address, data, response);
    check(response === RESP_SLVERR && data === 32'h0,
          $sformatf("read of 0x%03h answered %b with 0x%08h, expected SLVERR with 0", address, response, data));
  endtask

  // Poll a register until its masked value matches, answered OKAY
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int tries, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    for (int attempt = 0; attempt < tries; attempt++) begin
      u_host.read(address, data, response);
      if (response === RESP_OKAY && (data & mask) === value) begin
        return;
      end
      wait_cfg(4);
    end
    fail($sformatf("timed out waiting for %s (0x%03h last 0x%08h)", what, address, data));
  endtask

  // Bring-up

  task automatic apply_resets();
    core_rst_n = 0;
    dem_rst_n = 0;
    axi_aresetn = 0;
    wait_ref(8);
    wait_dem(1);
    dem_rst_n = 1;
    @(posedge clk_cfg);
    #1.0;
    axi_aresetn = 1;
    wait_ref(1);
    core_rst_n = 1;
  endtask

  // Follow the host sequence up to clk_core on clk_pll
  task automatic bring_up();
    poll(ADDR_CLOCK_STATUS, 32'h4, 32'h4, 500, "CLOCK_STATUS.ready");
    reg_write(ADDR_CLOCK_SELECT, 32'h1);
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h1, 500, "CLOCK_STATUS.on_pll");
    u_check.arm();
    wait_slow_release(400);
    $display("%t clk_core on clk_pll", $realtime);
  endtask

  task automatic wait_slow_release(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (dem_slow_request === 1'b0 && dem_slow_ack === 1'b0) begin
        return;
      end
      wait_dem(1);
    end
    fail("dem_slow_request stayed high on clk_pll");
  endtask

  // Switch clk_core to clk_ref and wait until it runs there
  task automatic switch_to_ref();
    reg_write(ADDR_CLOCK_SELECT, 32'h0);
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h0, 500, "CLOCK_STATUS off clk_pll");
  endtask

  task automatic switch_to_pll();
    reg_write(ADDR_CLOCK_SELECT, 32'h1);
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h1, 500, "CLOCK_STATUS.on_pll");
  endtask

  // Cases

  function automatic int case_size();
    return int'(expect_words[EXPECT_FFT_SIZE]);
  endfunction

  // Fail on a stimulus file that is missing, because the simulator only warns and reads zeros
  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(handle);
    end
  endfunction

  task automatic load_case(input string name, input bit wrap);
    require_file({cases, "/expect_", name, ".hex"});
    $readmemh({cases, "/expect_", name, ".hex"}, expect_words);
    require_file({cases, "/samples_", name, ".hex"});
    u_source.load_samples({cases, "/samples_", name, ".hex"}, int'(expect_words[EXPECT_SAMPLES]));
    if (expect_words[EXPECT_FLAGS][CASE_BINS]) begin
      require_file({cases, "/bins_", name, ".hex"});
      u_source.load_bins({cases, "/bins_", name, ".hex"}, case_size());
    end
    u_source.sample_wrap = wrap;
    $display("%t case %s: mode %0d guard %0d, %0d samples, N = %0d", $realtime, name,
             expect_words[EXPECT_MODE], expect_words[EXPECT_GUARD], expect_words[EXPECT_SAMPLES], case_size());
  endtask

  // Write the class table of one mode, and mark its TMCC bins for the source. A case may ask for the
  // table that marks the TMCC carriers as continual pilots, which they are while no frame is sent.
  task automatic load_class(input int mode, input int ifo);
    int    words;
    string table_name;
    logic [31:0] address;
    words = (2048 << mode) / 16;
    table_name = $sformatf("class_m%0d", mode + 1);
    if (expect_words[EXPECT_FLAGS][CASE_TMCC_PILOTS]) begin
      table_name = {table_name, "_tmcc_pilots"};
    end
    require_file({cases, "/", table_name, ".hex"});
    $readmemh({cases, "/", table_name, ".hex"}, class_words, 0, words - 1);
    reg_write(ADDR_CLASS_ADDR, 32'h0);
    for (int word = 0; word < words; word++) begin
      reg_write(ADDR_CLASS_DATA, class_words[word]);
    end
    reg_read(ADDR_CLASS_ADDR, address);
    check(address == 32'(words % 512), $sformatf("CLASS_ADDR is %0d after %0d words", address, words));
    for (int k = 0; k < (2048 << mode); k++) begin
      int j;
      j = k - ifo;
      u_source.tmcc_carrier[k] = 0;
      if (j >= 0 && j < (2048 << mode)) begin
        u_source.tmcc_carrier[k] = (class_words[j / 16][2 * (j % 16) +: 2] == 2'd2);
      end
    end
    $display("%t class table %s loaded (%0d words)", $realtime, table_name, words);
  endtask

  // Stream control and the sample and bin scoreboard

  task automatic pause_streams();
    u_source.sample_enable = 0;
    u_source.bin_enable = 0;
    wait_paused();
    wait_dem(64);
  endtask

  // Stop both streams at once for a run's last scoreboard, leaving a symbol unfinished
  task automatic stop_streams();
    u_source.sample_enable = 0;
    u_source.bin_enable = 0;
    u_source.halt = 1;
    wait_paused();
    wait_dem(64);
    u_source.halt = 0;
  endtask

  task automatic resume_streams(input bit samples_taken);
    u_source.sample_enable = samples_taken;
    u_source.bin_enable = 1;
  endtask

  task automatic read_intake(output longint samples_taken, output longint bins_taken, output longint samples_dropped,
                             output longint bins_dropped);
    logic [31:0] value;
    reg_read(ADDR_SAMPLES_TAKEN, value);
    samples_taken = value;
    reg_read(ADDR_SAMPLES_DROPPED, value);
    samples_dropped = value;
    reg_read(ADDR_BINS_TAKEN, value);
    bins_taken = value;
    reg_read(ADDR_BINS_DROPPED, value);
    bins_dropped = value;
  endtask

  // Note the counters and the offered words at a quiet point
  task automatic intake_baseline();
    longint samples_taken;
    longint bins_taken;
    longint samples_dropped;
    longint bins_dropped;
    read_intake(samples_taken, bins_taken, samples_dropped, bins_dropped);
    sample_base = samples_taken + samples_dropped;
    bin_base = bins_taken + bins_dropped;
    samples_offered_base = u_source.samples_offered;
    bins_offered_base = u_source.bins_offered;
    samples_dropped_base = samples_dropped;
    bins_dropped_base = bins_dropped;
  endtask

  // Compare counted words with offered words since the baseline, streams paused
  task automatic intake_check(input string where, input longint allowance, input bit expect_no_drop);
    longint samples_taken;
    longint bins_taken;
    longint samples_dropped;
    longint bins_dropped;
    longint samples_offered;
    longint bins_offered;
    read_intake(samples_taken, bins_taken, samples_dropped, bins_dropped);
    samples_offered = u_source.samples_offered - samples_offered_base;
    bins_offered = u_source.bins_offered - bins_offered_base;
    $display("%t %s: samples offered %0d taken+dropped %0d (dropped %0d), bins offered %0d taken+dropped %0d (dropped %0d)",
             $realtime, where, samples_offered, samples_taken + samples_dropped - sample_base, samples_dropped,
             bins_offered, bins_taken + bins_dropped - bin_base, bins_dropped);
    check(samples_taken + samples_dropped - sample_base <= samples_offered,
          $sformatf("%s: %0d samples counted against %0d offered (repeated)", where,
                    samples_taken + samples_dropped - sample_base, samples_offered));
    check(samples_taken + samples_dropped - sample_base >= samples_offered - allowance,
          $sformatf("%s: %0d samples counted against %0d offered (lost)", where,
                    samples_taken + samples_dropped - sample_base, samples_offered));
    check(bins_taken + bins_dropped - bin_base <= bins_offered,
          $sformatf("%s: %0d bins counted against %0d offered (repeated)", where,
                    bins_taken + bins_dropped - bin_base, bins_offered));
    check(bins_taken + bins_dropped - bin_base >= bins_offered - allowance,
          $sformatf("%s: %0d bins counted against %0d offered (lost)", where,
                    bins_taken + bins_dropped - bin_base, bins_offered));
    samples_dropped -= samples_dropped_base;
    bins_dropped -= bins_dropped_base;
    if (expect_no_drop) begin
      check(samples_dropped == 0 && bins_dropped == 0,
            $sformatf("%s: %0d samples and %0d bins dropped at a legal rate", where, samples_dropped, bins_dropped));
    end
  endtask

  // Estimates

  task automatic wait_estimate(input int count, input realtime limit_ns);
    realtime start;
    start = $realtime;
    while (u_check.estimates.size() < count && $realtime - start < limit_ns) begin
      wait_dem(64);
    end
    check(u_check.estimates.size() >= count, $sformatf("no estimate within %0.0f ns", limit_ns));
  endtask

  function automatic int wrap_distance(input int first, input int second, input int modulus);
    int distance;
    distance = (first - second) % modulus;
    if (distance < 0) begin
      distance += modulus;
    end
    if (distance > modulus / 2) begin
      distance = modulus - distance;
    end
    return distance;
  endfunction

  function automatic void check_estimate(input estimate_record record, input string where);
    int timing_error;
    int ffo_error;
    int period;
    period = int'(expect_words[EXPECT_FFT_SIZE] + expect_words[EXPECT_GUARD_SAMPLES]);
    timing_error = wrap_distance(int'(record.timing), int'(expect_words[EXPECT_TIMING]), period);
    ffo_error = wrap_distance(int'(record.ffo), int'(expect_words[EXPECT_FFO][11:0]), 4096);
    check(record.mode == expect_words[EXPECT_MODE][1:0],
          $sformatf("%s: mode %0d, expected %0d", where, record.mode, expect_words[EXPECT_MODE]));
    check(record.guard == expect_words[EXPECT_GUARD][1:0],
          $sformatf("%s: guard %0d, expected %0d", where, record.guard, expect_words[EXPECT_GUARD]));
    check(timing_error <= int'(expect_words[EXPECT_TIMING_TOLERANCE]),
          $sformatf("%s: timing %0d, expected %0d within %0d", where, record.timing, expect_words[EXPECT_TIMING],
                    expect_words[EXPECT_TIMING_TOLERANCE]));
    check(ffo_error <= int'(expect_words[EXPECT_FFO_TOLERANCE]),
          $sformatf("%s: ffo %0d, expected %0d within %0d", where, $signed(record.ffo),
                    $signed(expect_words[EXPECT_FFO][11:0]), expect_words[EXPECT_FFO_TOLERANCE]));
  endfunction

  // Compare every estimate update from the first given one on with the model's list
  function automatic void check_estimate_list(input bit complete, input int first);
    int listed;
    int seen;
    estimate_record updates [$];
    listed = int'(expect_words[EXPECT_UPDATES]);
    foreach (u_check.estimates[i]) begin
      if (i >= first && !u_check.estimates[i].search_result) begin
        updates.push_back(u_check.estimates[i]);
      end
    end
    seen = updates.size();
    if (listed == 0) begin
      return;
    end
    if (complete) begin
      check(seen == listed, $sformatf("%0d estimate updates, the model gives %0d", seen, listed));
    end
    for (int i = 0; i < seen && i < listed; i++) begin
      estimate_record record;
      int base;
      record = updates[i];
      base = EXPECT_UPDATES + 1 + 4 * i;
      check(record.mode == expect_words[base][1:0] && record.guard == expect_words[base + 1][1:0] &&
            record.timing == expect_words[base + 2][13:0] && record.ffo == expect_words[base + 3][11:0],
            $sformatf("estimate update %0d: mode %0d guard %0d timing %0d ffo %0d, the model gives %0d %0d %0d %0d",
                      i, record.mode, record.guard, record.timing, $signed(record.ffo), expect_words[base],
                      expect_words[base + 1], expect_words[base + 2], $signed(expect_words[base + 3][11:0])));
    end
  endfunction

  // Compare the estimate registers with the ports
  task automatic check_estimate_registers();
    logic [31:0] estimate;
    logic [31:0] offset;
    reg_read(ADDR_ESTIMATE, estimate);
    reg_read(ADDR_OFFSET, offset);
    check(estimate[1:0] == dem_mode && estimate[3:2] == dem_guard && estimate[4] == dem_estimate_valid &&
          estimate[29:16] == dem_timing,
          $sformatf("ESTIMATE 0x%08h against ports mode %0d guard %0d valid %0d timing %0d", estimate, dem_mode,
                    dem_guard, dem_estimate_valid, dem_timing));
    check(offset[11:0] == dem_ffo && offset[23:16] == dem_ifo,
          $sformatf("OFFSET 0x%08h against ports ffo 0x%03h ifo 0x%02h", offset, dem_ffo, dem_ifo));
  endtask

  // Run a frequency search started between symbols, so that its passes see the same base symbols
  // as the model's, and compare its result with the model's
  task automatic frequency_search(input int symbols_limit, input logic [11:0] settings, input logic [7:0] expected_ifo,
                                  input logic [31:0] expected_metric, input bit metric_known,
                                  input realtime stream_start = 0);
    logic [31:0] status;
    logic [31:0] metric;
    int          symbol;
    u_source.pause_request = 1;
    wait_paused();
    u_source.base_origin = u_source.symbol_count;
    reg_write(ADDR_SEARCH, {15'h0, 1'b1, 4'h0, settings});
    release_source(stream_start);
    symbol = u_source.symbol_count;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_SEARCH_DONE]) begin
        break;
      end
      if (u_source.symbol_count - symbol > symbols_limit) begin
        fail($sformatf("frequency search not done after %0d symbols", symbols_limit));
        break;
      end
      wait_dem(256);
    end
    check(!status[STATUS_SEARCH_BUSY], "STATUS shows the search busy and done");
    tmcc_ready_symbol = u_source.symbol_count;
    wait_cfg(4);
    reg_read(ADDR_METRIC, metric);
    $display("%t frequency search from %0d in %0d passes done: ifo %0d metric %0d", $realtime,
             $signed(settings[7:0]), settings[11:8], $signed(dem_ifo), metric);
    check(dem_ifo == expected_ifo, $sformatf("ifo %0d, expected %0d", $signed(dem_ifo), $signed(expected_ifo)));
    if (metric_known) begin
      check(metric == expected_metric, $sformatf("METRIC %0d, expected %0d", metric, expected_metric));
    end else begin
      check(metric != 0, "METRIC is 0 after a search");
    end
    check_estimate_registers();
  endtask

  // Start the TMCC sequence on the next symbol, with the decoder just enabled. A lead-in frame
  // carries only the first frame's sync word, so frame sync meets that word twice and must start
  // again from the second. It then stands where a search that found the word would, so the
  // sequence's records still hold.
  task automatic start_tmcc(input string name);
    int          symbols;
    logic [15:0] first_word;
    require_file({cases, "/expect_", name, ".hex"});
    require_file({cases, "/", name, ".hex"});
    $readmemh({cases, "/expect_", name, ".hex"}, tmcc_expect);
    symbols = int'(tmcc_expect[1]);
    u_source.load_tmcc({cases, "/", name, ".hex"}, symbols, TMCC_LEAD_SYMBOLS);

    // copy the phases of B0 to B16 into the lead-in, then hold the phase of B16
    for (int symbol = 0; symbol < TMCC_LEAD_SYMBOLS; symbol++) begin
      int source;
      source = TMCC_LEAD_SYMBOLS + (symbol < 16 ? symbol : 16);
      u_source.tmcc_memory[symbol] = {3'b000, u_source.tmcc_memory[source][0]};
    end

    // check that the sequence opens with a sync word, or the lead-in tests nothing
    for (int bit_number = 1; bit_number <= 16; bit_number++) begin
      first_word[16 - bit_number] = u_source.tmcc_memory[bit_number][0] ^ u_source.tmcc_memory[bit_number - 1][0];
    end
    check(first_word == SYNC_W0 || first_word == SYNC_W1,
          $sformatf("TMCC sequence %s opens with %016b in B1 to B16, not a sync word", name, first_word));

    // the TMCC carriers move to the found offset two symbols after the search
    wait_symbols(tmcc_ready_symbol + 2);
    u_source.pause_request = 1;
    wait_paused();
    control_value[1] = 1;
    reg_write(ADDR_CONTROL, control_value);
    wait_cfg(8);
    u_source.tmcc_symbol = 0;
    u_source.tmcc_overlay = 1;
    u_source.frame_end_cycles.delete();
    u_source.last_symbol_starts.delete();
    u_source.pause_request = 0;
    $display("%t TMCC sequence %s started: a lead-in frame and %0d frames", $realtime, name, tmcc_expect[0]);
  endtask

  function automatic logic [31:0] frame_word(input int frame, input int word);
    return tmcc_expect[TMCC_HEADER_WORDS + frame * TMCC_FRAME_WORDS + word];
  endfunction

  // Check the ports after the end of one frame against its record
  task automatic check_frame(input int frame, inout int seen);
    logic [101:0] info;
    tmcc_record   record;
    int           decoded;
    logic [31:0]  status;
    wait_frame_end(frame);
    repeat (400) @(posedge clk_pll);
    #1.0;
    decoded = 0;
    for (int f = 0; f <= frame; f++) begin
      decoded += int'(frame_word(f, TMCC_DECODED));
    end
    check(u_check.frames.size() == decoded,
          $sformatf("frame %0d: %0d TMCC updates, expected %0d", frame, u_check.frames.size(), decoded));
    info = {frame_word(frame, TMCC_INFO3)[5:0], frame_word(frame, TMCC_INFO2), frame_word(frame, TMCC_INFO1),
            frame_word(frame, TMCC_INFO0)};
    if (frame_word(frame, TMCC_DECODED) != 0 && u_check.frames.size() > seen) begin
      record = u_check.frames[u_check.frames.size() - 1];
      seen = u_check.frames.size();
      check(record.error == frame_word(frame, TMCC_FLAGS)[FLAG_ERROR],
            $sformatf("frame %0d: error %0d, expected %0d", frame, record.error,
                      frame_word(frame, TMCC_FLAGS)[FLAG_ERROR]));
      if (frame_word(frame, TMCC_COMPARE) != 0) begin
        check(record.info == info, $sformatf("frame %0d: info %026h, expected %026h", frame, record.info, info));
      end
      $display("%t frame %0d: TMCC update %0d core cycles after its last bin", $realtime, frame,
               record.pll_cycle - u_source.frame_end_cycles[frame]);
      check(record.pll_cycle - u_source.frame_end_cycles[frame] <= 290,
            $sformatf("frame %0d: TMCC update %0d cycles after the last bin", frame,
                      record.pll_cycle - u_source.frame_end_cycles[frame]));
    end
    check(dem_lock === frame_word(frame, TMCC_FLAGS)[FLAG_LOCK],
          $sformatf("frame %0d: dem_lock %b, expected %0d", frame, dem_lock, frame_word(frame, TMCC_FLAGS)[FLAG_LOCK]));
    check(dem_alarm === frame_word(frame, TMCC_FLAGS)[FLAG_ALARM],
          $sformatf("frame %0d: dem_alarm %b, expected %0d", frame, dem_alarm,
                    frame_word(frame, TMCC_FLAGS)[FLAG_ALARM]));
    reg_read(ADDR_TMCC_STATUS, status);
    check(status[15:8] == frame_word(frame, TMCC_COUNT)[7:0] && status[2] == dem_lock &&
          status[1] == dem_tmcc_valid && status[0] == dem_tmcc_error,
          $sformatf("frame %0d: TMCC_STATUS 0x%08h, expected %0d frames, lock %b, valid %b, error %b", frame,
                    status, frame_word(frame, TMCC_COUNT), dem_lock, dem_tmcc_valid, dem_tmcc_error));
    $display("%t frame %0d ended: %0d updates, lock %b, alarm %b", $realtime, frame, u_check.frames.size(), dem_lock,
             dem_alarm);
  endtask

  task automatic check_tmcc_registers();
    logic [31:0] word [4];
    reg_read(ADDR_TMCC_INFO0, word[0]);
    reg_read(ADDR_TMCC_INFO1, word[1]);
    reg_read(ADDR_TMCC_INFO2, word[2]);
    reg_read(ADDR_TMCC_INFO3, word[3]);
    check({word[3][5:0], word[2], word[1], word[0]} == dem_tmcc_info && word[3][31:6] == 0,
          $sformatf("TMCC_INFO registers %08h %08h %08h %08h against the port", word[3], word[2], word[1], word[0]));
  endtask

  // Start-up shared by the runs
  task automatic start_acquisition(input string name, input bit wrap);
    load_case(name, wrap);
    apply_resets();
    bring_up();
    resume_streams(0);
    control_value = {28'h0, expect_words[EXPECT_MODE][1:0], 2'b01};
    reg_write(ADDR_CONTROL, control_value);
    u_source.sample_enable = 1;
  endtask

  // Search-unit freeze

  // Restart clk_pll at a fixed phase to clk_dem, so that a search started afterwards runs exactly
  // as another started the same way. Give the edge count of the restart edge and the time at
  // which the source must present the first bin.
  task automatic restart_pll(output longint restart_edge, output realtime stream_start);
    longint dem_ps;
    longint pll_ps;
    longint now_ps;
    longint start_ps;
    longint first_negedge_ps;

    // stop clk_pll and clk_cfg in monitor
    switch_to_ref();
    pll_run = 0;
    wait_parked();

    // restart 400 clk_pll cycles and 5 ns before the first bin, which comes on a clk_dem falling
    // edge at least 1 us after the restart
    dem_ps = longint'($rtoi(DEM_PERIOD_NS * 1000.0 + 0.5));
    pll_ps = longint'($rtoi((pll_high + pll_low) * 1000.0 + 0.5));
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
    first_negedge_ps = longint'($rtoi(dem_start * 1000.0 + 0.5)) + dem_ps / 2;
    start_ps = first_negedge_ps + ((now_ps + 400 * pll_ps + 1_000_000 - first_negedge_ps) / dem_ps + 1) * dem_ps;
    stream_start = real'(start_ps) / 1000.0;
    #(stream_start - real'(400 * pll_ps + 5000) / 1000.0 - $realtime);
    pll_run = 1;
    @(posedge clk_pll);
    restart_edge = pll_cycles;
    switch_to_pll();
    wait_slow_release(400);
  endtask

  // Let the paused source go, at once or so that its first bin comes at the given time
  task automatic release_source(input realtime stream_start);
    if (stream_start > 0) begin
      check($realtime < stream_start - DEM_PERIOD_NS, "a timed search cannot start in time");
      #(stream_start - DEM_PERIOD_NS / 2.0 - $realtime);
    end
    u_source.pause_request = 0;
    if (stream_start > 0) begin
      wait_first_bin();
      check($realtime > stream_start - 0.0005 && $realtime < stream_start + 0.0005,
            $sformatf("timed search's first bin at %t, not at %t", $realtime, stream_start));
    end
  endtask

  // Wait for dem_estimate_update to toggle, sampled 1 ns after each clk_pll edge, and give that edge
  task automatic wait_update_edge(input logic update_value, input int limit, output longint update_edge);
    update_edge = -1;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_pll);
      #1.0;
      if (dem_estimate_update !== update_value) begin
        update_edge = pll_cycles;
        return;
      end
    end
    fail($sformatf("no search result within %0d clk_pll cycles", limit));
  endtask

  // Freeze a search in its candidate scan, which needs no further input. It repeats the first
  // search of the modes run, which took plain_edges from its clk_pll restart to its result, from
  // a restart at the same phase to clk_dem, so it runs exactly as that one did until the freeze.
  // The search units get clk_core edges up to the third one that samples dem_slow_ack high, and
  // again from the edge after the one on which dem_slow_request falls, so the result must come
  // late by exactly the edges that the freeze took.
  task automatic freeze_timing(input logic [11:0] settings, input longint plain_edges, input logic [7:0] expected_ifo,
                               input logic [31:0] expected_metric);
    logic        update_value;
    longint      restart_edge;
    realtime     stream_start;
    longint      ack_edge;
    longint      open_edge;
    longint      done_edge;
    logic [31:0] metric;

    $display("%t search-unit freeze in a candidate scan, %0d edges after a clk_pll restart", $realtime, plain_edges - 21);
    control_value = 32'h0;
    reg_write(ADDR_CONTROL, control_value);
    restart_pll(restart_edge, stream_start);
    update_value = dem_estimate_update;

    // start the search, send its two symbols and ask for clk_ref in the second, holding back the
    // acknowledge
    u_source.pause_request = 1;
    u_source.bin_enable = 1;
    wait_paused();
    u_source.base_origin = u_source.symbol_count;
    reg_write(ADDR_SEARCH, {15'h0, 1'b1, 4'h0, settings});
    release_source(stream_start);
    wait_symbols(u_source.base_origin + 1);
    u_source.pause_request = 1;
    u_source.ack_manual = 1;
    wait_bin_pointer(u_source.fft_size / 2);
    reg_write(ADDR_CLOCK_SELECT, 32'h0);
    for (int cycle = 0; cycle < 64 && dem_slow_request !== 1'b1; cycle++) begin
      wait_cfg(1);
    end
    check(dem_slow_request === 1'b1 && u_source.bins_paused == 0, "dem_slow_request not high before the pass's last bin");
    wait_paused();

    // raise dem_slow_ack 1 ns after the edge 24 edges before the result is due
    while (pll_cycles < restart_edge + plain_edges - 24) begin
      @(posedge clk_pll);
    end
    #1.0;
    check(dem_estimate_update === update_value, "search result came before the freeze");
    ack_edge = pll_cycles;
    u_source.dem_slow_ack = 1;
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h0, 500, "CLOCK_STATUS off clk_pll");
    u_source.ack_manual = 0;
    check(dem_estimate_update === update_value, "search result came while frozen");
    wait_ref(20);

    // switch back, noting the edge on which dem_slow_request falls
    fork
      switch_to_pll();
      begin
        open_edge = -1;
        for (int cycle = 0; cycle < 4000 && open_edge < 0; cycle++) begin
          @(posedge clk_pll);
          #1.0;
          if (dem_slow_request === 1'b0) begin
            open_edge = pll_cycles;
          end
        end
        check(open_edge >= 0, "dem_slow_request stayed high after the switch to clk_pll");
        wait_update_edge(update_value, 4000, done_edge);
      end
    join
    $display("%t search with a freeze: %0d edges left at the freeze, result %0d edges after dem_slow_request fell",
             $realtime, restart_edge + plain_edges - (ack_edge + 3), done_edge - open_edge);
    check(done_edge - open_edge == restart_edge + plain_edges - (ack_edge + 3),
          $sformatf("search result %0d edges after dem_slow_request fell, expected %0d", done_edge - open_edge,
                    restart_edge + plain_edges - (ack_edge + 3)));
    reg_read(ADDR_METRIC, metric);
    check(metric == expected_metric && dem_ifo == expected_ifo,
          $sformatf("search across a freeze gave ifo %0d metric %0d, without a freeze %0d and %0d", $signed(dem_ifo),
                    metric, $signed(expected_ifo), expected_metric));
    wait_slow_release(400);
  endtask

  // Runs

  task automatic run_workload(input bit alarm_frames);
    logic [31:0] bins_taken;
    logic [31:0] bin_waits;
    logic [31:0] samples_taken;
    logic [31:0] sample_waits;
    longint      latency;
    int          seen;
    longint      rise_ps;
    longint      latency_ps;
    longint      window_to_ns;
    start_acquisition("m1g2", 1);
    wait_estimate(1, 2_000_000.0);
    if (u_check.estimates.size() > 0) begin
      check_estimate(u_check.estimates[0], "first estimate");
    end
    load_class(int'(dem_mode), int'($signed(expect_words[EXPECT_IFO][7:0])));
    frequency_search(12, expect_words[EXPECT_FLAGS][CASE_FIRST_SETTINGS +: 12], expect_words[EXPECT_IFO][7:0],
                     expect_words[EXPECT_METRIC], expect_words[EXPECT_METRIC_KNOWN][0]);
    start_tmcc(sequence_name);
    if (alarm_frames) begin
      append_alarm_frames();
    end
    seen = 0;
    for (int frame = 0; frame < int'(tmcc_expect[0]); frame++) begin
      check_frame(frame, seen);
      if (frame == 0 && alarm_frames) begin
        reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
      end
      if (frame == 1) begin
        check_tmcc_registers();
        if (alarm_frames) begin
          time_alarm_rise(rise_ps, latency_ps);
        end
      end
    end
    check(u_check.frames.size() > 0, "no TMCC frame decoded");
    if (u_check.frames.size() > 0) begin
      latency = u_check.frames[0].pll_cycle - u_source.frame_end_cycles[1];
      $display("FIGURE tmcc_latency_cycles %0d", latency);
    end
    check_estimate_list(0, 0);

    // pause at a symbol end when the alarm frames follow, so that their symbols stay whole
    if (alarm_frames) begin
      pause_streams();
    end else begin
      stop_streams();
    end
    intake_check("workload", 0, 1);
    reg_read(ADDR_BINS_TAKEN, bins_taken);
    reg_read(ADDR_BIN_WAIT_CYCLES, bin_waits);
    reg_read(ADDR_SAMPLES_TAKEN, samples_taken);
    reg_read(ADDR_SAMPLE_WAIT_CYCLES, sample_waits);
    check(bin_waits != 0 && sample_waits != 0, "no wait cycles counted");
    $display("FIGURE bins_per_core_cycle %0.4f", real'(bins_taken) / real'(bin_waits == 0 ? 1 : bin_waits));
    $display("FIGURE samples_per_core_cycle %0.4f", real'(samples_taken) / real'(sample_waits == 0 ? 1 : sample_waits));

    // The activity for power in acquisition ends here, before the clock stops and monitor
    // stretches of the alarm frames.
    if (alarm_frames) begin
      window_to_ns = longint'($ceil($realtime));
      #(real'(window_to_ns) - $realtime);
      $display("FIGURE acquisition_to_ns %0d", window_to_ns);
      run_alarm_frames(seen, rise_ps, latency_ps);
    end
  endtask

  task automatic run_acquire(input string name, input bit restart);
    realtime     limit;
    int          symbol;
    logic [31:0] status;
    start_acquisition(name, 0);
    limit = real'(expect_words[EXPECT_SAMPLES]) * 2.0 * DEM_PERIOD_NS + 200_000.0;
    wait_estimate(1, limit);
    if (u_check.estimates.size() > 0) begin
      check_estimate(u_check.estimates[0], "first estimate");
    end
    load_class(int'(dem_mode), int'($signed(expect_words[EXPECT_IFO][7:0])));

    // start a search mid-symbol and restart it while busy, so that only the second one finishes
    if (restart) begin
      reg_write(ADDR_SEARCH, SEARCH_RESET | 32'h0001_0000);
      symbol = u_source.symbol_count;
      wait_symbols(symbol + 2);
      reg_read(ADDR_STATUS, status);
      check(status[STATUS_SEARCH_BUSY] && !status[STATUS_SEARCH_DONE],
            $sformatf("STATUS 0x%08h two symbols after SEARCH.start, expected busy", status));
    end
    frequency_search(12, expect_words[EXPECT_FLAGS][CASE_FIRST_SETTINGS +: 12], expect_words[EXPECT_IFO][7:0],
                     expect_words[EXPECT_METRIC], expect_words[EXPECT_METRIC_KNOWN][0]);
    wait_samples_sent();
    wait_dem(200);
    check_estimate_list(1, 0);
    check_estimate_registers();
    stop_streams();
    intake_check(name, 0, 1);
  endtask

  // Search with the guard search off, then run the guard search alone on the pairs that the
  // other runs leave out
  task automatic run_modes();
    string       names [3] = '{"m1g3", "m2g0", "m2g2"};
    logic [31:0] value;
    int          ignored;
    int          first;
    logic [11:0] first_settings;
    logic [7:0]  first_ifo;
    logic [31:0] first_metric;
    longint      restart_edge;
    realtime     stream_start;
    logic        update_value;
    longint      done_edge;

    // search once before any estimate, with the TMCC carriers as pilots
    load_case(names[0], 0);
    apply_resets();
    bring_up();
    control_value = {28'h0, expect_words[EXPECT_MODE][1:0], 2'b00};
    reg_write(ADDR_CONTROL, control_value);
    load_class(int'(expect_words[EXPECT_MODE]), int'($signed(expect_words[EXPECT_IFO][7:0])));

    // time it from a clk_pll restart, for the freeze at the end of the run
    first_settings = expect_words[EXPECT_FLAGS][CASE_FIRST_SETTINGS +: 12];
    first_ifo = expect_words[EXPECT_IFO][7:0];
    first_metric = expect_words[EXPECT_METRIC];
    check(expect_words[EXPECT_METRIC_KNOWN][0], "the first search's metric is not known for the freeze");
    restart_pll(restart_edge, stream_start);
    u_source.pause_request = 1;
    resume_streams(0);
    ignored = u_check.ignored_toggles;
    update_value = dem_estimate_update;
    fork
      frequency_search(12, first_settings, first_ifo, first_metric, 1'b1, stream_start);
      wait_update_edge(update_value, 20000, done_edge);
    join
    check(u_check.ignored_toggles == ignored + 1,
          $sformatf("%0d toggles with valid at 0 for a search result without an estimate", u_check.ignored_toggles - ignored));
    check(dem_estimate_valid === 1'b0, "dem_estimate_valid set by a search result without an estimate");
    reg_read_expect(ADDR_ESTIMATE, 32'h0, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, value);
    check(!value[STATUS_DECIDED], $sformatf("STATUS 0x%08h: guard search decided while off", value));

    // run each pair afresh after guard_enable falls, the first beside a second search
    foreach (names[i]) begin
      if (i > 0) begin
        load_case(names[i], 0);
      end
      first = u_check.estimates.size();
      control_value = {28'h0, expect_words[EXPECT_MODE][1:0], 2'b01};
      reg_write(ADDR_CONTROL, control_value);
      u_source.sample_enable = 1;
      if (i == 0 && expect_words[EXPECT_FLAGS][CASE_SECOND_SEARCH]) begin
        frequency_search(12, expect_words[EXPECT_SECOND_SETTINGS][11:0], expect_words[EXPECT_SECOND_IFO][7:0],
                         expect_words[EXPECT_SECOND_METRIC], expect_words[EXPECT_FLAGS][CASE_SECOND_METRIC_KNOWN]);
      end
      u_source.bin_enable = 0;
      wait_samples_sent();
      wait_dem(200);
      check_estimate_list(1, first);
      check_estimate_registers();
      control_value[0] = 0;
      reg_write(ADDR_CONTROL, control_value);
      u_source.sample_enable = 0;
      wait_dem(8);
    end
    check(dem_estimate_valid === 1'b1, "estimate lost with guard_enable low");
    pause_streams();
    intake_check("modes", 0, 1);
    freeze_timing(first_settings, done_edge - restart_edge, first_ifo, first_metric);
  endtask

  // Reset values and access types of every register
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [1:0]  response;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h02C, 12'h044, 12'h058, 12'h084, 12'hFFC};

    core_rst_n = 0;
    dem_rst_n = 0;
    axi_aresetn = 0;
    wait_cfg(4);
    axi_aresetn = 1;

    // answered while core_rst_n holds the core
    reg_read_error(ADDR_CLOCK_STATUS);
    reg_read_error(ADDR_ID);
    reg_write_expect(ADDR_CLOCK_SELECT, 32'h1, RESP_SLVERR);
    wait_ref(4);
    dem_rst_n = 1;
    core_rst_n = 1;

    // switch registers before and after ready
    poll(ADDR_CLOCK_STATUS, 32'h7, 32'h4, 500, "CLOCK_STATUS.ready without on_pll");
    reg_read_expect(ADDR_CLOCK_SELECT, 32'h0, 32'hFFFF_FFFF);
    reg_read_error(ADDR_ID);
    reg_read_error(ADDR_CONTROL);
    reg_write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR);
    reg_write(ADDR_CLOCK_SELECT, 32'hFFFF_FFFF);
    poll(ADDR_CLOCK_STATUS, 32'h7, 32'h5, 500, "CLOCK_STATUS.on_pll");
    u_check.arm();
    reg_read_expect(ADDR_CLOCK_SELECT, 32'h1, 32'hFFFF_FFFF);

    // reset values
    reg_read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_SEARCH, SEARCH_RESET, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ESTIMATE, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_OFFSET, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_METRIC, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_TMCC_INFO0, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_TMCC_INFO1, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_TMCC_INFO2, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_TMCC_INFO3, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_TMCC_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLASS_DATA, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_BINS_TAKEN, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_BIN_WAIT_CYCLES, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_SAMPLES_TAKEN, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_SAMPLE_WAIT_CYCLES, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_SAMPLES_DROPPED, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_BINS_DROPPED, 32'h0, 32'hFFFF_FFFF);
    reg_read(ADDR_CORE_CYCLES, first_value);
    reg_read(ADDR_CORE_CYCLES, second_value);
    check(second_value > first_value && second_value - first_value < 64,
          $sformatf("CORE_CYCLES went from %0d to %0d over one read", first_value, second_value));
    check(dem_estimate_valid === 1'b0 && dem_tmcc_valid === 1'b0 && dem_lock === 1'b0 && dem_alarm === 1'b0,
          "valid, lock or alarm outputs set after reset");
    check(!$isunknown({dem_estimate_update, dem_tmcc_update, dem_slow_request, axi_awready, axi_wready,
                       axi_bvalid, axi_arready, axi_rvalid, dem_mode, dem_guard, dem_timing, dem_ffo, dem_ifo,
                       dem_tmcc_info, dem_tmcc_error}),
          "an output is unknown after reset");
    check(dem_ifo === 8'h0, "dem_ifo not 0 before a search");

    // read-write fields and byte strobes
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_read_expect(ADDR_CONTROL, 32'h0000_000E, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    reg_read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    reg_write(ADDR_SEARCH, 32'hFFFE_FFFF);
    reg_read_expect(ADDR_SEARCH, 32'h0000_0FFF, 32'hFFFF_FFFF);
    u_host.write_strobe(ADDR_SEARCH, 32'h0000_03AB, 4'b0010, response);
    check(response === RESP_OKAY, "SEARCH write with one strobe not OKAY");
    reg_read_expect(ADDR_SEARCH, 32'h0000_03FF, 32'hFFFF_FFFF);
    reg_write(ADDR_SEARCH, SEARCH_RESET);
    reg_read_expect(ADDR_SEARCH, SEARCH_RESET, 32'hFFFF_FFFF);
    reg_write(ADDR_CLASS_ADDR, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0000_01FF, 32'hFFFF_FFFF);
    u_host.write_strobe(ADDR_CLASS_ADDR, 32'h0000_0012, 4'b0001, response);
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0000_0112, 32'hFFFF_FFFF);
    u_host.write_strobe(ADDR_CLASS_ADDR, 32'h0000_0000, 4'b1110, response);
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0000_0012, 32'hFFFF_FFFF);

    // each write order of address and data
    for (int order = 0; order < 3; order++) begin
      u_host.order = order;
      reg_write(ADDR_CLASS_ADDR, 32'(100 + order));
      reg_read_expect(ADDR_CLASS_ADDR, 32'(100 + order), 32'hFFFF_FFFF);
    end
    u_host.order = 0;

    // a read and a write of one register accepted together
    fork
      reg_write(ADDR_CLASS_ADDR, 32'h0000_0155);
      reg_read_expect(ADDR_CLASS_ADDR, 32'h0000_0155, 32'hFFFF_FFFF);
    join

    // read-only, write-only and W1C registers
    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i]);
      reg_write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    reg_write_expect(ADDR_ID, 32'h0, RESP_SLVERR);
    reg_read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_CLOCK_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_ESTIMATE, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_OFFSET, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_METRIC, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_TMCC_INFO0, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_TMCC_INFO3, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_TMCC_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_BINS_TAKEN, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_expect(ADDR_CORE_CYCLES, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ESTIMATE, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_BINS_TAKEN, 32'h0, 32'hFFFF_FFFF);
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);

    // the class table load, its address wrap and the writes counter
    reg_read(ADDR_WRITES_ACCEPTED, first_value);
    reg_write(ADDR_CLASS_ADDR, 32'd510);
    reg_write(ADDR_CLASS_DATA, 32'h5555_5555);
    reg_read_expect(ADDR_CLASS_ADDR, 32'd511, 32'hFFFF_FFFF);
    reg_write(ADDR_CLASS_DATA, 32'hAAAA_AAAA);
    reg_read_expect(ADDR_CLASS_ADDR, 32'd0, 32'hFFFF_FFFF);
    reg_write_expect(ADDR_ID, 32'h0, RESP_SLVERR);
    reg_read(ADDR_WRITES_ACCEPTED, second_value);
    check(second_value - first_value == 3, $sformatf("WRITES_ACCEPTED rose by %0d over 3 OKAY writes", second_value - first_value));
    load_class(2, 0);
    reg_read(ADDR_WRITES_ACCEPTED, second_value);
    check(second_value - first_value == 3 + 513, $sformatf("WRITES_ACCEPTED rose by %0d over 516 OKAY writes", second_value - first_value));

    // counter clear, with the clearing write counted or not
    reg_write(ADDR_COUNTER_CLEAR, 32'h1);
    reg_read(ADDR_WRITES_ACCEPTED, second_value);
    check(second_value <= 1, $sformatf("WRITES_ACCEPTED %0d after COUNTER_CLEAR", second_value));
    reg_read(ADDR_CORE_CYCLES, second_value);
    check(second_value < 64, $sformatf("CORE_CYCLES %0d after COUNTER_CLEAR", second_value));

    // SEARCH.start reads 0, CLOCK_SELECT while a switch runs
    reg_write(ADDR_SEARCH, SEARCH_RESET | 32'h0001_0000);
    reg_read_expect(ADDR_SEARCH, SEARCH_RESET, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, data);
    check(data[STATUS_SEARCH_BUSY] == 1'b1, $sformatf("STATUS 0x%08h: no search busy after start", data));
    reg_write(ADDR_CLOCK_SELECT, 32'h0);
    reg_write(ADDR_CLOCK_SELECT, 32'h1);
    poll(ADDR_CLOCK_STATUS, 32'h7, 32'h5, 1000, "CLOCK_STATUS.on_pll after a switch and its reversal");
    reg_read_expect(ADDR_CLOCK_SELECT, 32'h1, 32'hFFFF_FFFF);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [1:0]  held_response;
    int          updates_before;

    start_acquisition("m1g2", 1);
    reg_write(ADDR_CLASS_ADDR, 32'h0000_0055);
    wait_estimate(1, 2_000_000.0);

    // axi_aresetn alone, with a write response pending
    $display("%t axi_aresetn alone", $realtime);
    u_host.bready_delay = 50;
    fork
      // take no response: axi_aresetn drops it
      begin
        logic [1:0] dropped_response;
        u_host.write(ADDR_CONTROL, control_value | 32'h0000_0002, dropped_response);
      end
      begin
        if (axi_bvalid !== 1'b1) begin
          @(posedge axi_bvalid);
        end
        wait_cfg(3);
        axi_aresetn = 0;
        for (int cycle = 0; cycle < 3; cycle++) begin
          wait_cfg(1);
          check(axi_bvalid !== 1'b1 || cycle == 0, "BVALID high through axi_aresetn");
        end
      end
    join
    u_host.bready_delay = 0;
    @(posedge clk_cfg);
    #1.0;
    axi_aresetn = 1;
    u_host.no_align = 1;
    reg_read_expect(ADDR_CONTROL, control_value | 32'h0000_0002, 32'hFFFF_FFFF);
    control_value[1] = 1;
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0000_0055, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLOCK_STATUS, 32'h1, 32'h3);
    check(dem_estimate_valid === 1'b1, "estimate lost in axi_aresetn");

    // dem_rst_n alone, at the full rate, with a word in the first cycle after it
    $display("%t dem_rst_n alone", $realtime);
    pause_streams();
    intake_baseline();
    resume_streams(1);
    wait_dem(int'($urandom_range(400, 100)));
    dem_rst_n = 0;
    wait_dem(3);
    dem_rst_n = 1;
    wait_dem(500);
    pause_streams();
    // up to a full FIFO and 15 cycles of words may be dropped
    intake_check("after dem_rst_n", 16 + 15, 0);
    check(dem_estimate_valid === 1'b1, "estimate lost in dem_rst_n");
    reg_read_expect(ADDR_CONTROL, control_value, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLOCK_STATUS, 32'h1, 32'h3);

    // core_rst_n alone, with a write response held by BREADY low across it
    $display("%t core_rst_n alone", $realtime);
    updates_before = u_check.estimates.size() + u_check.frames.size();
    resume_streams(1);
    u_host.bready_delay = 80;
    fork
      begin
        u_host.write(ADDR_CLASS_ADDR, 32'h0000_00AA, held_response);
      end
      begin
        if (axi_bvalid !== 1'b1) begin
          @(posedge axi_bvalid);
        end
        wait_cfg(2);
        core_rst_n = 0;
        wait_ref(4);
        core_rst_n = 1;
        wait_cfg(1);
        u_host.no_align = 1;
        reg_read_error(ADDR_CLOCK_STATUS);
        reg_read_error(ADDR_ID);
      end
    join
    u_host.bready_delay = 0;
    check(held_response === RESP_OKAY, $sformatf("write held across core_rst_n answered %b", held_response));
    poll(ADDR_CLOCK_STATUS, 32'h4, 32'h4, 500, "CLOCK_STATUS.ready after core_rst_n");
    check(dem_estimate_valid === 1'b0 && dem_tmcc_valid === 1'b0 && dem_lock === 1'b0,
          "valid or lock outputs set after core_rst_n");
    check(u_check.estimates.size() + u_check.frames.size() == updates_before,
          "a toggle with its valid bit at 1 came with core_rst_n");
    check(dem_slow_request === 1'b1, "dem_slow_request low after core_rst_n");
    reg_read_expect(ADDR_CLOCK_STATUS, 32'h4, 32'h7);
    reg_read_expect(ADDR_CLOCK_SELECT, 32'h0, 32'hFFFF_FFFF);
    reg_write(ADDR_CLOCK_SELECT, 32'h1);
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h1, 500, "CLOCK_STATUS.on_pll after core_rst_n");
    reg_read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_CLASS_ADDR, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_SEARCH, SEARCH_RESET, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ESTIMATE, 32'h0, 32'hFFFF_FFFF);
    wait_slow_release(400);
    pause_streams();
    intake_baseline();
    resume_streams(1);
    control_value = {28'h0, expect_words[EXPECT_MODE][1:0], 2'b01};
    reg_write(ADDR_CONTROL, control_value);
    wait_estimate(u_check.estimates.size() + 1, 2_000_000.0);
    pause_streams();
    intake_check("after core_rst_n", 0, 1);

    // one-cycle dem_rst_n in monitor at several phases
    $display("%t one-cycle dem_rst_n in monitor", $realtime);
    intake_baseline();
    resume_streams(1);
    switch_to_ref();
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_ref(int'($urandom_range(40, 12)));
      wait_dem(int'($urandom_range(7, 0)));
      dem_rst_n = 0;
      wait_dem(1);
      dem_rst_n = 1;
    end
    wait_ref(60);
    switch_to_pll();
    wait_slow_release(400);
    pause_streams();
    // each pulse may drop 26 cycles of words at the standby rate and the two words the FIFO holds
    intake_check("after one-cycle dem_rst_n", 4 * (4 + 1 + 2), 0);
    reg_read_expect(ADDR_CONTROL, control_value, 32'hFFFF_FFFF);

    reset_before_edge();
  endtask

  // Count the clk_pll edges from the answer to a CLOCK_SELECT write of 0 to the rise of
  // dem_slow_request. The path is synchronous while clk_core runs from clk_pll, so the count repeats.
  task automatic time_slow_request(output int edges);
    edges = 0;
    fork
      reg_write(ADDR_CLOCK_SELECT, 32'h0);
      begin
        @(posedge axi_bvalid);
        while (dem_slow_request !== 1'b1 && edges < 64) begin
          @(posedge clk_pll);
          #1.0;
          edges++;
        end
      end
    join
  endtask

  // Pull core_rst_n low in the high phase of the clk_pll edge before the one that would raise
  // dem_slow_request. clk_core must give no further edge, so dem_slow_request stays low.
  task automatic reset_before_edge();
    int edges;
    $display("%t core_rst_n one clk_pll edge before dem_slow_request rises", $realtime);
    wait_cfg(16);
    time_slow_request(edges);
    $display("%t dem_slow_request rose on the clk_pll edge %0d after the write answer", $realtime, edges);
    check(edges > 1 && edges < 64, $sformatf("dem_slow_request rose %0d clk_pll edges after the write answer", edges));
    poll(ADDR_CLOCK_STATUS, 32'h3, 32'h0, 500, "CLOCK_STATUS off clk_pll");
    switch_to_pll();
    wait_slow_release(400);
    wait_cfg(16);
    fork
      reg_write(ADDR_CLOCK_SELECT, 32'h0);
      begin
        @(posedge axi_bvalid);
        repeat (edges - 1) @(posedge clk_pll);
        #1.0;
        check(dem_slow_request === 1'b0, "dem_slow_request rose before the timed core_rst_n");
        core_rst_n = 0;
      end
    join
    wait_ref(4);
    check(dem_slow_request === 1'b0, "dem_slow_request rose while core_rst_n was low");
    core_rst_n = 1;
    poll(ADDR_CLOCK_STATUS, 32'h4, 32'h4, 500, "CLOCK_STATUS.ready after the timed core_rst_n");
    check(dem_slow_request === 1'b1, "dem_slow_request low after the timed core_rst_n");
    switch_to_pll();
    wait_slow_release(400);
  endtask

  // Switch the core clock back and forth while words and writes flow
  task automatic run_switchover();
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    logic [31:0] writes_before;
    logic [31:0] writes_after;
    int          writes_okay;
    int          switches;
    longint      stretch_samples;

    start_acquisition("m1g2", 1);
    wait_estimate(1, 2_000_000.0);
    pause_streams();
    intake_baseline();
    reg_read(ADDR_CORE_CYCLES, cycles_before);
    reg_read(ADDR_WRITES_ACCEPTED, writes_before);
    writes_okay = u_host.writes_okay;
    u_host.random_order = 1;
    resume_streams(1);
    switches = 0;
    for (int round = 0; round < 21; round++) begin

      // writes in acquisition
      for (int write = 0; write < 3; write++) begin
        reg_write(ADDR_CLASS_ADDR, 32'(round * 7 + write));
      end
      reg_read_expect(ADDR_CLASS_ADDR, 32'(round * 7 + 2), 32'hFFFF_FFFF);

      // monitor stretch, sometimes with the PLL stopped
      switch_to_ref();
      switches++;
      reg_read_error(ADDR_ID);
      reg_write_expect(ADDR_CLASS_ADDR, 32'h0, RESP_SLVERR);
      stretch_samples = u_source.samples_offered;
      if (round % 4 == 3) begin
        pll_run = 0;
        wait_ref(int'($urandom_range(200, 120)));
        pll_run = 1;
        wait_cfg(2);
      end else begin
        wait_ref(int'($urandom_range(200, 120)));
      end
      stretch_samples = u_source.samples_offered - stretch_samples;
      switch_to_pll();
      switches++;
      wait_slow_release(400);
      $display("%t round %0d: %0d samples offered in the monitor stretch", $realtime, round, stretch_samples);
      reg_read_expect(ADDR_CLASS_ADDR, 32'(round * 7 + 2), 32'hFFFF_FFFF);
    end
    pause_streams();
    reg_read(ADDR_CORE_CYCLES, cycles_after);
    reg_read(ADDR_WRITES_ACCEPTED, writes_after);
    $display("%t %0d switches in %0d core cycles", $realtime, switches, cycles_after - cycles_before);
    check(cycles_after - cycles_before <= 40000,
          $sformatf("%0d switches took %0d core cycles", switches, cycles_after - cycles_before));
    check(writes_after - writes_before == 32'(u_host.writes_okay - writes_okay),
          $sformatf("WRITES_ACCEPTED rose by %0d over %0d OKAY writes", writes_after - writes_before,
                    u_host.writes_okay - writes_okay));
    intake_check("switchover", 0, 1);
    check(dem_estimate_valid === 1'b1, "estimate lost over the switches");
  endtask

  // Overrun the FIFOs while dem_slow_ack is high
  task automatic run_overflow();
    longint      samples_taken;
    longint      bins_taken;
    longint      samples_dropped;
    longint      bins_dropped;

    start_acquisition("m1g2", 1);
    pause_streams();
    intake_baseline();
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
    switch_to_ref();
    while (dem_slow_ack !== 1'b1) begin
      wait_dem(1);
    end
    u_source.overrun = 1;
    resume_streams(1);
    wait_ref(200);
    u_source.overrun = 0;
    wait_ref(20);
    switch_to_pll();
    wait_slow_release(400);
    pause_streams();
    read_intake(samples_taken, bins_taken, samples_dropped, bins_dropped);
    check(samples_dropped > 0 && bins_dropped > 0,
          $sformatf("no words dropped at the illegal rate (%0d samples, %0d bins)", samples_dropped, bins_dropped));
    intake_check("overflow", 0, 0);
    reg_read_expect(ADDR_FLAGS, 32'h3, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'hC0, 32'hC0);
    reg_write(ADDR_FLAGS, 32'h1);
    reg_read_expect(ADDR_FLAGS, 32'h2, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h80, 32'hC0);
    reg_write(ADDR_FLAGS, 32'h2);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h00, 32'hC0);

    // no drops at the legal rate afterwards
    intake_baseline();
    resume_streams(1);
    wait_dem(2000);
    pause_streams();
    intake_check("after overflow", 0, 1);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Standby in monitor

  // Watch TMCC on clk_ref with clk_pll, clk_cfg and the host stopped, and the demodulator at the
  // standby rate. The window between the two FIGURE lines gives the activity for power in monitor.
  task automatic run_standby();
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    logic [31:0] writes_before;
    logic [31:0] writes_after;
    logic [31:0] bins_taken_before;
    logic [31:0] bin_waits_before;
    logic [31:0] samples_taken_before;
    logic [31:0] sample_waits_before;
    logic [31:0] bins_taken_after;
    logic [31:0] bin_waits_after;
    logic [31:0] samples_taken_after;
    logic [31:0] sample_waits_after;
    logic [31:0] status;
    int          writes_okay;
    longint      pll_before;
    realtime     time_before;
    longint      window_from_ns;
    longint      window_to_ns;
    longint      bins_from;
    longint      samples_from;
    int          symbol_from;
    longint      window_bins;
    longint      window_samples;
    longint      window_cycles;
    longint      most_edges;

    // find the integer offset, which places the TMCC carriers
    load_case("m1g2", 1);
    apply_resets();
    bring_up();
    control_value = {28'h0, expect_words[EXPECT_MODE][1:0], 2'b00};
    reg_write(ADDR_CONTROL, control_value);
    load_class(int'(expect_words[EXPECT_MODE]), int'($signed(expect_words[EXPECT_IFO][7:0])));
    u_source.pause_request = 1;
    resume_streams(0);
    frequency_search(12, expect_words[EXPECT_FLAGS][CASE_FIRST_SETTINGS +: 12], expect_words[EXPECT_IFO][7:0],
                     expect_words[EXPECT_METRIC], expect_words[EXPECT_METRIC_KNOWN][0]);

    // enable the decoder, with the bins paused on a symbol boundary once the offset applies
    require_file({cases, "/expect_tmcc_short.hex"});
    require_file({cases, "/tmcc_short.hex"});
    $readmemh({cases, "/expect_tmcc_short.hex"}, tmcc_expect);
    u_source.load_tmcc({cases, "/tmcc_short.hex"}, int'(tmcc_expect[1]), 0);
    wait_symbols(tmcc_ready_symbol + 2);
    u_source.pause_request = 1;
    wait_paused();
    control_value[1] = 1;
    reg_write(ADDR_CONTROL, control_value);
    wait_dem(64);

    // note the counters at this quiet point
    intake_baseline();
    reg_read(ADDR_CORE_CYCLES, cycles_before);
    reg_read(ADDR_BINS_TAKEN, bins_taken_before);
    reg_read(ADDR_BIN_WAIT_CYCLES, bin_waits_before);
    reg_read(ADDR_SAMPLES_TAKEN, samples_taken_before);
    reg_read(ADDR_SAMPLE_WAIT_CYCLES, sample_waits_before);
    reg_read(ADDR_WRITES_ACCEPTED, writes_before);
    writes_okay = u_host.writes_okay;
    pll_before = pll_cycles;
    time_before = $realtime;

    // start the TMCC frames and the samples, then move the core to clk_ref
    u_source.tmcc_symbol = 0;
    u_source.tmcc_overlay = 1;
    u_source.sample_enable = 1;
    u_source.pause_request = 0;
    switch_to_ref();
    check(dem_slow_ack === 1'b1, "dem_slow_ack low after the switch to clk_ref");

    // stop clk_pll and clk_cfg, with the host idle
    pll_run = 0;
    wait_parked();
    wait_ref(8);
    $display("%t clk_pll and clk_cfg stopped, TMCC symbol %0d", $realtime, u_source.tmcc_symbol);

    // the window, whole ns of simulated time at both ends
    window_from_ns = longint'($ceil($realtime));
    #(real'(window_from_ns) - $realtime);
    $display("FIGURE standby_from_ns %0d", window_from_ns);
    bins_from = u_source.bins_offered;
    samples_from = u_source.samples_offered;
    symbol_from = u_source.tmcc_symbol;
    #(STANDBY_WINDOW_NS);
    window_to_ns = window_from_ns + longint'(STANDBY_WINDOW_NS);
    $display("FIGURE standby_to_ns %0d", window_to_ns);
    window_bins = u_source.bins_offered - bins_from;
    window_samples = u_source.samples_offered - samples_from;
    window_cycles = longint'(STANDBY_WINDOW_NS / DEM_PERIOD_NS);
    $display("%t standby window of %0d ns: %0d bins and %0d samples, TMCC symbol %0d", $realtime,
             window_to_ns - window_from_ns, window_bins, window_samples, u_source.tmcc_symbol);
    check(window_bins >= window_cycles / 8 - 1 && window_bins <= window_cycles / 8 + 1 &&
          window_samples >= window_cycles / 8 - 1 && window_samples <= window_cycles / 8 + 1,
          $sformatf("%0d bins and %0d samples in %0d clk_dem cycles, expected one in eight", window_bins,
                    window_samples, window_cycles));
    check(pll_parked && dem_slow_request === 1'b1 && dem_slow_ack === 1'b1,
          "the window did not stay in monitor with clk_pll stopped");
    check(u_source.tmcc_symbol - symbol_from >= 3, $sformatf("%0d TMCC symbols ended in the window",
                                                             u_source.tmcc_symbol - symbol_from));
    check(dem_lock === 1'b0 && u_check.frames.size() == 0, "frame sync or a TMCC update in the search for sync");

    // restart the PLL and return to clk_pll
    pll_run = 1;
    wait_cfg(2);
    switch_to_pll();
    wait_slow_release(400);
    pause_streams();
    intake_check("standby", 0, 1);

    // the counters over the stretch: every host write, and the core running from clk_ref
    reg_read(ADDR_CORE_CYCLES, cycles_after);
    reg_read(ADDR_BINS_TAKEN, bins_taken_after);
    reg_read(ADDR_BIN_WAIT_CYCLES, bin_waits_after);
    reg_read(ADDR_SAMPLES_TAKEN, samples_taken_after);
    reg_read(ADDR_SAMPLE_WAIT_CYCLES, sample_waits_after);
    reg_read(ADDR_WRITES_ACCEPTED, writes_after);
    most_edges = (pll_cycles - pll_before) + longint'(($realtime - time_before) / REF_PERIOD_NS) + 1;
    $display("%t CORE_CYCLES rose by %0d, at least %0d in the window and at most %0d edges in all", $realtime,
             cycles_after - cycles_before, longint'(STANDBY_WINDOW_NS / REF_PERIOD_NS), most_edges);
    check(longint'(cycles_after - cycles_before) >= longint'(STANDBY_WINDOW_NS / REF_PERIOD_NS) &&
          longint'(cycles_after - cycles_before) <= most_edges,
          $sformatf("CORE_CYCLES rose by %0d over a standby window of %0d clk_ref cycles", cycles_after - cycles_before,
                    longint'(STANDBY_WINDOW_NS / REF_PERIOD_NS)));
    check(writes_after - writes_before == 32'(u_host.writes_okay - writes_okay),
          $sformatf("WRITES_ACCEPTED rose by %0d over %0d OKAY writes", writes_after - writes_before,
                    u_host.writes_okay - writes_okay));
    check(bin_waits_after - bin_waits_before == bins_taken_after - bins_taken_before,
          $sformatf("%0d bins taken in %0d waiting cycles", bins_taken_after - bins_taken_before,
                    bin_waits_after - bin_waits_before));
    check(sample_waits_after - sample_waits_before <= 2 * (samples_taken_after - samples_taken_before),
          $sformatf("%0d samples taken in %0d waiting cycles", samples_taken_after - samples_taken_before,
                    sample_waits_after - sample_waits_before));

    // the decoder is still searching for sync, as the model gives for the first frame
    check(u_source.tmcc_symbol < TMCC_LEAD_SYMBOLS,
          $sformatf("%0d TMCC symbols sent, expected a part of the first frame", u_source.tmcc_symbol));
    check(u_check.frames.size() == int'(frame_word(0, TMCC_DECODED)),
          $sformatf("%0d TMCC updates, the model gives %0d", u_check.frames.size(), frame_word(0, TMCC_DECODED)));
    check(dem_lock === frame_word(0, TMCC_FLAGS)[FLAG_LOCK] && dem_alarm === frame_word(0, TMCC_FLAGS)[FLAG_ALARM] &&
          dem_tmcc_valid === 1'b0,
          $sformatf("dem_lock %b, dem_alarm %b and dem_tmcc_valid %b in the search for sync", dem_lock, dem_alarm,
                    dem_tmcc_valid));
    reg_read(ADDR_TMCC_STATUS, status);
    check(status[15:8] == frame_word(0, TMCC_COUNT)[7:0] && status[2:0] == 3'b000,
          $sformatf("TMCC_STATUS 0x%08h in the search for sync", status));
    reg_read_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_00FF);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
    check_estimate_registers();
  endtask

  // Alarm-seen flag

  function automatic longint greatest_divisor(input longint first, input longint second);
    longint rest;
    while (second != 0) begin
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // Wait for dem_alarm to reach a level as the output checker samples it, which also gives the
  // edge on which it changed
  task automatic wait_alarm(input logic level, input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (u_check.alarm_level !== level && $realtime - start < limit_ns) begin
      wait_dem(1);
    end
    check(u_check.alarm_level === level, $sformatf("dem_alarm not %b within %0.0f ns %s", level, limit_ns, what));
  endtask

  // Append two frames to the short sequence for the alarm-seen flag: the first frame's fields under
  // sync word W1, which lowers dem_alarm, then the second frame's under W0, which raises it again.
  // W1 is W0 inverted, so the phases of the odd symbols B1 to B15 flip and the rest stay.
  task automatic append_alarm_frames();
    int          frame_symbols;
    int          first;
    logic [15:0] word;
    frame_symbols = TMCC_LEAD_SYMBOLS;
    first = TMCC_LEAD_SYMBOLS + 3 * frame_symbols;
    for (int symbol = 0; symbol < 2 * frame_symbols; symbol++) begin
      logic [3:0] phase;
      int         position;
      phase = u_source.tmcc_memory[TMCC_LEAD_SYMBOLS + symbol];
      position = symbol % frame_symbols;
      if (position >= 1 && position <= 15 && position % 2 == 1) begin
        phase[0] = !phase[0];
      end
      u_source.tmcc_memory[first + symbol] = phase;
    end
    u_source.tmcc_length = first + 2 * frame_symbols;

    // check the sync words of both frames
    for (int frame = 0; frame < 2; frame++) begin
      int base;
      base = first + frame * frame_symbols;
      for (int bit_number = 1; bit_number <= 16; bit_number++) begin
        word[16 - bit_number] = u_source.tmcc_memory[base + bit_number][0] ^ u_source.tmcc_memory[base + bit_number - 1][0];
      end
      check(word == (frame == 0 ? SYNC_W1 : SYNC_W0),
            $sformatf("alarm frame %0d opens with %016b in B1 to B16", frame, word));
    end
    $display("%t alarm frames appended: %0d symbols", $realtime, u_source.tmcc_length);
  endtask

  // Time the rise of dem_alarm after the second frame from the first bin of that frame's last
  // symbol, for the clear that meets its fall. The registers are read after the power window.
  task automatic time_alarm_rise(output longint rise_ps, output longint latency_ps);
    longint pll_ps;
    pll_ps = to_ps(pll_high) + to_ps(pll_low);
    rise_ps = to_ps(u_check.alarm_change_time);
    latency_ps = rise_ps - to_ps(u_source.last_symbol_starts[1]);
    check(u_check.alarm_level === 1'b1, "dem_alarm not high after the second frame");
    check((rise_ps - to_ps(pll_start)) % pll_ps == 0, "dem_alarm rose off the clk_pll edges");
    $display("%t dem_alarm rose %0d ps after the last symbol started", $realtime, latency_ps);
  endtask

  // Follow FLAGS[2] over the two appended frames. The last symbol of the first starts a whole
  // number of patterns of clk_dem and clk_pll edges after that of the second frame of the
  // sequence, so that dem_alarm falls as many clk_pll edges after it as it rose after that one,
  // and a clear can be timed to take effect on the last edge that samples it high. The second
  // raises dem_alarm in monitor.
  task automatic run_alarm_frames(input int frames_before, input longint rise_ps, input longint latency_ps);
    logic [1:0] response;
    int         frame_symbols;
    int         first;
    longint     dem_ps;
    longint     pll_ps;
    longint     pattern_ps;
    longint     pll_start_ps;
    longint     release_ps;
    longint     fall_ps;
    longint     restart_ps;

    dem_ps = to_ps(DEM_PERIOD_NS);
    pll_ps = to_ps(pll_high) + to_ps(pll_low);
    pattern_ps = dem_ps / greatest_divisor(dem_ps, pll_ps) * pll_ps;
    pll_start_ps = to_ps(pll_start);
    frame_symbols = TMCC_LEAD_SYMBOLS;
    first = TMCC_LEAD_SYMBOLS + 3 * frame_symbols;

    // the flag and dem_alarm stay set from the second frame, over the uncorrectable third
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h20, 32'h20);
    resume_streams(0);

    // restart clk_pll on its own edges, with clk_cfg rising on those of the parity of the alarm's
    // edge, because a write takes effect only on a clk_cfg edge
    wait_tmcc_symbol(first + frame_symbols - 2);
    u_source.pause_request = 1;
    wait_paused();
    switch_to_ref();
    pll_run = 0;
    wait_parked();
    restart_ps = pll_start_ps + ((now_ps() - pll_start_ps) / pll_ps + 2) * pll_ps;
    if (((restart_ps - rise_ps) / pll_ps) % 2 != 0) begin
      restart_ps += pll_ps;
    end
    #(delay_to(restart_ps));
    pll_run = 1;
    switch_to_pll();
    wait_slow_release(400);

    // start the last symbol of the first appended frame at the same phase, and time a clear so
    // that its edge 4 is the one on which dem_alarm falls
    release_ps = to_ps(u_source.last_symbol_starts[1]);
    release_ps += ((now_ps() + 1_000_000 - release_ps) / pattern_ps + 1) * pattern_ps;
    fall_ps = release_ps + latency_ps;
    release_source(real'(release_ps) / 1000.0);
    #(delay_to(fall_ps - 6 * pll_ps + 1000));
    check(clk_cfg === 1'b1 && (now_ps() - 1000 - pll_start_ps) % pll_ps == 0,
          "the clear cannot start 1 ns after a clk_cfg edge");
    u_host.no_align = 1;
    reg_write(ADDR_FLAGS, 32'h4);
    check(dem_alarm === 1'b0 && u_check.alarm_level === 1'b0 && to_ps(u_check.alarm_change_time) == fall_ps,
          $sformatf("dem_alarm fell at %0d ps, the clear was timed for %0d ps", to_ps(u_check.alarm_change_time),
                    fall_ps));
    $display("%t a clear met the last cycle of dem_alarm", $realtime);

    // the flag holds after dem_alarm falls, and only a write of 1 with byte 0 clears it
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h00, 32'h20);
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFB);
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    u_host.write_strobe(ADDR_FLAGS, 32'hFFFF_FFFF, 4'b1110, response);
    check(response === RESP_OKAY, "FLAGS write without byte 0 not OKAY");
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    reg_write(ADDR_FLAGS, 32'h4);
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);

    // switch to clk_ref in the last symbol of the second appended frame, so that its alarm rises
    // in monitor
    wait_tmcc_symbol(first + 2 * frame_symbols - 1);
    wait_bin_pointer(1792);
    check(dem_alarm === 1'b0, "dem_alarm set before the second appended frame ended");
    switch_to_ref();
    check(dem_alarm === 1'b0, "dem_alarm rose before clk_core ran from clk_ref");
    wait_alarm(1'b1, 100_000.0, "in monitor");
    check(dem_slow_request === 1'b1, "dem_alarm rose after monitor ended");
    $display("%t dem_alarm rose in monitor", $realtime);
    wait_ref(20);
    switch_to_pll();
    wait_slow_release(400);
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    check(u_check.frames.size() == frames_before + 2,
          $sformatf("%0d TMCC updates, expected %0d", u_check.frames.size(), frames_before + 2));

    // a clear while dem_alarm stays 1 leaves the flag set, and the core reset clears it
    reg_write(ADDR_FLAGS, 32'h4);
    reg_read_expect(ADDR_FLAGS, 32'h4, 32'hFFFF_FFFF);
    $display("%t core_rst_n with the flag set", $realtime);
    core_rst_n = 0;
    wait_ref(4);
    core_rst_n = 1;
    poll(ADDR_CLOCK_STATUS, 32'h4, 32'h4, 500, "CLOCK_STATUS.ready after core_rst_n");
    check(dem_alarm === 1'b0, "dem_alarm set after core_rst_n");
    switch_to_pll();
    reg_read_expect(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF);
    stop_streams();
  endtask

  // Dispatch
  task automatic run_test();
    #0.001;
    $display("%t run %s, seed %0d, clk_pll %0.3f ns (%0.3f high)", $realtime, test_name, seed, pll_period, pll_high);
    case (test_name)
      "workload": run_workload(sequence_name == "tmcc_short");
      "tmcc": begin
        if (!$test$plusargs("sequence=")) begin
          sequence_name = "tmcc_errors";
        end
        run_workload(0);
      end
      "acquire_m2g1": run_acquire("m2g1", 1);
      "acquire_m3g3": run_acquire("m3g3", 0);
      "acquire_m1g0": run_acquire("m1g0", 1);
      "modes": run_modes();
      "registers": run_registers();
      "resets": run_resets();
      "switchover": run_switchover();
      "overflow": run_overflow();
      "standby": run_standby();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cfg(8);
    finish_run();
  endtask

endmodule
