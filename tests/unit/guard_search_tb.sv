// Guard search unit testbench

module guard_search_tb;

  localparam int LATENCY = 29;
  localparam int MAX_WORDS = 65536;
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

  always #5 clk = ~clk;

  guard_search dut (
    .clk             (clk),
    .reset           (reset),
    .enable          (enable),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .estimate_valid  (estimate_valid),
    .estimate_strobe (estimate_strobe),
    .mode            (mode),
    .guard           (guard),
    .timing          (timing),
    .ffo             (ffo)
  );

  // count cycles and samples taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sample_valid && enable && !reset) begin
      taken_cycle[taken] = cycle;
      taken = taken + 1;
    end
  end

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

  // drive the samples of the case
  initial begin
    int          index;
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
    $readmemh({folder, "/", case_name, "_samples.hex"}, stimulus);
    $readmemh({folder, "/", case_name, "_updates.hex"}, expected);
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
      end else begin
        repeat (int'(word[27:20]) - 1) @(negedge clk);
        sample_valid = 1'b1;
        sample_i = word[19:10];
        sample_q = word[9:0];
        @(negedge clk);
        sample_valid = 1'b0;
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
    if (errors == 0) begin
      $display("PASS %s: %0d samples, %0d updates, no tap word late", case_name, index, update_count);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors, %0d late tap words", case_name, errors, late_words);
    end
  end

endmodule
