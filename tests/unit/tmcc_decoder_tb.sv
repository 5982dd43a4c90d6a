// TMCC decoder testbench

module tmcc_decoder_tb;

  localparam longint FRAME_LATENCY = 189;
  localparam longint SYNC_LATENCY = 3;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_SYMBOLS = 8192;
  localparam longint CYCLE_LIMIT = 2_000_000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         enable = 1'b0;
  logic         carrier_valid = 1'b0;
  logic         carrier_bit = 1'b0;
  logic         symbol_end = 1'b0;
  logic         frame_strobe;
  logic [101:0] info;
  logic         error;
  logic         sync;
  logic         alarm;
  logic [7:0]   frames;

  tmcc_decoder dut (.*);

  always #6.666 clk = ~clk;

  // Expected frames of the running case
  int           expected_symbol [MAX_FRAMES];
  int           expected_frames [MAX_FRAMES];
  logic         expected_error [MAX_FRAMES];
  logic         expected_alarm [MAX_FRAMES];
  logic [101:0] expected_info [MAX_FRAMES];
  int           expected_count;
  int           seen_count;

  // Symbols of the running case, as driven and as seen
  logic         symbol_sync [MAX_SYMBOLS];
  longint       symbol_cycle [MAX_SYMBOLS];
  int           driven_symbols;
  int           seen_symbols;

  longint       cycle = 0;
  int           failures = 0;
  int           case_failures = 0;
  int           checks = 0;
  logic [31:0]  noise = 32'h1234_5678;

  function automatic int random_below(int limit);
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return int'(noise[15:0]) % limit;
  endfunction

  task automatic fail(input string message);
    $display("tmcc_decoder_tb: cycle %0d: %s", cycle, message);
    case_failures++;
  endtask

  // Check every cycle: sync timing, held fields, and each frame
  logic         sync_expected = 1'b0;
  int           applied_symbols;
  longint       clear_sync_at = -1;
  logic         clear_due = 1'b0;
  logic [101:0] last_info = '0;
  logic         last_error = 1'b0;
  logic         last_alarm = 1'b0;
  logic [7:0]   last_frames = 8'd0;
  logic         armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Start checking once the first reset has been seen
    if (!armed) begin
      armed = reset;
    end else begin
      monitor();
    end

    if (cycle > CYCLE_LIMIT) begin
      $display("tmcc_decoder_tb: cycle limit reached");
      $fatal(1, "tmcc_decoder_tb: time-out");
    end
  end

  task automatic monitor();
    // Apply each symbol's sync value SYNC_LATENCY cycles after its symbol_end
    while (applied_symbols < seen_symbols && applied_symbols < MAX_SYMBOLS &&
           symbol_cycle[applied_symbols] + SYNC_LATENCY <= cycle) begin
      sync_expected = symbol_sync[applied_symbols];
      applied_symbols++;
    end
    if (cycle == clear_sync_at) begin
      sync_expected = 1'b0;
    end
    checks++;
    if (sync !== sync_expected) begin
      fail($sformatf("sync %b, expected %b after symbol %0d", sync, sync_expected, applied_symbols));
      sync_expected = sync;
    end

    if (clear_due) begin
      checks++;
      if (frame_strobe !== 1'b0 || info !== '0 || error !== 1'b0 || alarm !== 1'b0 || frames !== 8'd0) begin
        fail("outputs not cleared by reset");
      end
      clear_due = 1'b0;
    end

    if (reset) begin
      clear_sync_at = cycle + 1;
      clear_due = 1'b1;
    end else if (!enable) begin
      clear_sync_at = cycle + 1;
    end else if (symbol_end) begin
      if (seen_symbols < MAX_SYMBOLS) begin
        symbol_cycle[seen_symbols] = cycle;
      end
      seen_symbols++;
    end

    if (!frame_strobe && !reset && (info !== last_info || error !== last_error || alarm !== last_alarm || frames !== last_frames)) begin
      fail("fields changed without frame_strobe");
    end
    last_info = info;
    last_error = error;
    last_alarm = alarm;
    last_frames = frames;

    if (frame_strobe === 1'b1) begin
      checks++;
      if (seen_count >= expected_count) begin
        fail("frame_strobe with no frame expected");
      end else begin
        if (info !== expected_info[seen_count] || error !== expected_error[seen_count] ||
            alarm !== expected_alarm[seen_count] || frames !== 8'(expected_frames[seen_count])) begin
          fail($sformatf("frame %0d: info %h error %b alarm %b frames %0d, expected %h %b %b %0d",
                         seen_count, info, error, alarm, frames, expected_info[seen_count],
                         expected_error[seen_count], expected_alarm[seen_count], expected_frames[seen_count]));
        end
        if (cycle - symbol_cycle[expected_symbol[seen_count] - 1] != FRAME_LATENCY) begin
          fail($sformatf("frame %0d: latency %0d cycles, expected %0d", seen_count,
                         cycle - symbol_cycle[expected_symbol[seen_count] - 1], FRAME_LATENCY));
        end
        seen_count++;
      end
    end
  endtask

  // Drive at the falling edge, so the design and the checks see each change at the next rising edge
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Drive one symbol, its carriers with random idle cycles. Its symbol_end is either given
  // alone or left pending, to come with the first carrier of the next symbol.
  logic end_pending = 1'b0;

  task automatic flush_end();
    if (end_pending) begin
      symbol_end = 1'b1;
      tick(1);
      symbol_end = 1'b0;
      end_pending = 1'b0;
    end
  endtask

  task automatic drive_symbol(input string bits);
    int count;

    count = bits == "-" ? 0 : bits.len();
    if (count == 0) begin
      flush_end();
    end
    for (int i = 0; i < count; i++) begin
      carrier_valid = 1'b1;
      carrier_bit = bits[i] == "1";
      symbol_end = end_pending;
      end_pending = 1'b0;
      tick(1);
      carrier_valid = 1'b0;
      symbol_end = 1'b0;
      carrier_bit = random_below(2) == 1;
      tick(random_below(4) == 0 ? 1 + random_below(3) : 0);
    end
    end_pending = 1'b1;
    if (random_below(3) != 0) begin
      flush_end();
      tick(random_below(5));
    end
  endtask

  task automatic load_expected(input string path);
    int    file;
    string line;
    int    symbol;
    int    count;
    int    error_flag;
    int    alarm_flag;
    logic [101:0] fields;

    expected_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tmcc_decoder_tb: cannot open %s", path);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "F %d %d %d %d %h", symbol, count, error_flag, alarm_flag, fields) != 5) begin
        $fatal(1, "tmcc_decoder_tb: unparsed line in %s: %s", path, line);
      end
      expected_symbol[expected_count] = symbol;
      expected_frames[expected_count] = count;
      expected_error[expected_count] = error_flag[0];
      expected_alarm[expected_count] = alarm_flag[0];
      expected_info[expected_count] = fields;
      expected_count++;
    end
    $fclose(file);
  endtask

  task automatic run_case(input string folder, input string name);
    int    file;
    string line;
    string bits;
    int    value;

    load_expected({folder, "/", name, ".expect"});
    seen_count = 0;
    driven_symbols = 0;
    seen_symbols = 0;
    applied_symbols = 0;
    case_failures = 0;

    tick(1);
    reset = 1'b1;
    enable = 1'b0;
    tick(3);
    reset = 1'b0;
    enable = 1'b1;
    tick(2);

    file = $fopen({folder, "/", name, ".stim"}, "r");
    if (file == 0) begin
      $fatal(1, "tmcc_decoder_tb: cannot open %s/%s.stim", folder, name);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "S") begin
        if ($sscanf(line, "S %d %s", value, bits) != 2) begin
          $fatal(1, "tmcc_decoder_tb: unparsed line: %s", line);
        end
        symbol_sync[driven_symbols] = value[0];
        driven_symbols++;
        drive_symbol(bits);
      end else if (line[0] == "D") begin
        void'($sscanf(line, "D %d", value));
        flush_end();
        tick(DRAIN_CYCLES);
        enable = 1'b0;
        tick(value);
        enable = 1'b1;
        tick(2);
      end else if (line[0] == "A") begin
        void'($sscanf(line, "A %d", value));
        flush_end();
        tick(int'(SYNC_LATENCY) + 2);
        enable = 1'b0;
        tick(value);
        enable = 1'b1;
        tick(2);
      end else if (line[0] == "R") begin
        void'($sscanf(line, "R %d", value));
        flush_end();
        tick(DRAIN_CYCLES);
        reset = 1'b1;
        tick(value);
        reset = 1'b0;
        tick(2);
      end else begin
        $fatal(1, "tmcc_decoder_tb: unparsed line: %s", line);
      end
    end
    $fclose(file);

    flush_end();
    tick(DRAIN_CYCLES + 20);
    if (seen_count != expected_count) begin
      fail($sformatf("%0d frames seen, %0d expected", seen_count, expected_count));
    end
    if (seen_symbols != driven_symbols) begin
      fail($sformatf("%0d symbols seen, %0d driven", seen_symbols, driven_symbols));
    end
    $display("tmcc_decoder_tb: case %s: %0d symbols, %0d frames, %s", name, driven_symbols, seen_count,
             case_failures == 0 ? "pass" : "FAIL");
  endtask

  initial begin
    string folder;
    string line;
    string name;
    int    index;
    int    passed;
    int    failed;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/tmcc";
    end
    $display("tmcc_decoder_tb: start, cases from %s", folder);
    passed = 0;
    failed = 0;
    index = $fopen({folder, "/cases.txt"}, "r");
    if (index == 0) begin
      $fatal(1, "tmcc_decoder_tb: cannot open %s/cases.txt", folder);
    end
    while (!$feof(index)) begin
      line = "";
      void'($fgets(line, index));
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", name));
      run_case(folder, name);
      if (case_failures == 0) begin
        passed++;
      end else begin
        failed++;
        failures += case_failures;
      end
    end
    $fclose(index);

    $display("tmcc_decoder_tb: %0d checks over %0d cycles", checks, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tmcc_decoder_tb: FAIL");
    end
    $finish;
  end

endmodule
