// Guard search unit testbench

module guard_search_tb;

  localparam int LATENCY = 29;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_UPDATES = 256;
  localparam logic [31:0] END_SAMPLES = 32'hF000_0000;
  localparam logic [63:0] END_UPDATES = 64'hFFFF_FFFF_FFFF_FFFF;

  logic        clk = 1'b0;
  logic        reset;
  logic        enable;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        estimate_valid;
  logic        estimate_strobe;
  logic [1:0]  mode;
  logic [1:0]  guard;
  logic [13:0] timing;
  logic [11:0] ffo;

  logic [31:0] stimulus [MAX_WORDS];
  logic [63:0] expected [MAX_UPDATES];
  longint      taken_cycle [MAX_WORDS];
  longint      cycle;
  int          stretch;
  int          taken;
  int          update_count;
  int          expected_count;
  int          errors;
  int          late_words;
  logic        last_valid;
  logic [1:0]  last_mode;
  logic [1:0]  last_guard;
  logic [13:0] last_timing;
  logic [11:0] last_ffo;
  string       case_name;
  string       folder;
  logic [1:0]  history [MAX_WORDS];
  int          staged_number;
  int          tap_number;
  logic        staged;
  logic        tapped;
  int          sample_number;
  int          tap_errors;
  int          tap_wrong [21];

  always #5 clk = ~clk;

  guard_search dut (
    .clk                 (clk),
    .memory_clk          (clk),
    .memory_clock_enable (1'b1),
    .test_enable         (1'b0),
    .reset               (reset),
    .enable              (enable),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .estimate_valid      (estimate_valid),
    .estimate_strobe     (estimate_strobe),
    .mode                (mode),
    .guard               (guard),
    .timing              (timing),
    .ffo                 (ffo)
  );

  // count cycles and samples taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sample_valid && enable && !reset) begin
      taken_cycle[taken] = cycle;
      taken = taken + 1;
    end
  end

  // delays of the 20 taps, in tap order
  localparam int DELAYS [20] = '{
    64, 128, 256, 512, 1024, 2048, 4096, 8192,
    2112, 2176, 2304, 2560, 4224, 4352, 4608, 5120, 8448, 8704, 9216, 10240
  };

  function automatic logic [1:0] quadrant(input logic sign_i, input logic sign_q);
    return {sign_q, sign_q ^ sign_i};
  endfunction

  // keep the quadrant of every sample of the stretch, and follow it to the taps two cycles later
  always @(posedge clk) begin
    if (reset || !enable) begin
      sample_number <= 0;
      staged <= 1'b0;
      tapped <= 1'b0;
    end else begin
      if (sample_valid) begin
        history[sample_number] = quadrant(sample_i[9], sample_q[9]);
        sample_number <= sample_number + 1;
      end
      staged <= sample_valid;
      staged_number <= sample_number;
      tapped <= staged;
      tap_number <= staged_number;
    end
  end

  // every tap that reaches back into the stretch must give the sample D earlier
  always @(posedge clk) begin
    if (!reset && enable && tapped) begin
      if (dut.tap_valid !== 1'b1 || dut.tap_new !== history[tap_number]) begin
        tap_error(tap_number, -1);
      end
      for (int tap = 0; tap < 20; tap++) begin
        if (tap_number >= DELAYS[tap] && dut.tap_codes[2*tap +: 2] !== history[tap_number - DELAYS[tap]]) begin
          tap_error(tap_number, tap);
        end
      end
    end
  end

  task automatic tap_error(input int number, input int tap);
    if (tap_errors < 10) begin
      if (tap < 0) begin
        $display("FAIL new sample code wrong at sample %0d of stretch %0d", number, stretch);
      end else begin
        $display("FAIL tap %0d (delay %0d) wrong at sample %0d of stretch %0d", tap, DELAYS[tap], number, stretch);
      end
    end
    tap_wrong[tap + 1] = tap_wrong[tap + 1] + 1;
    tap_errors = tap_errors + 1;
    errors = errors + 1;
  endtask

  // no tap word may be late, checked here as well as in the unit
  always @(posedge clk) begin
    if (!reset && dut.u_history_taps.swap && dut.u_history_taps.armed && !(&dut.u_history_taps.loaded)) begin
      $display("FAIL tap word late at sample %0d of stretch %0d, loaded %b", taken, stretch, dut.u_history_taps.loaded);
      late_words = late_words + 1;
      errors = errors + 1;
    end
  end

  // compare every update with the model, and hold the outputs between updates
  always @(posedge clk) begin
    if (!reset && estimate_strobe) begin
      check_update();
    end else if (!reset) begin
      if (estimate_valid !== last_valid || mode !== last_mode || guard !== last_guard || timing !== last_timing || ffo !== last_ffo) begin
        $display("FAIL estimate changed without a strobe at cycle %0d", cycle);
        errors = errors + 1;
        last_valid = estimate_valid;
        last_mode = mode;
        last_guard = guard;
        last_timing = timing;
        last_ffo = ffo;
      end
    end
  end

  task automatic check_update();
    logic [63:0] word;
    int          want_stretch;
    int          want_count;
    longint      want_cycle;
    word = expected[update_count];
    if (update_count >= expected_count) begin
      $display("FAIL unexpected update %0d at cycle %0d: mode %0d guard %0d timing %0d ffo %0d",
               update_count, cycle, mode, guard, timing, $signed(ffo));
      errors = errors + 1;
    end else begin
      want_stretch = int'(word[51:48]);
      want_count = int'(word[46:30]);
      want_cycle = taken_cycle[want_count - 1] + longint'(LATENCY);
      if (want_stretch != stretch || cycle != want_cycle || estimate_valid !== 1'b1 || mode !== word[29:28] ||
          guard !== word[27:26] || timing !== word[25:12] || ffo !== word[11:0]) begin
        $display("FAIL update %0d at cycle %0d (stretch %0d): mode %0d guard %0d timing %0d ffo %0d valid %b",
                 update_count, cycle, stretch, mode, guard, timing, $signed(ffo), estimate_valid);
        $display("     expected at cycle %0d (stretch %0d, sample %0d): mode %0d guard %0d timing %0d ffo %0d",
                 want_cycle, want_stretch, want_count, word[29:28], word[27:26], word[25:12], $signed(word[11:0]));
        errors = errors + 1;
      end else begin
        $display("update %0d at sample %0d of stretch %0d: mode %0d guard %0d timing %0d ffo %0d",
                 update_count, want_count, stretch, mode, guard, timing, $signed(ffo));
      end
    end
    update_count = update_count + 1;
    last_valid = estimate_valid;
    last_mode = mode;
    last_guard = guard;
    last_timing = timing;
    last_ffo = ffo;
  endtask

  // a case file that cannot be read fails the run
  task automatic check_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot read %s", name);
    end
    $fclose(handle);
  endtask

  // drive the samples of the case
  initial begin
    int          index;
    int          sent;
    logic [31:0] word;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "mode3_guard4_full_rate";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/guard";
    end
    for (int entry = 0; entry < MAX_WORDS; entry++) begin
      stimulus[entry] = END_SAMPLES;
    end
    for (int entry = 0; entry < MAX_UPDATES; entry++) begin
      expected[entry] = END_UPDATES;
    end
    check_file({folder, "/", case_name, "_samples.hex"});
    check_file({folder, "/", case_name, "_updates.hex"});
    $readmemh({folder, "/", case_name, "_samples.hex"}, stimulus);
    $readmemh({folder, "/", case_name, "_updates.hex"}, expected);
    if (stimulus[0] === END_SAMPLES) begin
      $fatal(1, "FAIL %s: no samples in the case", case_name);
    end
    expected_count = 0;
    while (expected_count < MAX_UPDATES && expected[expected_count] !== END_UPDATES) begin
      expected_count = expected_count + 1;
    end
    $display("case %s: %0d updates expected", case_name, expected_count);

    cycle = 0;
    taken = 0;
    stretch = 0;
    update_count = 0;
    errors = 0;
    late_words = 0;
    tap_errors = 0;
    for (int tap = 0; tap < 21; tap++) begin
      tap_wrong[tap] = 0;
    end
    last_valid = 1'b0;
    last_mode = '0;
    last_guard = '0;
    last_timing = '0;
    last_ffo = '0;
    reset = 1'b1;
    enable = 1'b0;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    enable = 1'b1;

    index = 0;
    sent = 0;
    while (index < MAX_WORDS && stimulus[index] !== END_SAMPLES) begin
      word = stimulus[index];
      if (word[31:28] == 4'd1) begin
        repeat (LATENCY + 8) @(negedge clk);
        enable = 1'b0;
        repeat (int'(word[19:0])) @(negedge clk);
        $display("stretch %0d ended by enable after %0d samples, %0d updates so far", stretch, taken, update_count);
        stretch = stretch + 1;
        taken = 0;
        enable = 1'b1;
      end else if (word[31:28] == 4'd2) begin
        repeat (LATENCY + 8) @(negedge clk);
        reset = 1'b1;
        last_valid = 1'b0;
        last_mode = '0;
        last_guard = '0;
        last_timing = '0;
        last_ffo = '0;
        repeat (int'(word[19:0])) @(negedge clk);
        $display("stretch %0d ended by reset after %0d samples, %0d updates so far", stretch, taken, update_count);
        stretch = stretch + 1;
        taken = 0;
        reset = 1'b0;
      end else if (word[31:28] == 4'd3) begin
        repeat (int'(word[19:0])) @(negedge clk);
      end else begin
        repeat (int'(word[27:20]) - 1) @(negedge clk);
        sample_valid = 1'b1;
        sample_i = word[19:10];
        sample_q = word[9:0];
        @(negedge clk);
        sample_valid = 1'b0;
        sent = sent + 1;
        if (taken % 8192 == 0) begin
          $display("sample %0d of stretch %0d, cycle %0d", taken, stretch, cycle);
        end
      end
      index = index + 1;
    end
    repeat (LATENCY + 8) @(negedge clk);

    if (update_count != expected_count) begin
      $display("FAIL %0d updates seen, %0d expected", update_count, expected_count);
      errors = errors + 1;
    end
    for (int tap = 0; tap < 21; tap++) begin
      if (tap_wrong[tap] != 0) begin
        if (tap == 0) begin
          $display("FAIL new sample code wrong in %0d samples", tap_wrong[tap]);
        end else begin
          $display("FAIL tap %0d wrong in %0d samples", tap - 1, tap_wrong[tap]);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS %s: %0d samples in %0d cycles, %0d updates, no tap word late or wrong", case_name, sent, cycle, update_count);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors, %0d late tap words, %0d wrong tap codes", case_name, errors, late_words, tap_errors);
    end
  end

endmodule
