// Register port and clock switch testbench at the top level

`timescale 1ns / 1ps

module register_port_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int SEARCH_SPAN = 64;

  logic         clk_pll = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_dem = 1'b0;
  logic         core_rst_n;
  logic         dem_rst_n = 1'b1;
  logic         axi_aresetn = 1'b0;
  logic         pll_running = 1'b0;

  logic         dem_sample_valid = 1'b0;
  logic [9:0]   dem_sample_i = 10'd0;
  logic [9:0]   dem_sample_q = 10'd0;
  logic         dem_bin_valid = 1'b0;
  logic [11:0]  dem_bin_i = 12'd0;
  logic [11:0]  dem_bin_q = 12'd0;
  logic [12:0]  dem_bin_index = 13'd0;
  logic         dem_slow_ack = 1'b1;
  logic [3:0]   slow_delay = 4'hF;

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
  logic         dem_lock;
  logic         dem_alarm;
  logic         dem_slow_request;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 12'd0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 32'd0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 12'd0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  int errors = 0;
  int writes_okay = 0;
  logic held_write_done;
  logic streaming = 1'b0;
  int   stream_cycle = 0;
  int   bins_offered = 0;
  int   samples_offered = 0;
  logic hold_response = 1'b0;
  logic [31:0] value;
  logic [1:0]  response;

  panpipe_acq dut (.*);

  // Run the clocks; clk_cfg rises with every second rising edge of clk_pll
  always #20.833 clk_ref = ~clk_ref;
  always #7.69 clk_dem = ~clk_dem;

  always begin
    if (pll_running) begin
      clk_pll = 1'b1;
      clk_cfg = ~clk_cfg;
      #6.667;
      clk_pll = 1'b0;
      #6.666;
    end else begin
      #1;
    end
  end

  // Answer the slow request a few clk_dem cycles late, as the demodulator does
  always @(posedge clk_dem) begin
    slow_delay <= {slow_delay[2:0], dem_slow_request};
    dem_slow_ack <= slow_delay[3];
  end

  // Offer bins and samples at the demodulator's rates: a bin every cycle and
  // a sample every second one, or one of each in eight cycles while slowed
  always @(posedge clk_dem) begin
    if (streaming) begin
      stream_cycle <= stream_cycle + 1;
      if (!dem_slow_ack || stream_cycle % 8 == 0) begin
        dem_bin_valid <= 1'b1;
        dem_bin_index <= 13'(bins_offered % 4096);
        dem_bin_i <= 12'(bins_offered);
        dem_bin_q <= 12'(bins_offered * 3);
        bins_offered <= bins_offered + 1;
      end else begin
        dem_bin_valid <= 1'b0;
      end
      if ((!dem_slow_ack && stream_cycle % 2 == 0) || stream_cycle % 8 == 0) begin
        dem_sample_valid <= 1'b1;
        dem_sample_i <= 10'(samples_offered);
        dem_sample_q <= 10'(samples_offered * 5);
        samples_offered <= samples_offered + 1;
      end else begin
        dem_sample_valid <= 1'b0;
      end
    end else if (stream_cycle != 0) begin
      dem_bin_valid <= 1'b0;
      dem_sample_valid <= 1'b0;
    end
  end

  // Form the SEARCH reset value of a search of plus or minus SEARCH_SPAN bins,
  // which starts at the lowest offset and takes as many passes as it needs
  function automatic logic [31:0] search_reset(input int candidates);
    int offsets;
    logic [3:0] passes;
    logic [7:0] first_offset;
    offsets = 2 * SEARCH_SPAN + 1;
    passes = 4'((offsets + candidates - 1) / candidates);
    first_offset = 8'(-SEARCH_SPAN);
    return {20'd0, passes, first_offset};
  endfunction

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // Drive and sample the channels at the falling edge of clk_cfg, where
  // every registered output is stable, so that no simulator orders the
  // bench against the clock tree.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    logic address_taken;
    logic data_taken;
    @(negedge clk_cfg);
    axi_bready = ~hold_response;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid & axi_awready;
      data_taken = axi_wvalid & axi_wready;
      @(negedge clk_cfg);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end
    while (!axi_bvalid || hold_response) @(negedge clk_cfg);
    resp = axi_bresp;
    axi_bready = 1'b1;
    @(negedge clk_cfg);
    if (resp == OKAY) writes_okay++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic address_taken;
    @(negedge clk_cfg);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      address_taken = axi_arready;
      @(negedge clk_cfg);
    end while (!address_taken);
    axi_arvalid = 1'b0;
    while (!(axi_rvalid && axi_rready)) @(negedge clk_cfg);
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge clk_cfg);
  endtask

  task automatic wait_clock_status(input logic [2:0] wanted);
    int polls = 0;
    do begin
      axi_read(12'h018, value, response);
      polls++;
    end while ((response != OKAY || value[2:0] != wanted) && polls < 400);
    check(polls < 400, $sformatf("CLOCK_STATUS reached %b", wanted));
  endtask

  task automatic check_core_period(input real expected, input string name);
    realtime first;
    @(posedge dut.clk_core);
    first = $realtime;
    repeat (4) @(posedge dut.clk_core);
    check(($realtime - first) / 4.0 > expected - 0.01 && ($realtime - first) / 4.0 < expected + 0.01,
          $sformatf("clk_core period %0.3f ns on %s", ($realtime - first) / 4.0, name));
  endtask

  task automatic switch_to(input logic pll);
    axi_write(12'h014, {31'd0, pll}, 4'h1, response);
    check(response == OKAY, "CLOCK_SELECT write answered OKAY");
    wait_clock_status({1'b1, 1'b0, pll});
    check_core_period(pll ? 13.333 : 41.666, pll ? "clk_pll" : "clk_ref");
    check(dem_slow_request == !pll, "dem_slow_request follows the clock");
  endtask

  // Check that no control output is unknown once the core is out of reset
  always @(posedge dut.clk_core) begin
    if (core_rst_n === 1'b1 && dut.reset === 1'b0) begin
      if ($isunknown({dem_estimate_valid, dem_estimate_update, dem_tmcc_valid, dem_tmcc_update,
                      dem_lock, dem_alarm, dem_slow_request})) begin
        errors++;
        $display("%t FAIL unknown demodulator control output", $realtime);
      end
    end
  end

  initial begin
    $display("register_port_tb: start");

    // Power up in standby: clk_pll and clk_cfg stopped. The reset pin starts
    // unknown and gets a falling edge in two-state simulators too.
    #0.5 core_rst_n = 1'b1;
    #0.5 core_rst_n = 1'b0;
    repeat (4) @(posedge clk_ref);
    core_rst_n = 1'b1;
    repeat (20) @(posedge clk_ref);
    check(dut.clk_core === 1'b0 || dut.clk_core === 1'b1, "clk_core known after reset");
    check_core_period(41.666, "clk_ref after reset with clk_pll stopped");
    check(dem_slow_request === 1'b1, "dem_slow_request high after reset");
    check(dem_estimate_valid === 1'b0 && dem_tmcc_valid === 1'b0, "valid bits clear after reset");
    $display("register_port_tb: standby reset done");

    // Start the PLL and the host
    pll_running = 1'b1;
    repeat (4) @(negedge clk_cfg);
    axi_aresetn = 1'b1;
    axi_read(12'h000, value, response);
    check(response == SLVERR && value == 32'd0, "ID answers SLVERR on clk_ref");
    wait_clock_status(3'b100);
    switch_to(1'b1);
    $display("register_port_tb: switch to clk_pll done");

    // Read and write registers
    axi_read(12'h000, value, response);
    check(response == OKAY && value == 32'h5041_4351, $sformatf("ID reads %h", value));
    axi_read(12'h008, value, response);
    check(response == OKAY && value == search_reset(dut.CANDIDATES),
          $sformatf("SEARCH resets to %h, want %h", value, search_reset(dut.CANDIDATES)));
    axi_write(12'h004, 32'h0000_0006, 4'hF, response);
    check(response == OKAY, "CONTROL write");
    axi_read(12'h004, value, response);
    check(value == 32'h0000_0006, $sformatf("CONTROL reads %h", value));
    axi_write(12'h004, 32'h0000_000F, 4'h0, response);
    axi_read(12'h004, value, response);
    check(value == 32'h0000_0006, "CONTROL kept with no strobe");
    axi_write(12'h000, 32'h1234_5678, 4'hF, response);
    check(response == SLVERR, "ID write answers SLVERR");
    axi_write(12'h01C, 32'h0, 4'hF, response);
    check(response == SLVERR, "unknown address answers SLVERR");
    axi_read(12'h090, value, response);
    check(response == SLVERR, "unknown read answers SLVERR");
    axi_read(12'h054, value, response);
    check(response == OKAY && value == 32'd0, "CLASS_DATA reads 0");
    axi_write(12'h050, 32'h0000_01FF, 4'hF, response);
    axi_write(12'h054, 32'hAAAA_5555, 4'hF, response);
    axi_read(12'h050, value, response);
    check(value == 32'd0, $sformatf("CLASS_ADDR wraps to %h", value));

    // Count samples and bins
    axi_write(12'h060, 32'h1, 4'hF, response);
    writes_okay = 0;
    for (int count = 0; count < 100; count++) begin
      @(posedge clk_dem);
      dem_sample_valid <= (count % 2 == 0);
      dem_sample_i <= 10'(count);
      dem_bin_valid <= 1'b1;
      dem_bin_index <= 13'(count);
      dem_bin_i <= 12'(count);
    end
    @(posedge clk_dem);
    dem_sample_valid <= 1'b0;
    dem_bin_valid <= 1'b0;
    repeat (20) @(posedge clk_cfg);
    axi_read(12'h064, value, response);
    check(value == 32'd100, $sformatf("BINS_TAKEN %0d", value));
    axi_read(12'h06C, value, response);
    check(value == 32'd50, $sformatf("SAMPLES_TAKEN %0d", value));
    axi_read(12'h074, value, response);
    check(value == 32'd0, $sformatf("SAMPLES_DROPPED %0d", value));
    $display("register_port_tb: registers and counters done");

    // Switch both ways with writes in between while bins and samples flow
    axi_write(12'h060, 32'h1, 4'hF, response);
    writes_okay = 0;
    @(posedge clk_dem);
    streaming <= 1'b1;
    for (int count = 0; count < 3; count++) begin
      switch_to(1'b0);
      axi_read(12'h004, value, response);
      check(response == SLVERR, "CONTROL answers SLVERR on clk_ref");
      repeat (100) @(posedge clk_ref);
      if (count == 1) begin
        // Pulse dem_rst_n for one cycle in monitor, in mid-traffic
        @(posedge clk_dem);
        dem_rst_n <= 1'b0;
        @(posedge clk_dem);
        dem_rst_n <= 1'b1;
      end
      repeat (100) @(posedge clk_ref);
      switch_to(1'b1);
      if (count == 2) begin
        // Pulse dem_rst_n for one cycle in acquisition, in mid-traffic
        @(posedge clk_dem);
        dem_rst_n <= 1'b0;
        @(posedge clk_dem);
        dem_rst_n <= 1'b1;
      end
      for (int write_count = 0; write_count < 40; write_count++) begin
        axi_write(12'h050, 32'(write_count), 4'hF, response);
        check(response == OKAY, "CLASS_ADDR write on clk_pll");
      end
    end
    @(posedge clk_dem);
    streaming <= 1'b0;
    repeat (40) @(posedge clk_cfg);
    axi_read(12'h07C, value, response);
    check(value == 32'(writes_okay), $sformatf("WRITES_ACCEPTED %0d against %0d", value, writes_okay));
    // Allow the words lost to the two dem_rst_n pulses, and no more
    axi_read(12'h064, value, response);
    check(value <= 32'(bins_offered) && value + 32'd40 >= 32'(bins_offered),
          $sformatf("BINS_TAKEN %0d against %0d offered", value, bins_offered));
    $display("register_port_tb: %0d bins lost to dem_rst_n", bins_offered - int'(value));
    axi_read(12'h06C, value, response);
    check(value <= 32'(samples_offered) && value + 32'd24 >= 32'(samples_offered),
          $sformatf("SAMPLES_TAKEN %0d against %0d offered", value, samples_offered));
    $display("register_port_tb: %0d samples lost to dem_rst_n", samples_offered - int'(value));
    axi_read(12'h074, value, response);
    check(value == 32'd0, $sformatf("SAMPLES_DROPPED %0d", value));
    axi_read(12'h078, value, response);
    check(value == 32'd0, $sformatf("BINS_DROPPED %0d", value));
    $display("register_port_tb: switches done, %0d bins and %0d samples offered", bins_offered, samples_offered);

    // Reset the AXI channels alone with a write answer held
    hold_response = 1'b1;
    fork
      axi_write(12'h004, 32'h0000_0001, 4'hF, response);
      begin
        repeat (12) @(negedge clk_cfg);
        check(axi_bvalid === 1'b1, "write answer held");
        axi_aresetn = 1'b0;
        @(negedge clk_cfg);
        axi_aresetn = 1'b1;
        check(axi_bvalid === 1'b0, "answer dropped by axi_aresetn");
      end
    join_any
    disable fork;
    hold_response = 1'b0;
    axi_bready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_read(12'h004, value, response);
    check(response == OKAY && value == 32'h1, $sformatf("CONTROL after axi_aresetn %h", value));
    axi_read(12'h018, value, response);
    check(value[0] == 1'b1, "clock unchanged by axi_aresetn");
    $display("register_port_tb: axi_aresetn alone done");

    // Reset the core alone with a write answer held
    hold_response = 1'b1;
    held_write_done = 1'b0;
    fork
      begin
        axi_write(12'h004, 32'h0000_0002, 4'hF, response);
        held_write_done = 1'b1;
      end
    join_none
    repeat (12) @(negedge clk_cfg);
    check(axi_bvalid === 1'b1, "write answer held before core reset");
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk_ref);
    check(axi_bvalid === 1'b1, "write answer held through core reset");
    core_rst_n = 1'b1;
    hold_response = 1'b0;
    wait (held_write_done);
    check(response == OKAY, "held write answered OKAY");
    axi_read(12'h018, value, response);
    wait_clock_status(3'b100);
    check(dem_slow_request === 1'b1, "dem_slow_request high after core reset");
    switch_to(1'b1);
    axi_read(12'h004, value, response);
    check(value == 32'd0, $sformatf("CONTROL cleared by core reset, reads %h", value));
    $display("register_port_tb: core_rst_n alone done");

    // Reset the core with clk_pll and clk_cfg stopped, then wake up
    pll_running = 1'b0;
    #100;
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk_ref);
    core_rst_n = 1'b1;
    repeat (30) @(posedge clk_ref);
    check_core_period(41.666, "clk_ref after a reset in standby");
    pll_running = 1'b1;
    wait_clock_status(3'b100);
    switch_to(1'b1);
    $display("register_port_tb: standby reset from clk_pll done");

    if (errors != 0) $error("register_port_tb: FAIL, %0d errors", errors);
    else $display("register_port_tb: PASS");
    $finish;
  end

  initial begin
    #3ms;
    $error("register_port_tb: time-out");
    $finish;
  end

endmodule
