// Input FIFO testbench

`timescale 1ns / 1ps

module input_fifo_tb;

  localparam real DEM_HALF = 7.69;
  localparam real PLL_HALF = 6.6665;
  localparam real REF_HALF = 20.833;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        write_reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        write_valid = 1'b0;
  logic [19:0] write_data = 20'd0;
  logic        read_reset = 1'b1;
  logic        read_take;
  logic        read_valid;
  logic [19:0] read_data;
  logic [3:0]  read_dropped;

  real read_half = PLL_HALF;
  int  write_spacing = 1;
  int  take_percent = 100;
  logic take_allowed = 1'b1;
  logic traffic = 1'b0;
  logic strict = 1'b0;
  logic checking = 1'b0;

  int errors = 0;
  int presented = 0;
  int received = 0;
  int dropped = 0;
  int last_word = -1;
  int write_cycle = 0;
  int write_gap = 0;
  int reset_cycle = 0;
  int drop_window = 0;
  int longest_window = 0;
  int overflow_drops = 0;
  logic checking_clocks = 1'b0;
  int word_edges = 0;
  int stores = 0;
  int word_clock_errors = 0;

  input_fifo #(.WIDTH(20)) dut (
    .write_clk    (write_clk),
    .write_reset  (write_reset),
    .test_enable  (test_enable),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_reset   (read_reset),
    .read_take    (read_take),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_dropped (read_dropped)
  );

  always #(DEM_HALF) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;

  // Present numbered words
  always @(posedge write_clk) begin
    write_cycle <= write_cycle + 1;
    if (traffic && write_gap == 0) begin
      write_valid <= 1'b1;
      write_data <= 20'(presented);
      presented <= presented + 1;
      write_gap <= write_spacing - 1;
    end else begin
      write_valid <= 1'b0;
      if (write_gap != 0) write_gap <= write_gap - 1;
    end
  end

  // Take words at random
  always @(negedge read_clk) begin
    take_allowed <= ($urandom_range(1, 100) <= take_percent);
  end

  assign read_take = read_valid & take_allowed;

  // Check order and count drops
  always @(posedge read_clk) begin
    if (checking) begin
      if ($isunknown(read_valid) || $isunknown(read_dropped)) begin
        errors++;
        $display("%t read side unknown", $realtime);
      end
      dropped <= dropped + int'(read_dropped);
      if (read_valid && read_take) begin
        if ($isunknown(read_data) || int'(read_data) <= last_word || int'(read_data) >= presented) begin
          errors++;
          $display("%t word %0d after %0d", $realtime, read_data, last_word);
        end else if (strict && int'(read_data) != last_word + 1) begin
          errors++;
          $display("%t word %0d lost after %0d", $realtime, last_word + 1, last_word);
        end
        last_word <= int'(read_data);
        received <= received + 1;
      end
    end
  end

  // Check each word's clock
  for (genvar word = 0; word < 16; word++) begin : g_word_clock
    int   edges = 0;
    logic edge_expected = 1'b0;

    always @(posedge dut.g_word[word].word_clk) begin
      edges++;
    end

    always @(posedge write_clk) begin
      edge_expected <= (dut.store && dut.write_pointer[3:0] == 4'(word)) || test_enable;
    end

    always @(negedge write_clk) begin
      if (checking_clocks) begin
        if ($isunknown(dut.g_word[word].word_clk) || edges != int'(edge_expected)) begin
          word_clock_errors++;
          if (word_clock_errors < 5) begin
            $display("%t word %0d clock rose %0d times, expected %0d (test_enable %b)", $realtime, word, edges,
                     edge_expected, test_enable);
          end
        end
        word_edges += edges;
      end
      edges = 0;
    end
  end

  // Count stored words
  always @(posedge write_clk) begin
    if (checking_clocks && dut.store === 1'b1) begin
      stores++;
    end
  end

  // Measure how long the write side drops words after a reset
  always @(posedge write_clk) begin
    if (dut.write_in_reset) begin
      drop_window <= write_cycle - reset_cycle + 1;
    end
  end

  task automatic settle();
    repeat (40) @(posedge write_clk);
    repeat (40) @(posedge read_clk);
  endtask

  task automatic drain();
    traffic = 1'b0;
    take_percent = 100;
    settle();
  endtask

  task automatic pulse_write_reset(input int phase_ps);
    @(posedge write_clk);
    #(phase_ps * 1ps);
    @(posedge write_clk);
    strict = 1'b0;
    reset_cycle = write_cycle;
    write_reset <= 1'b1;
    @(posedge write_clk);
    write_reset <= 1'b0;
    settle();
    if (drop_window > longest_window) longest_window = drop_window;
    strict = 1'b1;
  endtask

  task automatic hold_read_reset(input int phase_ps, input int cycles);
    #(phase_ps * 1ps);
    @(posedge read_clk);
    strict = 1'b0;
    read_reset <= 1'b1;
    repeat (cycles) @(posedge read_clk);
    reset_cycle = write_cycle;
    read_reset <= 1'b0;
    settle();
    if (drop_window > longest_window) longest_window = drop_window;
    strict = 1'b1;
  endtask

  initial begin
    int seed;
    int first_word;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("input_fifo_tb: start, seed %0d", seed);

    // Reset both sides
    repeat (4) @(posedge read_clk);
    read_reset <= 1'b0;
    write_reset <= 1'b0;
    settle();
    checking = 1'b1;
    strict = 1'b1;
    checking_clocks = 1'b1;

    // Stream at the full rate with random reads
    traffic = 1'b1;
    write_spacing = 1;
    take_percent = 100;
    repeat (3000) @(posedge write_clk);
    take_percent = 60;
    write_spacing = 2;
    repeat (3000) @(posedge write_clk);
    drain();
    if (received != presented || dropped != 0) begin
      errors++;
      $display("stream: %0d presented, %0d received, %0d dropped", presented, received, dropped);
    end
    $display("input_fifo_tb: stream done, %0d words", received);

    // Overflow with the read side stopped
    take_percent = 0;
    first_word = presented;
    strict = 1'b0;
    traffic = 1'b1;
    write_spacing = 1;
    repeat (40) @(posedge write_clk);
    traffic = 1'b0;
    settle();
    take_percent = 100;
    settle();
    if (received + dropped != presented || presented - first_word - dropped < 16 || presented - first_word - dropped > 17) begin
      errors++;
      $display("overflow: %0d presented, %0d received, %0d dropped", presented - first_word, received, dropped);
    end
    overflow_drops = dropped;
    $display("input_fifo_tb: overflow done, %0d kept and %0d dropped of %0d", presented - first_word - dropped, dropped, presented - first_word);

    // Reset the write side for one cycle at several phases, at both read rates
    longest_window = 0;
    traffic = 1'b1;
    for (int rate = 0; rate < 2; rate++) begin
      read_half = (rate == 0) ? PLL_HALF : REF_HALF;
      write_spacing = (rate == 0) ? 1 : 8;
      for (int phase = 0; phase < 12; phase++) begin
        pulse_write_reset($urandom_range(0, 41666));
      end
      $display("input_fifo_tb: write-side resets with read half period %0.3f ns done, longest drop window %0d clk_dem cycles",
               read_half, longest_window);
      longest_window = 0;
    end

    // Reset the read side at several phases
    for (int rate = 0; rate < 2; rate++) begin
      read_half = (rate == 0) ? PLL_HALF : REF_HALF;
      write_spacing = (rate == 0) ? 1 : 8;
      for (int phase = 0; phase < 12; phase++) begin
        hold_read_reset($urandom_range(0, 41666), 10);
      end
      $display("input_fifo_tb: read-side resets with read half period %0.3f ns done, longest drop window after release %0d clk_dem cycles",
               read_half, longest_window);
      longest_window = 0;
    end

    drain();
    if (dropped != overflow_drops) begin
      errors++;
      $display("drops counted outside the overflow: %0d", dropped);
    end
    $display("input_fifo_tb: storage words clocked %0d times for %0d words stored", word_edges, stores);
    if (stores == 0 || word_edges != stores) begin
      errors++;
    end

    // Clock every word in test mode, with the FIFO empty
    checking = 1'b0;
    @(negedge write_clk);
    test_enable = 1'b1;
    word_edges = 0;
    repeat (20) @(posedge write_clk);
    @(negedge write_clk);
    test_enable = 1'b0;
    @(posedge write_clk);
    @(negedge write_clk);
    #1;
    $display("input_fifo_tb: storage words clocked %0d times in 20 cycles of test mode", word_edges);
    if (word_edges != 16 * 20) begin
      errors++;
    end
    errors += word_clock_errors;

    if (errors != 0) $error("input_fifo_tb: FAIL, %0d errors", errors);
    else $display("input_fifo_tb: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $error("input_fifo_tb: time-out");
    $finish;
  end

endmodule
