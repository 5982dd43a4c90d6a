// Clock switch testbench

`timescale 1ns / 1ps

module clocking_tb;

  localparam real REF_HALF = 20.833;
  localparam real PLL_HIGH = 6.667;
  localparam real PLL_LOW = 6.666;
  localparam real SHORTEST_PHASE = 6.666 - 0.001;
  localparam int SWITCHES = 20;

  logic clk_pll = 1'b0;
  logic clk_ref = 1'b0;
  logic core_rst_n;
  logic test_mode = 1'b0;
  logic select_pll = 1'b0;
  logic select_next = 1'b0;
  logic clk_core;
  logic pll_active;
  logic ref_active;

  logic pll_running = 1'b0;
  logic checking = 1'b0;
  int   errors = 0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0.0;
  realtime shortest_gap = 1.0e9;
  logic [1:0] scan_bits;

  clock_switch dut (
    .clk_pll    (clk_pll),
    .clk_ref    (clk_ref),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .select_pll (select_pll),
    .clk_core   (clk_core),
    .pll_active (pll_active),
    .ref_active (ref_active)
  );

  // Run the reference clock
  always #(REF_HALF) clk_ref = ~clk_ref;

  // Run the PLL clock while it is enabled, from the moment it is enabled
  initial begin
    forever begin
      wait (pll_running);
      while (pll_running) begin
        clk_pll = 1'b1;
        #(PLL_HIGH);
        clk_pll = 1'b0;
        #(PLL_LOW);
      end
    end
  end

  // Keep the select register on clk_ref
  always @(posedge clk_ref) begin
    select_pll <= select_next;
  end

  // Measure every phase of clk_core
  always @(clk_core) begin
    if (checking) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        errors++;
        $display("%t clk_core is unknown", $realtime);
      end else if (clk_core) begin
        if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
        if ($realtime - last_fall > longest_low) longest_low = $realtime - last_fall;
        if ($realtime - last_fall > PLL_LOW + 0.01 && ($realtime - last_fall < REF_HALF - 0.01 || $realtime - last_fall > REF_HALF + 0.01)
            && $realtime - last_fall < shortest_gap) shortest_gap = $realtime - last_fall;
        if ($realtime - last_fall < SHORTEST_PHASE) begin
          errors++;
          $display("%t low phase of %0.3f ns", $realtime, $realtime - last_fall);
        end
        last_rise = $realtime;
      end else begin
        if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
        if ($realtime - last_rise < SHORTEST_PHASE) begin
          errors++;
          $display("%t high phase of %0.3f ns", $realtime, $realtime - last_rise);
        end
        last_fall = $realtime;
      end
    end
  end

  // Check the period of clk_core once a switch has settled
  task automatic check_period(input real expected, input string name);
    realtime first;
    @(posedge clk_core);
    first = $realtime;
    repeat (4) @(posedge clk_core);
    if (($realtime - first) / 4.0 < expected - 0.002 || ($realtime - first) / 4.0 > expected + 0.002) begin
      errors++;
      $display("%t clk_core period %0.3f ns on %s, expected %0.3f", $realtime, ($realtime - first) / 4.0, name, expected);
    end
  endtask

  // Compare every asynchronous clear of the switch with core_rst_n
  task automatic check_clears(input string when);
    logic [6:0] clears;
    clears = {dut.u_ref_reset_sync.reset_n_in, dut.u_pll_reset_sync.reset_n_in, dut.u_pll_state_sync.clear_n,
              dut.u_ref_state_sync.clear_n, dut.u_ref_state.RESET_B, dut.u_pll_state.RESET_B, dut.u_ref_on.RESET_B};
    if (clears !== {7{core_rst_n}}) begin
      errors++;
      $display("%t clears %b with core_rst_n %b %s", $realtime, clears, core_rst_n, when);
    end
  endtask

  // Check that the clk_pll leg's flops take clk_ref
  task automatic check_leg_clock(input string when);
    logic [2:0] clocks;
    clocks = {dut.u_pll_reset_sync.clk, dut.u_ref_state_sync.clk, dut.u_pll_state.CLK_N};
    if (clocks !== {3{clk_ref}}) begin
      errors++;
      $display("%t clk_pll leg clocks %b with clk_ref %b %s", $realtime, clocks, clk_ref, when);
    end
  endtask

  task automatic switch_to_pll(input int delay_ps);
    // restart the PLL at a new phase while its leg is off
    pll_running = 1'b0;
    #(delay_ps * 1ps);
    pll_running = 1'b1;
    @(posedge clk_ref);
    select_next = 1'b1;
    wait (pll_active === 1'b1 && ref_active === 1'b0);
    check_period(13.333, "clk_pll");
  endtask

  task automatic switch_to_ref(input int delay_ps);
    #(delay_ps * 1ps);
    @(posedge clk_pll);
    select_next = 1'b0;
    wait (ref_active === 1'b1 && pll_active === 1'b0);
    check_period(41.666, "clk_ref");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("clocking_tb: start, seed %0d", seed);

    // Reset with clk_pll stopped; clk_core must be known and low. The reset
    // pin starts unknown and gets a falling edge in two-state simulators too.
    #0.5 core_rst_n = 1'b1;
    #0.5 core_rst_n = 1'b0;
    #0.1;
    checking = 1'b1;
    repeat (5) @(posedge clk_ref);
    if (clk_core !== 1'b0) begin
      errors++;
      $display("%t clk_core is %b in reset", $realtime, clk_core);
    end
    #1 core_rst_n = 1'b1;
    check_period(41.666, "clk_ref after reset with clk_pll stopped");
    if (pll_active !== 1'b0 || ref_active !== 1'b1) begin
      errors++;
      $display("%t legs after reset: pll %b ref %b", $realtime, pll_active, ref_active);
    end
    $display("clocking_tb: reset with clk_pll stopped done");

    // Switch both ways at random phases
    for (int count = 0; count < SWITCHES; count++) begin
      switch_to_pll($urandom_range(0, 41666));
      switch_to_ref($urandom_range(0, 13333));
    end
    $display("clocking_tb: %0d switches each way done", SWITCHES);

    // Put a clk_pll edge 0.1 ns after the ref enable falls
    pll_running = 1'b0;
    @(negedge clk_ref);
    select_next = 1'b1;
    #(REF_HALF + 0.1);
    if (dut.ref_gate_enable !== 1'b0) begin
      errors++;
      $display("%t ref enable did not fall at the edge", $realtime);
    end
    pll_running = 1'b1;
    wait (pll_active === 1'b1 && ref_active === 1'b0);
    check_period(13.333, "clk_pll after the directed switch");
    switch_to_ref(0);
    $display("clocking_tb: directed switch done");

    // Reset while on clk_pll, then stop clk_pll in reset
    switch_to_pll(5000);
    core_rst_n = 1'b0;
    @(posedge clk_ref);
    select_next = 1'b0;
    pll_running = 1'b0;
    repeat (4) @(posedge clk_ref);
    core_rst_n = 1'b1;
    check_period(41.666, "clk_ref after a reset from clk_pll");
    $display("clocking_tb: reset from clk_pll done");

    // Force clk_ref in test mode whatever the select
    pll_running = 1'b1;
    select_next = 1'b1;
    test_mode = 1'b1;
    repeat (4) @(posedge clk_ref);
    check_period(41.666, "clk_ref in test mode");
    $display("clocking_tb: test mode done");

    // Drive the leg reset synchronizers' outputs at random, as scan shift
    // does, and pulse core_rst_n now and then. Each clear must follow core_rst_n.
    pll_running = 1'b0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk_ref);
      scan_bits = 2'($urandom);
      force dut.ref_leg_rst_n = scan_bits[0];
      force dut.pll_leg_rst_n = scan_bits[1];
      core_rst_n = (cycle % 8 != 5);
      #1;
      check_clears("in test mode");
      check_leg_clock("in test mode, clock low");
      @(posedge clk_ref);
      #1;
      check_clears("in test mode");
      check_leg_clock("in test mode, clock high");
    end
    $display("clocking_tb: clears in test mode done");

    // Show that the same outputs reach the clears in operation, so that the
    // check above can fail
    checking = 1'b0;
    @(negedge clk_ref);
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    force dut.ref_leg_rst_n = 1'b0;
    force dut.pll_leg_rst_n = 1'b0;
    #1;
    if (dut.u_ref_state.RESET_B !== 1'b0 || dut.u_pll_state_sync.clear_n !== 1'b0 || dut.u_pll_state.RESET_B !== 1'b0) begin
      errors++;
      $display("%t clears do not follow the leg reset synchronizers in operation", $realtime);
    end
    release dut.ref_leg_rst_n;
    release dut.pll_leg_rst_n;
    $display("clocking_tb: clears in operation done");

    $display("clocking_tb: shortest high %0.3f ns, shortest low %0.3f ns, shortest low at a switch %0.3f ns, longest low %0.3f ns",
             shortest_high, shortest_low, shortest_gap, longest_low);
    if (errors != 0) $error("clocking_tb: FAIL, %0d errors", errors);
    else $display("clocking_tb: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $error("clocking_tb: time-out");
    $finish;
  end

endmodule
