// Core clock switchover test

module switchover_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import panpipe_bench_pkg::*;

  localparam real     DEFAULT_PLL_PERIOD_NS = 13.333;
  localparam realtime REF_PERIOD_NS = 41.666;
  localparam realtime REF_HALF_NS = 20.833;
  localparam realtime DEM_HALF_NS = 7.690;
  localparam realtime TOLERANCE_NS = 0.0005;

  localparam int CORE_CYCLE_LIMIT = 40000;
  localparam int SWITCHES_EACH_WAY = 20;
  localparam int LONG_STRETCH_REF_CYCLES = 1050;
  localparam int LONG_STRETCH_SAMPLES_MIN = 300;
  localparam realtime DIRECTED_LEAD_NS = 0.1;
  localparam int POLL_TRIES = 2000;

  // clk_pll generator modes
  localparam int PLL_RUN = 0;
  localparam int PLL_STOP = 1;
  localparam int PLL_FOLLOW = 2;

  // clocks
  logic    clk_pll;
  logic    clk_cfg;
  logic    clk_ref;
  logic    clk_dem;
  int      pll_mode;
  bit      pll_stopped;
  realtime follow_offset;
  realtime pll_start;
  realtime ref_start;
  realtime dem_start;
  realtime shortest_pll_phase;
  real     pll_period;
  realtime pll_high;
  realtime pll_low;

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

  demod_source u_demodulator (
    .clk_dem          (clk_dem),
    .dem_rst_n        (dem_rst_n),
    .slow_request     (dem_slow_request),
    .pll_cycles       (64'd0),
    .dem_slow_ack     (dem_slow_ack),
    .dem_sample_valid (dem_sample_valid),
    .dem_sample_i     (dem_sample_i),
    .dem_sample_q     (dem_sample_q),
    .dem_bin_valid    (dem_bin_valid),
    .dem_bin_i        (dem_bin_i),
    .dem_bin_q        (dem_bin_q),
    .dem_bin_index    (dem_bin_index)
  );

  // Count words that come too soon after the last one while dem_slow_ack is high
  localparam int SLOW_SPACING = 8;

  longint slow_violations;
  int     word_gap [2];

  initial begin
    slow_violations = 0;
    word_gap = '{SLOW_SPACING, SLOW_SPACING};
  end

  always @(posedge clk_dem) begin
    logic [1:0] word_valid;
    word_valid = {dem_bin_valid === 1'b1, dem_sample_valid === 1'b1};
    for (int stream = 0; stream < 2; stream++) begin
      if (word_gap[stream] < SLOW_SPACING) begin
        word_gap[stream]++;
      end
      if (word_valid[stream]) begin
        if (dem_slow_ack === 1'b1 && word_gap[stream] < SLOW_SPACING) begin
          slow_violations++;
        end
        word_gap[stream] = 0;
      end
    end
  end

  // Drive the model's acknowledge in the quick rounds from a register on clk_dem. Once it has
  // begun to follow a change of the request it completes it, so it lowers the acknowledge even
  // when the request has risen again meanwhile, as a demodulator that saw the fall late does.
  // The model's own acknowledge stays high in that case and would hide a stale acknowledge.
  bit      ack_driven;
  int      ack_fall_min;
  int      ack_fall_max;
  int      ack_rise_min;
  int      ack_rise_max;
  logic    ack_request_meta;
  logic    ack_request_sync;
  int      ack_countdown;
  logic    ack_target;
  realtime request_fell;
  realtime request_rose;
  realtime ack_fell;

  initial begin
    ack_driven = 0;
    ack_fall_min = 20;
    ack_fall_max = 20;
    ack_rise_min = 58;
    ack_rise_max = 58;
    ack_request_meta = 0;
    ack_request_sync = 0;
    ack_countdown = 0;
    ack_target = 0;
    request_fell = 0.0;
    request_rose = 0.0;
    ack_fell = 0.0;
  end

  always @(posedge clk_dem) begin
    int delay;
    ack_request_meta <= (dem_slow_request === 1'b1);
    ack_request_sync <= ack_request_meta;
    if (ack_driven) begin
      if (ack_countdown > 1) begin
        ack_countdown <= ack_countdown - 1;
      end else if (ack_countdown == 1) begin
        ack_countdown <= 0;
        u_demodulator.dem_slow_ack <= ack_target;
      end else if (ack_request_sync != u_demodulator.dem_slow_ack) begin
        delay = ack_request_sync ? $urandom_range(ack_rise_max, ack_rise_min) : $urandom_range(ack_fall_max, ack_fall_min);
        ack_target <= ack_request_sync;
        if (delay <= 1) begin
          u_demodulator.dem_slow_ack <= ack_request_sync;
        end else begin
          ack_countdown <= delay - 1;
        end
      end
    end
  end

  always @(negedge dem_slow_request) begin
    request_fell = $realtime;
  end

  always @(posedge dem_slow_request) begin
    request_rose = $realtime;
  end

  always @(negedge dem_slow_ack) begin
    ack_fell = $realtime;
  end

  // Probe the switch output, its ref leg enable and the guard search clock. These pins of kept
  // cells are the only names inside the design that the test uses.
  logic core_clock;
  logic ref_enable;
  logic guard_clock;

`ifdef NETLIST
  assign core_clock = dut.\u_clock_switch.u_root .Y;
  assign ref_enable = dut.\u_clock_switch.u_ref_gate .GATE;
  assign guard_clock = dut.\u_guard_clock_gate.u_cell .GCLK;
`else
  assign core_clock = dut.u_clock_switch.u_root.Y;
  assign ref_enable = dut.u_clock_switch.u_ref_gate.GATE;
  assign guard_clock = dut.u_guard_clock_gate.u_cell.GCLK;
`endif

  // Results
  int    passed;
  int    failed;
  string first_failure;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (first_failure == "") begin
        first_failure = message;
      end
      $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    first_failure = "";
  end

  // Reference clock on a fixed grid, so that the clk_pll follower can aim at its edges
  initial begin
    longint edge_count;
    clk_ref = 0;
    edge_count = 0;
    wait (ref_start > 0.0);
    forever begin
      #(ref_start + real'(edge_count) * REF_PERIOD_NS - $realtime);
      clk_ref = 1;
      #(REF_HALF_NS);
      clk_ref = 0;
      edge_count++;
    end
  end

  initial begin
    clk_dem = 0;
    wait (dem_start > 0.0);
    #(dem_start);
    forever begin
      clk_dem = 1;
      #(DEM_HALF_NS);
      clk_dem = 0;
      #(DEM_HALF_NS);
    end
  end

  // Next clk_pll rising edge in follow mode: three edges a clk_ref period, the first
  // follow_offset after each clk_ref rising edge, with the third low phase stretched
  function automatic realtime follow_edge(input realtime now);
    longint  period_index;
    realtime base;
    realtime candidate;
    period_index = longint'($floor((now - ref_start - follow_offset) / REF_PERIOD_NS));
    base = ref_start + real'(period_index) * REF_PERIOD_NS + follow_offset;
    for (int step = 0; step < 3; step++) begin
      candidate = base + real'(step) * pll_period;
      if (candidate >= now - TOLERANCE_NS) begin
        return candidate;
      end
    end
    return base + REF_PERIOD_NS;
  endfunction

  // clk_pll and clk_cfg from one process, so that their rising edges coincide
  initial begin
    realtime next_rise;
    clk_pll = 0;
    clk_cfg = 0;
    pll_stopped = 0;
    wait (pll_start > 0.0);
    #(pll_start);
    forever begin
      if (pll_mode == PLL_STOP && !clk_cfg) begin
        pll_stopped = 1;
        wait (pll_mode != PLL_STOP);
        #(real'($urandom_range($rtoi(pll_period * 1000.0 + 0.5), 1)) / 1000.0);
        pll_stopped = 0;
      end
      if (pll_mode == PLL_FOLLOW) begin
        next_rise = follow_edge($realtime);
        #(next_rise - $realtime);
      end
      clk_pll = 1;
      clk_cfg = !clk_cfg;
      #(pll_high);
      clk_pll = 0;
      #(pll_low);
    end
  end

  // Measure every phase of clk_pll and of clk_core
  realtime pll_last_edge;
  realtime core_last_edge;
  bit      phases_armed;
  longint  core_phases;
  longint  short_phases;
  longint  unknown_core_edges;
  realtime shortest_core_high;
  realtime shortest_core_low;
  realtime window_shortest_low;
  longint  core_rising_edges;
  longint  source_changes;
  int      core_source;
  realtime last_low;
  realtime switch_gap;
  realtime shortest_gap_to_pll;
  realtime shortest_gap_to_ref;

  initial begin
    pll_last_edge = 0.0;
    core_last_edge = 0.0;
    phases_armed = 0;
    core_phases = 0;
    short_phases = 0;
    unknown_core_edges = 0;
    shortest_pll_phase = 1.0e9;
    shortest_core_high = 1.0e9;
    shortest_core_low = 1.0e9;
    window_shortest_low = 1.0e9;
    core_rising_edges = 0;
    source_changes = 0;
    core_source = 0;
    last_low = 0.0;
    switch_gap = 0.0;
    shortest_gap_to_pll = 1.0e9;
    shortest_gap_to_ref = 1.0e9;
  end

  always @(clk_pll) begin
    if (pll_last_edge > 0.0 && $realtime - pll_last_edge < shortest_pll_phase) begin
      shortest_pll_phase = $realtime - pll_last_edge;
    end
    pll_last_edge = $realtime;
  end

  always @(core_clock) begin
    realtime phase;
    int      source;
    phase = $realtime - core_last_edge;
    if (phases_armed) begin
      if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
        unknown_core_edges++;
        if (unknown_core_edges <= 5) begin
          $display("%t FAIL clk_core is %b", $realtime, core_clock);
        end
      end else begin
        core_phases++;
        if (phase < pll_low - TOLERANCE_NS) begin
          short_phases++;
          if (short_phases <= 10) begin
            $display("%t clk_core %s phase of %0.3f ns", $realtime, core_clock ? "low" : "high", phase);
          end
        end
        if (core_clock) begin
          core_rising_edges++;
          if (phase < shortest_core_low) begin
            shortest_core_low = phase;
          end
          if (phase < window_shortest_low) begin
            window_shortest_low = phase;
          end
          last_low = phase;
        end else begin
          if (phase < shortest_core_high) begin
            shortest_core_high = phase;
          end

          // Tell the leg by the high phase, to count the changes seen at the clock itself
          source = (phase < REF_HALF_NS - 1.0) ? 1 : 2;
          if (core_source != 0 && source != core_source) begin
            source_changes++;
            switch_gap = last_low;
            if (source == 1 && last_low < shortest_gap_to_pll) begin
              shortest_gap_to_pll = last_low;
            end
            if (source == 2 && last_low < shortest_gap_to_ref) begin
              shortest_gap_to_ref = last_low;
            end
          end
          core_source = source;
        end
      end
    end
    core_last_edge = $realtime;
  end

  // Time from the fall of the ref leg's enable to the next clk_pll edges, and from the clk_ref
  // edge that makes it fall
  realtime last_ref_rise;
  realtime enable_delay;
  realtime ref_enable_fell;
  realtime lead_to_rise;
  realtime lead_to_fall;
  bit      rise_armed;
  bit      fall_armed;

  initial begin
    last_ref_rise = 0.0;
    enable_delay = 0.0;
    ref_enable_fell = 0.0;
    lead_to_rise = -1.0;
    lead_to_fall = -1.0;
    rise_armed = 0;
    fall_armed = 0;
  end

  always @(posedge clk_ref) begin
    last_ref_rise = $realtime;
  end

  always @(negedge ref_enable) begin
    if (phases_armed) begin
      ref_enable_fell = $realtime;
      enable_delay = $realtime - last_ref_rise;
      rise_armed = 1;
      fall_armed = 1;
    end
  end

  always @(posedge clk_pll) begin
    if (rise_armed) begin
      lead_to_rise = $realtime - ref_enable_fell;
      rise_armed = 0;
    end
  end

  always @(negedge clk_pll) begin
    if (fall_armed) begin
      lead_to_fall = $realtime - ref_enable_fell;
      fall_armed = 0;
    end
  end

  // Count gated edges of the guard search clock
  longint guard_edges;

  initial begin
    guard_edges = 0;
  end

  always @(posedge guard_clock) begin
    guard_edges++;
  end

  // Watchdog on simulated time
  initial begin
    longint limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) begin
      limit_us = 3000;
    end
    #(real'(limit_us) * 1000.0);
    check(0, $sformatf("watchdog: the test did not end within %0d us", limit_us));
    finish_test();
  end

  task automatic finish_test();
    if (first_failure != "") begin
      $display("first failure: %s", first_failure);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Waits

  task automatic wait_ref(input int cycles);
    repeat (cycles) @(posedge clk_ref);
    #1.0;
  endtask

  task automatic wait_dem(input int cycles);
    repeat (cycles) @(posedge clk_dem);
    #1.0;
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #1.0;
  endtask

  // Register access, counting the writes answered OKAY

  longint writes_okay;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
    logic [1:0] response;
    u_host.write(address, data, response);
    if (response === RESP_OKAY) begin
      writes_okay++;
    end
    check(response === expected, $sformatf("%s: write 0x%08h to 0x%03h answered %b, expected %b", what, data,
                                           address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    u_host.read(address, data, response);
    check(response === RESP_OKAY, $sformatf("%s: read of 0x%03h answered %b", what, address, response));
  endtask

  task automatic read_back(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    logic [1:0]  response;
    u_host.read(address, data, response);
    check(response === RESP_OKAY && (data & mask) === (expected & mask),
          $sformatf("%s: read of 0x%03h gave 0x%08h (%b), expected 0x%08h", what, address, data & mask, response,
                    expected & mask));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    u_host.read(address, data, response);
    check(response === RESP_SLVERR && data === 32'h0,
          $sformatf("%s: read of 0x%03h answered %b with 0x%08h, expected SLVERR", what, address, response, data));
  endtask

  // Poll CLOCK_STATUS until its on_pll and busy bits match
  task automatic poll_clock(input logic [1:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    for (int attempt = 0; attempt < POLL_TRIES; attempt++) begin
      u_host.read(ADDR_CLOCK_STATUS, data, response);
      if (response === RESP_OKAY && data[1:0] === value) begin
        passed++;
        return;
      end
      wait_cfg(2);
    end
    check(0, $sformatf("%s: CLOCK_STATUS stayed 0x%08h", what, data));
  endtask

  // Expected register contents
  logic [8:0]  class_pointer;
  logic [31:0] control_value;

  // Write and read back at random in acquisition
  task automatic host_traffic(input int core_cycles, input string where);
    realtime finish;
    int      operations;
    int      count;
    logic [31:0] value;
    finish = $realtime + real'(core_cycles) * pll_period;
    operations = 0;
    while (operations < 3 || $realtime < finish) begin
      case ($urandom_range(3, 0))
        0: begin
          value = 32'($urandom_range(511, 0));
          write_register(ADDR_CLASS_ADDR, value, RESP_OKAY, where);
          class_pointer = value[8:0];
          read_back(ADDR_CLASS_ADDR, {23'd0, class_pointer}, 32'hFFFF_FFFF, where);
        end
        1: begin
          control_value = {28'd0, 2'd0, 1'($urandom_range(1, 0)), 1'b1};
          write_register(ADDR_CONTROL, control_value, RESP_OKAY, where);
          read_back(ADDR_CONTROL, control_value, 32'hFFFF_FFFF, where);
        end
        2: begin
          count = $urandom_range(3, 1);
          for (int word = 0; word < count; word++) begin
            write_register(ADDR_CLASS_DATA, $urandom, RESP_OKAY, where);
            class_pointer = class_pointer + 9'd1;
          end
          read_back(ADDR_CLASS_ADDR, {23'd0, class_pointer}, 32'hFFFF_FFFF, where);
        end
        default: begin
          read_back(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, where);
        end
      endcase
      operations++;
    end
  endtask

  // Fill the demodulator model with random samples and bins, repeated as it runs through them
  task automatic load_random_words();
    for (int word = 0; word < $size(u_demodulator.sample_memory); word++) begin
      u_demodulator.sample_memory[word] = 20'($urandom);
    end
    for (int word = 0; word < $size(u_demodulator.bin_memory); word++) begin
      u_demodulator.bin_memory[word] = 24'($urandom);
    end
    u_demodulator.sample_length = $size(u_demodulator.sample_memory);
    u_demodulator.sample_wrap = 1;
  endtask

  // Start both word streams, or stop both at once, leaving a symbol unfinished
  task automatic run_streams(input bit run);
    u_demodulator.sample_enable = run;
    u_demodulator.bin_enable = run;
    u_demodulator.halt = !run;
  endtask

  // Stop the word streams, let the FIFOs drain, and compare every count with what was offered
  task automatic intake_check(input string where);
    logic [31:0] samples_taken;
    logic [31:0] samples_dropped;
    logic [31:0] bins_taken;
    logic [31:0] bins_dropped;
    logic [31:0] writes_accepted;
    run_streams(0);
    wait_dem(64);
    wait_cfg(32);
    read_register(ADDR_SAMPLES_TAKEN, samples_taken, where);
    read_register(ADDR_SAMPLES_DROPPED, samples_dropped, where);
    read_register(ADDR_BINS_TAKEN, bins_taken, where);
    read_register(ADDR_BINS_DROPPED, bins_dropped, where);
    read_register(ADDR_WRITES_ACCEPTED, writes_accepted, where);
    $display("%t %s: samples %0d taken, %0d dropped, %0d offered; bins %0d taken, %0d dropped, %0d offered; writes %0d accepted, %0d OKAY",
             $realtime, where, samples_taken, samples_dropped, u_demodulator.samples_offered, bins_taken, bins_dropped,
             u_demodulator.bins_offered, writes_accepted, writes_okay);
    check(longint'(samples_taken) + longint'(samples_dropped) == u_demodulator.samples_offered,
          $sformatf("%s: SAMPLES_TAKEN + SAMPLES_DROPPED = %0d against %0d samples offered", where,
                    longint'(samples_taken) + longint'(samples_dropped), u_demodulator.samples_offered));
    check(samples_dropped == 0, $sformatf("%s: SAMPLES_DROPPED = %0d", where, samples_dropped));
    check(longint'(bins_taken) + longint'(bins_dropped) == u_demodulator.bins_offered,
          $sformatf("%s: BINS_TAKEN + BINS_DROPPED = %0d against %0d bins offered", where,
                    longint'(bins_taken) + longint'(bins_dropped), u_demodulator.bins_offered));
    check(bins_dropped == 0, $sformatf("%s: BINS_DROPPED = %0d", where, bins_dropped));
    check(longint'(writes_accepted) == writes_okay,
          $sformatf("%s: WRITES_ACCEPTED = %0d against %0d writes answered OKAY", where, writes_accepted, writes_okay));
    run_streams(1);
  endtask

  // Switch to clk_ref with writes in flight around the request
  int switches_to_ref;
  int switches_to_pll;

  task automatic switch_to_ref(input string where);
    write_register(ADDR_CLOCK_SELECT, 32'h0, RESP_OKAY, where);
    write_register(ADDR_CLASS_ADDR, {23'd0, ~class_pointer}, RESP_SLVERR, {where, ", port closed"});
    poll_clock(2'b00, {where, ", to clk_ref"});
    switches_to_ref++;
  endtask

  task automatic switch_to_pll(input string where);
    write_register(ADDR_CLOCK_SELECT, 32'h1, RESP_OKAY, where);
    poll_clock(2'b01, {where, ", to clk_pll"});
    switches_to_pll++;
  endtask

  // Hold monitor with the guard search gated and samples flowing at the standby rate
  task automatic monitor_stretch(input int ref_cycles, input bit stop_pll, input string where);
    longint guard_before;
    longint samples_before;
    longint bins_before;
    longint samples_offered;
    longint guard_ticks;
    string  clocks;

    // Refuse accesses while the host still runs
    read_refused(ADDR_ID, where);
    write_register(ADDR_CLASS_ADDR, 32'h0, RESP_SLVERR, {where, ", on clk_ref"});

    if (stop_pll) begin
      pll_mode = PLL_STOP;
      wait (pll_stopped);
    end
    guard_before = guard_edges;
    samples_before = u_demodulator.samples_offered;
    bins_before = u_demodulator.bins_offered;
    wait_ref(ref_cycles);
    guard_ticks = guard_edges - guard_before;
    samples_offered = u_demodulator.samples_offered - samples_before;
    clocks = stop_pll ? " with clk_pll and clk_cfg stopped" : "";
    $display("%t %s: %0d clk_ref cycles%s, %0d samples and %0d bins offered, %0d guard search clock edges",
             $realtime, where, ref_cycles, clocks, samples_offered,
             u_demodulator.bins_offered - bins_before, guard_ticks);
    check(guard_ticks == 0, $sformatf("%s: the guard search clock ran %0d edges in monitor", where, guard_ticks));
    check(dem_slow_ack === 1'b1, $sformatf("%s: dem_slow_ack is %b in monitor", where, dem_slow_ack));
    if (ref_cycles >= 1000) begin
      check(samples_offered >= LONG_STRETCH_SAMPLES_MIN,
            $sformatf("%s: only %0d samples offered in the long stretch", where, samples_offered));
    end

    if (stop_pll) begin
      pll_mode = PLL_RUN;
      wait (!pll_stopped);
      wait_cfg(4);
    end
  endtask

  // Switch with a clk_pll edge 0.1 ns after the ref leg's enable falls, which falls as long after
  // its clk_ref edge as at the last switch
  task automatic directed_switch(input bit falling, input string where);
    realtime lead;
    string   edge_name;
    follow_offset = enable_delay + (falling ? DIRECTED_LEAD_NS - pll_high : DIRECTED_LEAD_NS);
    pll_mode = PLL_FOLLOW;
    wait_cfg(4);
    lead_to_rise = -1.0;
    lead_to_fall = -1.0;
    window_shortest_low = 1.0e9;
    switch_to_pll(where);
    lead = falling ? lead_to_fall : lead_to_rise;
    edge_name = falling ? "falling" : "rising";
    $display("%t %s: enable fell %0.3f ns after clk_ref rose, clk_pll %s edge %0.3f ns after it, clk_core low for %0.3f ns at the switch",
             $realtime, where, enable_delay, edge_name, lead, switch_gap);
    check(lead > DIRECTED_LEAD_NS - 0.002 && lead < DIRECTED_LEAD_NS + 0.002,
          $sformatf("%s: the clk_pll edge came %0.3f ns after the enable fell, not %0.3f ns", where, lead,
                    DIRECTED_LEAD_NS));
    check(window_shortest_low >= pll_low - TOLERANCE_NS,
          $sformatf("%s: clk_core low phase of %0.3f ns at the switch", where, window_shortest_low));
    pll_mode = PLL_RUN;
  endtask

  // Write CLOCK_SELECT = 0 while the switch to clk_pll runs, or at once after it, and wait for clk_ref
  task automatic quick_switch_back(input bit during, input string where);
    write_register(ADDR_CLOCK_SELECT, 32'h1, RESP_OKAY, where);
    if (!during) begin
      poll_clock(2'b01, {where, ", to clk_pll"});
    end
    write_register(ADDR_CLOCK_SELECT, 32'h0, RESP_OKAY, where);
    poll_clock(2'b00, {where, ", back to clk_ref"});
    switches_to_pll++;
    switches_to_ref++;
  endtask

  // Wait until the acknowledge agrees with the request and no change is on its way
  task automatic wait_ack_settled(input string where);
    for (int cycle = 0; cycle < 2000 && !(ack_countdown == 0 && ack_request_sync == dem_slow_ack); cycle++) begin
      wait_dem(1);
    end
    check(ack_countdown == 0 && ack_request_sync == dem_slow_ack,
          $sformatf("%s: dem_slow_ack %b never settled to dem_slow_request", where, dem_slow_ack));
  endtask

  // Test sequence
  initial begin
    int          seed;
    int          rounds;
    int          quick_rounds;
    bit          during;
    string       when;
    int          acquisition_cycles;
    int          stretch_cycles;
    bit          stop_pll;
    string       where;
    logic [31:0] core_cycles;
    longint      core_edges_before;
    longint      core_edges_in_reset;
    realtime     started;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 22;
    end
    if (!$value$plusargs("quick_rounds=%d", quick_rounds)) begin
      quick_rounds = 6;
    end

    // Split the clk_pll period as the top-level testbench does, high phase rounded to 1 ps. The
    // phase rule below is judged against the shorter phase of this period.
    if (!$value$plusargs("period_ns=%f", pll_period)) begin
      pll_period = DEFAULT_PLL_PERIOD_NS;
    end
    pll_high = $floor(pll_period * 500.0 + 0.5) / 1000.0;
    pll_low = pll_period - pll_high;
    void'($urandom(seed));
    pll_mode = PLL_RUN;
    follow_offset = 0.0;
    pll_start = 1.0 + real'($urandom_range(13000, 0)) / 1000.0;
    ref_start = 1.0 + real'($urandom_range(41000, 0)) / 1000.0;
    dem_start = 1.0 + real'($urandom_range(15000, 0)) / 1000.0;
    core_rst_n = 0;
    dem_rst_n = 0;
    axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    writes_okay = 0;
    switches_to_ref = 0;
    switches_to_pll = 0;
    class_pointer = 9'd0;
    control_value = 32'd0;
    $display("%t switchover: seed %0d, %0d rounds, clk_pll %0.3f ns (%0.3f/%0.3f), clk_cfg %0.3f ns, clk_ref %0.3f ns, clk_dem %0.3f ns",
             $realtime, seed, rounds, pll_period, pll_high, pll_low, 2.0 * pll_period, REF_PERIOD_NS,
             2.0 * DEM_HALF_NS);

    // Reset every domain
    wait_ref(8);
    wait_dem(2);
    dem_rst_n = 1;
    wait_cfg(2);
    axi_aresetn = 1;
    wait_ref(1);
    core_rst_n = 1;
    phases_armed = 1;
    core_edges_in_reset = core_rising_edges;
    wait_ref(24);
    check(core_rising_edges - core_edges_in_reset >= 16 && core_source == 2 && unknown_core_edges == 0,
          $sformatf("after reset clk_core should run from clk_ref: %0d edges, leg %0d", 
                    core_rising_edges - core_edges_in_reset, core_source));
    $display("%t reset done, clk_core on clk_ref", $realtime);

    // Bring the core to clk_pll and clear the counters
    poll_clock(2'b00, "bring-up");
    read_back(ADDR_CLOCK_STATUS, 32'h4, 32'h4, "bring-up, ready");
    switch_to_pll("bring-up");
    control_value = 32'h1;
    write_register(ADDR_CONTROL, control_value, RESP_OKAY, "bring-up");
    wait_cfg(32);
    write_register(ADDR_COUNTER_CLEAR, 32'h1, RESP_OKAY, "bring-up");
    writes_okay = 0;
    switches_to_ref = 0;
    switches_to_pll = 0;
    core_edges_before = core_rising_edges;
    source_changes = 0;
    read_back(ADDR_WRITES_ACCEPTED, 32'h0, 32'hFFFF_FFFF, "bring-up, counters cleared");
    read_back(ADDR_SAMPLES_TAKEN, 32'h0, 32'hFFFF_FFFF, "bring-up, counters cleared");
    started = $realtime;
    load_random_words();
    run_streams(1);
    $display("%t on clk_pll, streams running", $realtime);

    // Switch back and forth
    for (int round = 0; round < rounds; round++) begin
      where = $sformatf("round %0d", round);
      acquisition_cycles = $urandom_range(500, 150);
      host_traffic(acquisition_cycles, {where, ", acquisition"});

      switch_to_ref(where);
      stop_pll = (round % 3 == 2);
      stretch_cycles = (round == 4 || round == 14) ? LONG_STRETCH_REF_CYCLES : $urandom_range(240, 90);
      monitor_stretch(stretch_cycles, stop_pll, {where, ", monitor"});

      if (round == 2) begin
        directed_switch(0, {where, ", directed rising edge"});
      end else if (round == 8) begin
        directed_switch(1, {where, ", directed falling edge"});
      end else begin
        switch_to_pll(where);
      end
      read_back(ADDR_CLASS_ADDR, {23'd0, class_pointer}, 32'hFFFF_FFFF, {where, ", back on clk_pll"});
      read_back(ADDR_CONTROL, control_value, 32'hFFFF_FFFF, {where, ", back on clk_pll"});
      if (round == 4 || round == 14 || round % 5 == 0) begin
        intake_check({where, ", after the monitor stretch"});
      end
      $display("%t %s done: %0d switches to clk_ref, %0d to clk_pll, %0d core cycles, %0d phases checked, %0d short",
               $realtime, where, switches_to_ref, switches_to_pll, core_rising_edges - core_edges_before,
               core_phases, short_phases);
    end

    // Switch back at once, with the acknowledge held long after each fall of the request and
    // raised long after each rise, so that the last acknowledge is still high when the request
    // rises again. In the first round it falls about 22 clk_dem cycles after the request and
    // rises about 60 cycles after it.
    if (quick_rounds > 0) begin
      wait_ack_settled("quick rounds, start");
      u_demodulator.ack_manual = 1;
      ack_driven = 1;
      switch_to_ref("quick rounds, start");
      for (int round = 0; round < quick_rounds; round++) begin
        where = $sformatf("quick round %0d", round);
        if (round > 0) begin
          ack_fall_min = 20;
          ack_fall_max = 40;
          ack_rise_min = 40;
          ack_rise_max = 64;
        end
        during = (round % 2 == 0);
        quick_switch_back(during, where);
        monitor_stretch($urandom_range(48, 24), 0, {where, ", monitor"});
        if (during) begin
          when = "during";
        end else begin
          when = "right after";
        end
        $display("%t %s: CLOCK_SELECT = 0 written %s the switch to clk_pll, dem_slow_request low for %0.1f clk_dem cycles, dem_slow_ack fell %0.1f cycles after it fell",
                 $realtime, where, when,
                 (request_rose - request_fell) / (2.0 * DEM_HALF_NS), (ack_fell - request_fell) / (2.0 * DEM_HALF_NS));
      end
      switch_to_pll("quick rounds, end");
      wait_ack_settled("quick rounds, end");
      ack_driven = 0;
      u_demodulator.ack_manual = 0;
      intake_check("after the quick rounds");
      $display("%t quick rounds done: %0d switches to clk_ref, %0d to clk_pll, %0d core cycles", $realtime,
               switches_to_ref, switches_to_pll, core_rising_edges - core_edges_before);
    end

    // Final counts
    intake_check("end");
    read_register(ADDR_CORE_CYCLES, core_cycles, "end");
    $display("%t %0d switches to clk_ref and %0d to clk_pll, %0d source changes seen at clk_core, in %0d core cycles (%0d counted here) over %0.1f us",
             $realtime, switches_to_ref, switches_to_pll, source_changes, core_cycles,
             core_rising_edges - core_edges_before, ($realtime - started) / 1000.0);
    check(switches_to_ref >= SWITCHES_EACH_WAY && switches_to_pll >= SWITCHES_EACH_WAY,
          $sformatf("only %0d switches to clk_ref and %0d to clk_pll", switches_to_ref, switches_to_pll));
    check(source_changes == longint'(switches_to_ref + switches_to_pll),
          $sformatf("clk_core changed leg %0d times for %0d switches", source_changes,
                    switches_to_ref + switches_to_pll));
    check(core_cycles <= CORE_CYCLE_LIMIT,
          $sformatf("the switches took %0d core cycles, more than %0d", core_cycles, CORE_CYCLE_LIMIT));
    $display("%t clk_core: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns; clk_pll shortest phase %0.3f ns",
             $realtime, core_phases, shortest_core_high, shortest_core_low, shortest_pll_phase);
    $display("%t clk_core low at a switch: at least %0.3f ns to clk_pll, at least %0.3f ns to clk_ref",
             $realtime, shortest_gap_to_pll, shortest_gap_to_ref);
    check(short_phases == 0 && shortest_core_high >= shortest_pll_phase - TOLERANCE_NS
          && shortest_core_low >= shortest_pll_phase - TOLERANCE_NS,
          $sformatf("%0d clk_core phases shorter than clk_pll's %0.3f ns (%0.3f ns measured)", short_phases, pll_low,
                    shortest_pll_phase));
    check(unknown_core_edges == 0, $sformatf("clk_core was unknown %0d times", unknown_core_edges));
    check(slow_violations == 0, $sformatf("the demodulator model broke the standby rate %0d times", slow_violations));
    check(u_host.errors == 0, $sformatf("the host model saw %0d protocol errors: %s", u_host.errors,
                                        u_host.first_error));
    finish_test();
  end

endmodule
