// Known outputs after reset

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import panpipe_bench_pkg::*;

  localparam real     DEFAULT_PLL_PERIOD_NS = 13.333;
  localparam realtime REF_HALF_NS = 20.833;
  localparam realtime DEM_HALF_NS = 7.690;
  localparam realtime SAMPLE_STEP_NS = 1.0;
  localparam int SETTLE_REF_CYCLES = 24;
  localparam int WATCH_REF_CYCLES = 40;

  // clocks and run settings
  logic clk_pll;
  logic clk_cfg;
  logic clk_ref;
  logic clk_dem;
  bit   pll_run;
  bit   pll_stopped_in_reset;
  real     pll_period;
  realtime pll_high;
  realtime pll_low;

  logic        core_rst_n;
  logic        dem_rst_n;
  logic        axi_aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // Probe the switch output, a pin of its kept root inverter
  logic core_clock;

`ifdef NETLIST
  assign core_clock = dut.\u_clock_switch.u_root .Y;
`else
  assign core_clock = dut.u_clock_switch.u_root.Y;
`endif

  // Results
  int    passed;
  int    failed;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("%t pass %s", $realtime, message);
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  // Clocks
  initial begin
    clk_ref = 0;
    #3.0;
    forever begin
      clk_ref = 1;
      #(REF_HALF_NS);
      clk_ref = 0;
      #(REF_HALF_NS);
    end
  end

  initial begin
    clk_dem = 0;
    #5.0;
    forever begin
      clk_dem = 1;
      #(DEM_HALF_NS);
      clk_dem = 0;
      #(DEM_HALF_NS);
    end
  end

  initial begin
    clk_pll = 0;
    clk_cfg = 0;
    #1.0;
    forever begin
      wait (pll_run);
      clk_pll = 1;
      clk_cfg = !clk_cfg;
      #(pll_high);
      clk_pll = 0;
      #(pll_low);
    end
  end

  // Answer dem_slow_request six to seven clk_dem cycles late from a register on clk_dem, as a
  // demodulator does. An unknown request counts as low, so the acknowledge is never unknown.
  logic [5:0] request_stages;

  initial begin
    request_stages = '0;
    dem_slow_ack = 0;
  end

  always @(posedge clk_dem) begin
    request_stages <= {request_stages[4:0], dem_slow_request === 1'b1};
    dem_slow_ack <= request_stages[5];
  end

  // Count clk_core edges and unknown values at the switch output
  longint core_edges;
  longint core_unknown;

  initial begin
    core_edges = 0;
    core_unknown = 0;
  end

  always @(core_clock) begin
    if (core_clock === 1'b1) begin
      core_edges++;
    end else if (core_clock !== 1'b0) begin
      core_unknown++;
    end
  end

  // Watch every port: controls always, data while its group's valid bit is 1
  localparam int PORTS = 23;

  string  port_name [PORTS];
  longint unknown_count [PORTS];
  longint samples_taken;
  bit     watch_axi;
  bit     watching;

  function automatic bit known(input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void note(input int index, input string name, input bit is_known);
    port_name[index] = name;
    if (!is_known) begin
      if (unknown_count[index] == 0) begin
        $display("%t %s is unknown", $realtime, name);
      end
      unknown_count[index]++;
    end
  endfunction

  function automatic void sample_ports();
    bit estimate_known;
    bit tmcc_known;
    estimate_known = known({dem_mode, dem_guard, dem_timing, dem_ffo, dem_ifo}, 38);
    tmcc_known = known({dem_tmcc_info, dem_tmcc_error}, 103);
    note(0, "dem_lock", known(dem_lock, 1));
    note(1, "dem_alarm", known(dem_alarm, 1));
    note(2, "dem_estimate_valid", known(dem_estimate_valid, 1));
    note(3, "dem_estimate_update", known(dem_estimate_update, 1));
    note(4, "dem_tmcc_valid", known(dem_tmcc_valid, 1));
    note(5, "dem_tmcc_update", known(dem_tmcc_update, 1));
    note(6, "dem_slow_request", known(dem_slow_request, 1));
    note(7, "scan_out", known(scan_out, 8));
    note(8, "estimate group while dem_estimate_valid is 1", dem_estimate_valid !== 1'b1 || estimate_known);
    note(9, "TMCC group while dem_tmcc_valid is 1", dem_tmcc_valid !== 1'b1 || tmcc_known);
    if (watch_axi) begin
      note(10, "axi_awready", known(axi_awready, 1));
      note(11, "axi_wready", known(axi_wready, 1));
      note(12, "axi_arready", known(axi_arready, 1));
      note(13, "axi_bvalid", known(axi_bvalid, 1));
      note(14, "axi_rvalid", known(axi_rvalid, 1));
      note(15, "axi_bresp", known(axi_bresp, 2));
      note(16, "axi_rresp", known(axi_rresp, 2));
      note(17, "axi_rdata while axi_rvalid is 1", axi_rvalid !== 1'b1 || known(axi_rdata, 32));
    end
    samples_taken++;
  endfunction

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      unknown_count[index] = 0;
      port_name[index] = "";
    end
    samples_taken = 0;
    watching = 0;
    watch_axi = 0;
  end

  always begin
    #(SAMPLE_STEP_NS);
    if (watching) begin
      sample_ports();
    end
  end

  // Report each watched port once
  function automatic void report_ports(input string where);
    for (int index = 0; index < PORTS; index++) begin
      if (port_name[index] != "") begin
        check(unknown_count[index] == 0,
              $sformatf("%s: %s known at %0d samples (%0d unknown)", where, port_name[index], samples_taken,
                        unknown_count[index]));
        unknown_count[index] = 0;
        port_name[index] = "";
      end
    end
    samples_taken = 0;
  endfunction

  // Run
  initial begin
    longint edges_before;
    longint unknown_before;
    logic [31:0] data;
    logic [1:0]  response;
    string run_name;

    $timeformat(-9, 3, " ns", 14);
    passed = 0;
    failed = 0;
    pll_stopped_in_reset = $test$plusargs("pll_stopped");

    // Split the clk_pll period as the top-level testbench does, high phase rounded to 1 ps
    if (!$value$plusargs("period_ns=%f", pll_period)) begin
      pll_period = DEFAULT_PLL_PERIOD_NS;
    end
    pll_high = $floor(pll_period * 500.0 + 0.5) / 1000.0;
    pll_low = pll_period - pll_high;
    run_name = pll_stopped_in_reset ? "clk_pll and clk_cfg held low through reset" : "all clocks running";
    pll_run = !pll_stopped_in_reset;
    core_rst_n = 0;
    dem_rst_n = 0;
    axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    dem_sample_valid = 0;
    dem_sample_i = '0;
    dem_sample_q = '0;
    dem_bin_valid = 0;
    dem_bin_i = '0;
    dem_bin_q = '0;
    dem_bin_index = '0;
    $display("%t xcheck: %s, clk_pll %0.3f ns (%0.3f high), clk_cfg %0.3f ns", $realtime, run_name, pll_period,
             pll_high, 2.0 * pll_period);

    // Hold every reset, then release each on its own clock
    repeat (6) @(posedge clk_ref);
    #1.0;
    core_rst_n = 1;
    repeat (2) @(posedge clk_dem);
    #1.0;
    dem_rst_n = 1;
    if (!pll_stopped_in_reset) begin
      repeat (4) @(posedge clk_cfg);
      #1.0;
      axi_aresetn = 1;
    end
    repeat (SETTLE_REF_CYCLES) @(posedge clk_ref);
    $display("%t resets released", $realtime);

    // clk_core must run from clk_ref and the core reset must have acted
    edges_before = core_edges;
    unknown_before = core_unknown;
    repeat (8) @(posedge clk_ref);
    check(core_edges - edges_before >= 7 && core_unknown == unknown_before,
          $sformatf("%s: clk_core runs, %0d edges in 8 clk_ref cycles, %0d unknown", run_name,
                    core_edges - edges_before, core_unknown - unknown_before));
    check(dem_slow_request === 1'b1 && dem_estimate_valid === 1'b0 && dem_tmcc_valid === 1'b0,
          $sformatf("%s: core reset acted (dem_slow_request %b, dem_estimate_valid %b, dem_tmcc_valid %b)",
                    run_name, dem_slow_request, dem_estimate_valid, dem_tmcc_valid));

    // Watch the ports while only clk_ref and clk_dem run, or with every clock
    watch_axi = !pll_stopped_in_reset;
    watching = 1;
    repeat (WATCH_REF_CYCLES) @(posedge clk_ref);
    watching = 0;
    report_ports(pll_stopped_in_reset ? "clk_pll stopped" : "after reset");

    // Start the PLL clocks and the host reset that needs them
    if (pll_stopped_in_reset) begin
      pll_run = 1;
      repeat (4) @(posedge clk_cfg);
      #1.0;
      axi_aresetn = 1;
      repeat (4) @(posedge clk_cfg);
      watch_axi = 1;
      watching = 1;
      repeat (WATCH_REF_CYCLES) @(posedge clk_ref);
      watching = 0;
      report_ports("clk_pll started");
    end

    // Keep watching through a switch to clk_pll and an access
    watching = 1;
    u_host.write(ADDR_CLOCK_SELECT, 32'h1, response);
    check(response === RESP_OKAY, $sformatf("CLOCK_SELECT write answered %b", response));
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_host.read(ADDR_CLOCK_STATUS, data, response);
      if (data[0] === 1'b1) begin
        break;
      end
    end
    check(data[0] === 1'b1, $sformatf("clk_core reached clk_pll (CLOCK_STATUS 0x%08h)", data));
    u_host.read(ADDR_ID, data, response);
    check(response === RESP_OKAY && data === ID_VALUE, $sformatf("ID read 0x%08h, answered %b", data, response));
    repeat (WATCH_REF_CYCLES) @(posedge clk_ref);
    watching = 0;
    report_ports("on clk_pll");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #200_000.0;
    failed++;
    $display("watchdog: the run did not end");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
