// Clock switch controller testbench

`timescale 1ns / 1ps

module switch_controller_tb;

  localparam real CLK_HIGH = 6.667;
  localparam real CLK_LOW = 6.666;
  localparam real CLK_FAST = 10.254;
  localparam real REF_HALF = 20.833;
  localparam real DEM_HALF = 7.690;
  localparam real DEM_PERIOD = 2.0 * DEM_HALF;
  localparam int  ACK_FALL_LIMIT = 64;
  localparam int  DEM_PHASES = 8;
  localparam int  RANDOM_TRIPS = 40;
  localparam int  WAIT_LIMIT = 20000;

  // reported states
  localparam logic [1:0] REPORT_REF = 2'b00;
  localparam logic [1:0] REPORT_TO_PLL = 2'b01;
  localparam logic [1:0] REPORT_PLL = 2'b11;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_dem = 1'b0;
  logic reset = 1'b1;
  logic ref_reset = 1'b1;
  logic cfg_in_reset = 1'b1;

  logic       request_pll = 1'b0;
  logic       dem_slow_ack = 1'b0;
  logic       pll_active = 1'b0;
  logic       ref_active = 1'b1;
  logic [1:0] switch_state;
  logic       accepting;
  logic       switch_ready;
  logic       select_pll;
  logic       search_clock_open;
  logic       dem_slow_request;

  switch_controller dut (
    .clk               (clk),
    .reset             (reset),
    .clk_ref           (clk_ref),
    .ref_reset         (ref_reset),
    .request_pll       (request_pll),
    .cfg_in_reset      (cfg_in_reset),
    .dem_slow_ack      (dem_slow_ack),
    .pll_active        (pll_active),
    .ref_active        (ref_active),
    .switch_state      (switch_state),
    .accepting         (accepting),
    .switch_ready      (switch_ready),
    .select_pll        (select_pll),
    .search_clock_open (search_clock_open),
    .dem_slow_request  (dem_slow_request)
  );

  // Run the clocks, clk_cfg edge-aligned at half the rate of clk
  realtime clk_high = CLK_HIGH;
  realtime clk_low = CLK_LOW;

  initial begin
    #3.1;
    forever begin
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    #11.7;
    forever #(REF_HALF) clk_ref = ~clk_ref;
  end

  // Stretch one clk_dem phase by dem_slip to move it against clk, which the
  // faster grade's period locks at 3:2
  realtime dem_slip = 0.0;

  initial begin
    #5.3;
    forever begin
      #(DEM_HALF + dem_slip);
      dem_slip = 0.0;
      clk_dem = ~clk_dem;
    end
  end

  // Host side on clk_cfg: hold the request until the reported state answers it
  logic       host_select = 1'b0;
  logic [1:0] state_meta = REPORT_REF;
  logic [1:0] state_seen = REPORT_REF;

  always @(posedge clk_cfg) begin
    state_meta <= switch_state;
    state_seen <= state_meta;
    if (cfg_in_reset) begin
      request_pll <= 1'b0;
    end else if (!request_pll) begin
      if (host_select && state_seen == REPORT_REF) request_pll <= 1'b1;
    end else if (!host_select && state_seen == REPORT_PLL) begin
      request_pll <= 1'b0;
    end
  end

  // Leg states: break before make, each leg turning on after it sees the other off
  logic [1:0] select_at_ref = 2'b00;
  logic [1:0] pll_at_ref = 2'b00;
  logic [1:0] select_at_clk = 2'b00;
  logic [1:0] ref_at_clk = 2'b11;

  always @(posedge clk_ref) begin
    select_at_ref <= {select_at_ref[0], select_pll === 1'b1};
    pll_at_ref <= {pll_at_ref[0], pll_active};
    ref_active <= !select_at_ref[1] && !pll_at_ref[1];
  end

  always @(posedge clk) begin
    select_at_clk <= {select_at_clk[0], select_pll === 1'b1};
    ref_at_clk <= {ref_at_clk[0], ref_active};
    pll_active <= !reset && select_at_clk[1] && !ref_at_clk[1];
  end

  // Results
  int errors = 0;
  int windows = 0;
  int releases = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%t FAIL %s", $realtime, message);
  endfunction

  // Count the errors since the last call, to report them by case
  int errors_reported = 0;

  function automatic string new_errors();
    int count = errors - errors_reported;
    errors_reported = errors;
    return (count == 1) ? "1 error" : $sformatf("%0d errors", count);
  endfunction

  // Count the request's rises at the pin, and time its edges
  int      request_rises = 0;
  logic    request_level = 1'b0;
  realtime request_fell = 0.0;
  realtime request_rose = 0.0;
  realtime ack_fell = 0.0;

  // Demodulator model. Once it has begun to follow a change of the request it
  // completes it, so it can lower the acknowledge after the request has risen
  // again, as a demodulator that saw the fall late does. A fall that its
  // synchronizer shows while the acknowledge is high or rising sets the edge
  // by which the acknowledge must be low (fall_due), and a drawn delay that
  // would pass it is cut short.
  int   fall_min = 2;
  int   fall_max = 6;
  int   rise_min = 2;
  int   rise_max = 6;
  logic request_meta = 1'b0;
  logic request_sync = 1'b0;
  int   request_meta_rise = 0;
  int   dem_edge = 0;
  int   change_edge = -1;
  int   fall_due = -1;
  logic ack_target = 1'b0;
  int   seen_rises = 0;
  int   ack_mark = -1;

  always @(posedge clk_dem) begin
    int   delay;
    logic shows_fall;
    dem_edge++;
    shows_fall = request_sync && !request_meta;
    request_meta <= (dem_slow_request === 1'b1);
    request_sync <= request_meta;

    // Carry the number of the pin's rise along with the level, so that a low
    // pulse too short for the synchronizer does not leave the count behind
    request_meta_rise <= request_rises;
    if (request_meta && !request_sync) seen_rises <= request_meta_rise;

    // Check that the last edge kept the bound
    if (fall_due >= 0 && dem_edge > fall_due) begin
      fail($sformatf("the demodulator model still held its acknowledge %0d clk_dem cycles after its synchronizer showed the request low",
                     dem_edge - fall_due + ACK_FALL_LIMIT));
      fall_due = -1;
    end

    // Start the bound on the edge on which the synchronizer shows the fall
    if (shows_fall && fall_due < 0 && (dem_slow_ack || change_edge >= 0)) begin
      fall_due = dem_edge + ACK_FALL_LIMIT;
    end

    // Start a change from the next edge, at most one at a time
    if (change_edge < 0 && !shows_fall && (fall_due >= 0 || request_sync != dem_slow_ack)) begin
      ack_target = (fall_due >= 0) ? 1'b0 : request_sync;
      delay = ack_target ? $urandom_range(rise_max, rise_min) : $urandom_range(fall_max, fall_min);
      change_edge = dem_edge + delay - 1;
      if (!ack_target && fall_due >= 0 && change_edge > fall_due) change_edge = fall_due;
    end

    // Complete it on its edge
    if (change_edge >= 0 && dem_edge >= change_edge) begin
      change_edge = -1;
      dem_slow_ack <= ack_target;
      if (ack_target) ack_mark <= seen_rises;
      else fall_due = -1;
    end
  end

  task automatic set_delays(input int fall_low, input int fall_high, input int rise_low, input int rise_high);
    fall_min = fall_low;
    fall_max = fall_high;
    rise_min = rise_low;
    rise_max = rise_high;
  endtask

  // Time the first acknowledge fall and the first request fall after a core reset
  realtime reset_began = 0.0;
  bit      old_ack_held = 1'b0;
  realtime old_ack_fell = 0.0;
  realtime first_release = 0.0;

  // Check the standby window, from leaving WAIT_ACK until the request falls
  bit standby_window = 1'b0;

  always @(negedge search_clock_open) begin
    if (reset === 1'b0) begin
      windows++;
      if (dem_slow_ack !== 1'b1) begin
        fail("the controller left WAIT_ACK with the acknowledge low");
      end else if (ack_mark != request_rises) begin
        fail($sformatf("the controller left WAIT_ACK on an acknowledge raised before the model saw the request's rise %0d (raised after rise %0d)",
                       request_rises, ack_mark));
      end
      standby_window = 1'b1;
    end
  end

  always @(negedge dem_slow_ack) begin
    ack_fell = $realtime;
    if (old_ack_fell < reset_began) old_ack_fell = $realtime;
    if (standby_window) fail("the acknowledge fell while the core may run from clk_ref");
  end

  always @(dem_slow_request) begin
    if (dem_slow_request === 1'b1 && request_level !== 1'b1) begin
      request_rises++;
      request_rose = $realtime;
    end
    if (dem_slow_request === 1'b0 && request_level === 1'b1) begin
      releases++;
      request_fell = $realtime;
      if (first_release < reset_began) first_release = $realtime;
      if (dem_slow_ack !== 1'b1) fail("dem_slow_request fell while the acknowledge was low");
      standby_window = 1'b0;
    end
    request_level = dem_slow_request;
  end

  // Time the end of each switch to clk_pll from the ports. The controller
  // samples the legs and the acknowledge through two flops. Once it reports
  // REPORT_TO_PLL, it enters PLL_SETTLE on the first edge whose legs, sampled
  // two edges before, show pll_active high and ref_active low, and counts 16
  // edges there. The request falls SETTLE_EDGES edges after that sampling
  // edge, or later on the first edge on which the acknowledge sampled two
  // edges before is high and HOLD_EDGES edges have passed since the core
  // reset ended.
  localparam int SETTLE_EDGES = 18;
  localparam int HOLD_EDGES = 127;

  int clk_edge = 0;
  int reset_edge = 0;
  int legs_edge = -1;
  int fall_edge = -1;
  bit legs_first = 1'b0;
  bit legs_second = 1'b0;
  bit ack_first = 1'b0;
  bit ack_second = 1'b0;
  bit settle_open = 1'b0;
  bit fall_now = 1'b0;
  bit request_before = 1'b1;
  bit fall_missed = 1'b0;
  int timed_exact = 0;
  int timed_hold = 0;
  int timed_ack = 0;

  always @(posedge clk) begin
    bit legs_seen;
    bit ack_seen;
    int settle_waited;
    clk_edge++;
    legs_seen = legs_second;
    legs_second = legs_first;
    legs_first = (pll_active === 1'b1) && (ref_active === 1'b0);
    ack_seen = ack_second;
    ack_second = ack_first;
    ack_first = (dem_slow_ack === 1'b1);
    fall_now = 1'b0;

    // Start the settle count on the first edge that acts on the legs at clk_pll
    if (reset !== 1'b0) begin
      reset_edge = clk_edge;
      settle_open = 1'b0;
      fall_missed = 1'b0;
    end else if (!settle_open && !fall_missed && switch_state === REPORT_TO_PLL && legs_seen) begin
      legs_edge = clk_edge - 2;
      settle_open = 1'b1;
    end

    // Mark the edge on which every condition first holds
    if (settle_open && clk_edge >= legs_edge + SETTLE_EDGES && ack_seen && clk_edge > reset_edge + HOLD_EDGES) begin
      fall_now = 1'b1;
      settle_open = 1'b0;
      settle_waited = clk_edge - legs_edge - SETTLE_EDGES;
      if (settle_waited == 0) timed_exact++;
      else if (clk_edge == reset_edge + HOLD_EDGES + 1) timed_hold++;
      else timed_ack++;
    end
  end

  // Check the outputs after each edge
  always @(negedge clk) begin
    if (fall_now) begin
      if (dem_slow_request !== 1'b0 || search_clock_open !== 1'b1 || switch_state !== REPORT_PLL) begin
        fail($sformatf("the switch to clk_pll did not end %0d clk edges after the legs were sampled at clk_pll (%0d after the core reset ended, acknowledge seen high): dem_slow_request %b, search_clock_open %b, switch_state %b",
                       clk_edge - legs_edge, clk_edge - reset_edge - 1, dem_slow_request, search_clock_open, switch_state));
        fall_missed = (dem_slow_request === 1'b1);
      end
      fall_edge = clk_edge;
    end else if (dem_slow_request === 1'b0 && request_before === 1'b1) begin
      // Report a missed fall once, with how late it came
      if (fall_missed) begin
        if (errors <= 20) $display("%t switch_controller_tb: dem_slow_request fell %0d clk edges late", $realtime, clk_edge - fall_edge);
        fall_missed = 1'b0;
      end else if (settle_open) begin
        fail($sformatf("dem_slow_request fell %0d clk edges after the legs were sampled at clk_pll, before every condition held",
                       clk_edge - legs_edge));
        settle_open = 1'b0;
      end else begin
        fail("dem_slow_request fell with no switch to clk_pll under way");
      end
      fall_edge = clk_edge;
    end

    // Keep the hold after a core reset on every fall
    if (dem_slow_request === 1'b0 && request_before === 1'b1 && clk_edge <= reset_edge + HOLD_EDGES) begin
      fail($sformatf("dem_slow_request fell %0d clk edges after the core reset ended", clk_edge - reset_edge - 1));
    end
    request_before = dem_slow_request;
  end

  // Waits, each bounded
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_host(input logic [1:0] state, input string what);
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(posedge clk_cfg);
      if (state_seen == state && request_pll == (state == REPORT_PLL)) return;
    end
    fail($sformatf("%s: the host never saw state %b", what, state));
  endtask

  task automatic wait_request(input logic level, input string what);
    for (int cycle = 0; cycle < WAIT_LIMIT && dem_slow_request !== level; cycle++) begin
      @(posedge clk);
      #0.1;
    end
    if (dem_slow_request !== level) fail($sformatf("%s: dem_slow_request never went to %b", what, level));
  endtask

  task automatic wait_model_idle(input string what);
    for (int cycle = 0; cycle < WAIT_LIMIT && !(change_edge < 0 && fall_due < 0 && request_sync == dem_slow_ack); cycle++) begin
      @(posedge clk_dem);
    end
    if (change_edge >= 0 || fall_due >= 0 || request_sync != dem_slow_ack) fail($sformatf("%s: the model never settled", what));
  endtask

  // Host requests, and the switches that they start
  task automatic switch_to_pll(input string what);
    host_select = 1'b1;
    wait_host(REPORT_PLL, what);
  endtask

  task automatic switch_to_ref(input string what);
    host_select = 1'b0;
    wait_host(REPORT_REF, what);
  endtask

  // Ask for clk_pll and then for clk_ref again, either while the first switch
  // runs or a number of clk_cfg cycles after the host sees it end
  task automatic quick_trip(input bit during, input int host_cycles, input string what);
    host_select = 1'b1;
    if (during) begin
      for (int cycle = 0; cycle < WAIT_LIMIT && request_pll !== 1'b1; cycle++) @(posedge clk_cfg);
      repeat (host_cycles) @(posedge clk_cfg);
    end else begin
      wait_host(REPORT_PLL, what);
      repeat (host_cycles) @(posedge clk_cfg);
    end
    host_select = 1'b0;
    wait_host(REPORT_REF, what);
  endtask

  // Reset the core side, as core_rst_n does: the controller, the select register and the clk_cfg side
  task automatic core_reset(input int ref_cycles);
    @(negedge clk);
    reset_began = $realtime;
    reset = 1'b1;
    cfg_in_reset = 1'b1;
    host_select = 1'b0;
    @(negedge clk_ref);
    ref_reset = 1'b1;
    repeat (ref_cycles) @(negedge clk_ref);
    ref_reset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    old_ack_held = (fall_due >= 0);
    repeat (3) @(negedge clk_cfg);
    cfg_in_reset = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && switch_ready !== 1'b1; cycle++) @(posedge clk_cfg);
    if (switch_ready !== 1'b1) fail("switch_ready never rose after the reset");
  endtask

  function automatic real dem_cycles(input realtime span);
    return span / DEM_PERIOD;
  endfunction

  initial begin
    int      seed;
    int      choice;
    string   what;
    int      points;
    int      held;
    int      failed_points;
    int      point_errors;
    realtime margin;
    realtime margin_low;
    realtime margin_high;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("switch_controller_tb: start, seed %0d, clk 13.333 ns, clk_ref 41.666 ns, clk_dem %0.3f ns", seed,
             DEM_PERIOD);

    // Release the resets and let the model acknowledge the request of the reset
    repeat (4) @(negedge clk_ref);
    ref_reset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk_cfg);
    cfg_in_reset = 1'b0;
    wait_model_idle("reset");
    if (dem_slow_request !== 1'b1 || dem_slow_ack !== 1'b1) fail("request and acknowledge not high after reset");
    $display("switch_controller_tb: reset done");

    // Switch both ways with short delays
    for (int trip = 0; trip < 4; trip++) begin
      switch_to_pll("plain switch to clk_pll");
      wait_clk(40);
      switch_to_ref("plain switch to clk_ref");
      wait_model_idle("plain switch");
    end
    $display("switch_controller_tb: plain switches done, %0d windows checked, %s", windows, new_errors());

    // Quick switch back after the switch to clk_pll ends, the acknowledge held
    // the full 64 cycles after the model sees the fall and raised 58 after the rise
    set_delays(ACK_FALL_LIMIT, ACK_FALL_LIMIT, 58, 58);
    quick_trip(1'b0, 6, "quick switch back after the switch");
    $display("switch_controller_tb: quick switch back after the switch: request low %0.1f clk_dem cycles, acknowledge fell %0.1f cycles after the fall, %s",
             dem_cycles(request_rose - request_fell), dem_cycles(ack_fell - request_fell), new_errors());
    wait_model_idle("quick switch back after the switch");

    // The same with the write stored during the switch to clk_pll
    quick_trip(1'b1, 2, "quick switch back stored during the switch");
    $display("switch_controller_tb: quick switch back stored during the switch: request low %0.1f clk_dem cycles, acknowledge fell %0.1f cycles after the fall, %s",
             dem_cycles(request_rose - request_fell), dem_cycles(ack_fell - request_fell), new_errors());
    wait_model_idle("quick switch back stored during the switch");

    // Core reset with the request low and the last acknowledge still high
    set_delays(ACK_FALL_LIMIT, ACK_FALL_LIMIT, 58, 58);
    host_select = 1'b1;
    wait_request(1'b0, "reset with the old acknowledge high");
    wait_clk(4);
    if (dem_slow_ack !== 1'b1) fail("reset with the old acknowledge high: the acknowledge is already low");
    core_reset(4);
    switch_to_pll("after a reset with the old acknowledge high");
    switch_to_ref("after a reset with the old acknowledge high");
    wait_model_idle("reset with the old acknowledge high");
    $display("switch_controller_tb: reset with the old acknowledge high done, %s", new_errors());

    // Core reset before the acknowledge of its request has risen, then at once
    // a switch to clk_pll and straight back
    switch_to_pll("reset before the acknowledge rises");
    wait_model_idle("reset before the acknowledge rises");
    core_reset(2);
    if (dem_slow_ack !== 1'b0) fail("reset before the acknowledge rises: the acknowledge is already high");
    quick_trip(1'b1, 0, "switch right after the reset");
    wait_model_idle("reset before the acknowledge rises");
    $display("switch_controller_tb: reset before the acknowledge rises done, %s", new_errors());

    // Core reset while the model holds the old acknowledge for the full 64
    // cycles, at the faster grade's clk_pll, then at once a switch to clk_pll
    // and back as soon as the host sees it
    clk_high = CLK_FAST / 2.0;
    clk_low = CLK_FAST / 2.0;
    set_delays(ACK_FALL_LIMIT, ACK_FALL_LIMIT, 20, 20);
    points = 0;
    held = 0;
    failed_points = 0;
    margin_low = 1.0e9;
    margin_high = -1.0e9;

    // Step the reset one clk cycle at a time from the request's fall to past
    // the old acknowledge's fall, and clk_dem's phase in eighths at each step.
    // The switch after the reset passes through clk_ref, so the end of the
    // settle count moves in clk_ref periods, and only the phase steps bring
    // the old acknowledge's fall into the two clk cycles before it.
    for (int offset = 0; offset * CLK_FAST < (ACK_FALL_LIMIT + 4) * DEM_PERIOD; offset++) begin
      for (int phase = 0; phase < DEM_PHASES; phase++) begin
        what = $sformatf("reset %0d clk cycles after the request fell, clk_dem phase %0d", offset, phase);
        dem_slip = DEM_PERIOD / DEM_PHASES;
        point_errors = errors;
        host_select = 1'b1;
        wait_request(1'b0, what);
        wait_clk(offset);
        core_reset(2);
        quick_trip(1'b1, 0, what);
        wait_model_idle(what);
        points++;
        if (errors != point_errors) begin
          failed_points++;
          if (failed_points <= 10) $display("switch_controller_tb: errors at the %s", what);
        end

        // Measure how long after the old acknowledge the request fell
        if (old_ack_held && old_ack_fell > reset_began && first_release > reset_began) begin
          held++;
          margin = first_release - old_ack_fell;
          if (margin < margin_low) margin_low = margin;
          if (margin > margin_high) margin_high = margin;
        end
      end
    end
    clk_high = CLK_HIGH;
    clk_low = CLK_LOW;
    if (held == 0) fail("reset while the old acknowledge is held: no reset came before the old acknowledge fell");
    $display("switch_controller_tb: reset while the old acknowledge is held, clk %0.3f ns: %0d reset points, %0d with it high, %0d with errors, request fell %0.1f to %0.1f clk_dem cycles after the old acknowledge, %s",
             CLK_FAST, points, held, failed_points, dem_cycles(margin_low), dem_cycles(margin_high), new_errors());

    // Core reset with the request and the acknowledge high, then at once a
    // switch to clk_pll, which the hold after the reset must end
    core_reset(2);
    if (dem_slow_ack !== 1'b1) fail("switch at once after a reset with the acknowledge high: the acknowledge is low");
    switch_to_pll("switch at once after a reset with the acknowledge high");
    if (fall_edge - reset_edge - 1 != HOLD_EDGES || fall_edge - legs_edge <= SETTLE_EDGES) begin
      fail($sformatf("switch at once after a reset with the acknowledge high: dem_slow_request fell %0d clk edges after the reset ended and %0d after the legs were sampled at clk_pll",
                     fall_edge - reset_edge - 1, fall_edge - legs_edge));
    end
    $display("switch_controller_tb: switch at once after a reset with the acknowledge high: request fell %0d clk edges after the reset ended, %0d after the legs were sampled at clk_pll, %s",
             fall_edge - reset_edge - 1, fall_edge - legs_edge, new_errors());
    switch_to_ref("switch at once after a reset with the acknowledge high");
    wait_model_idle("switch at once after a reset with the acknowledge high");

    // Random trips with short and long delays, quick switches back and resets
    for (int trip = 0; trip < RANDOM_TRIPS; trip++) begin
      what = $sformatf("random trip %0d", trip);
      case ($urandom_range(2, 0))
        0: set_delays(1, 6, 1, 6);
        1: set_delays(16, ACK_FALL_LIMIT, 16, 64);
        default: set_delays(1, ACK_FALL_LIMIT, 1, 64);
      endcase
      choice = $urandom_range(7, 0);
      if (choice < 3) begin
        switch_to_pll(what);
        wait_clk($urandom_range(200, 0));
        switch_to_ref(what);
      end else if (choice < 6) begin
        quick_trip(choice == 5, $urandom_range(12, 0), what);
      end else begin
        host_select = 1'b1;
        wait_clk($urandom_range(300, 0));
        if (choice == 7) begin
          host_select = 1'b0;
          wait_clk($urandom_range(120, 0));
        end
        core_reset($urandom_range(4, 1));
        if ($urandom_range(1, 0)) quick_trip(1'b1, $urandom_range(4, 0), {what, ", after the reset"});
      end
      repeat ($urandom_range(60, 0)) @(posedge clk_ref);
      if (trip % 10 == 9) begin
        $display("switch_controller_tb: %0d random trips done, %0d windows and %0d releases checked", trip + 1,
                 windows, releases);
      end
    end
    wait_model_idle("end");
    $display("switch_controller_tb: random trips done, %s", new_errors());

    $display("switch_controller_tb: %0d standby windows and %0d request falls checked", windows, releases);
    if (windows < RANDOM_TRIPS / 2 || releases < RANDOM_TRIPS / 2) fail("too few handshakes checked");
    $display("switch_controller_tb: %0d switches to clk_pll timed, %0d ended %0d clk edges after the legs were sampled at clk_pll, %0d on the hold after a core reset, %0d on the acknowledge",
             timed_exact + timed_hold + timed_ack, timed_exact, SETTLE_EDGES, timed_hold, timed_ack);
    if (timed_exact < RANDOM_TRIPS / 2 || timed_hold == 0) fail("too few switches to clk_pll timed");
    if (errors != 0) $error("switch_controller_tb: FAIL, %0d errors", errors);
    else $display("switch_controller_tb: PASS");
    $finish;
  end

  initial begin
    #6ms;
    $error("switch_controller_tb: FAIL, time-out");
    $finish;
  end

endmodule
