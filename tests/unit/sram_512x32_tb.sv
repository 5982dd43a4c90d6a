// SRAM wrapper testbench

`timescale 1ns / 1ps

module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        macro_clock_enable = 1'b1;
  logic        test_enable = 1'b0;
  logic        select = 1'b0;
  logic        write = 1'b0;
  logic [3:0]  mask = 4'h0;
  logic [8:0]  address = 9'd0;
  logic [31:0] write_data = 32'd0;
  logic [31:0] read_data;
  logic [31:0] expected [512];
  int          errors = 0;
  logic        edge_expected = 1'b0;
  int          macro_edges = 0;
  int          clocked_cycles = 0;
  int          idle_cycles = 0;
  int          clock_errors = 0;
  logic        checking_clock = 1'b0;

  sram_512x32 dut (
    .macro_clk (clk),
    .*
  );

  always #6.666 clk = ~clk;

  // Count macro clock edges
  always @(posedge dut.u_macro.clk0) begin
    macro_edges++;
  end

  // Expect an edge per registered select
  always @(posedge clk) begin
    edge_expected <= (dut.request_select & macro_clock_enable) | test_enable;
  end

  // Check edges in the low phase
  always @(negedge clk) begin
    if (checking_clock) begin
      if ($isunknown(dut.u_macro.clk0) || macro_edges != int'(edge_expected)) begin
        clock_errors++;
        if (clock_errors < 5) begin
          $display("%t macro clock rose %0d times, expected %0d (test_enable %b)", $realtime, macro_edges,
                   edge_expected, test_enable);
        end
      end
      if (macro_edges != 0) clocked_cycles++;
      else idle_cycles++;
    end
    macro_edges = 0;
  end

  // Drive requests at the falling edge, away from the sampling edge
  task automatic request(input logic is_write, input logic [3:0] lanes, input logic [8:0] where, input logic [31:0] data);
    @(negedge clk);
    select = 1'b1;
    write = is_write;
    mask = lanes;
    address = where;
    write_data = data;
    @(posedge clk);
    #1 select = 1'b0;
  endtask

  initial begin
    $display("sram_512x32_tb: start");
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking_clock = 1'b1;

    // fill, then overwrite one byte lane of each word
    for (int word = 0; word < 512; word++) begin
      expected[word] = 32'h1000_0000 + word * 32'h0001_0203;
      request(1'b1, 4'hF, word[8:0], expected[word]);
    end
    for (int word = 0; word < 512; word += 3) begin
      expected[word][15:8] = word[7:0] ^ 8'h5A;
      request(1'b1, 4'b0010, word[8:0], {16'hFFFF, word[7:0] ^ 8'h5A, 8'hFF});
    end

    // read back to back, checking data three cycles after each request
    fork
      for (int word = 0; word < 512; word++) begin
        request(1'b0, 4'h0, word[8:0], 32'd0);
      end
      begin
        @(posedge clk);
        repeat (2) @(posedge clk);
        for (int word = 0; word < 512; word++) begin
          #1;
          if (read_data !== expected[word]) begin
            errors++;
            if (errors < 5) $display("word %0d read %h expected %h", word, read_data, expected[word]);
          end
          @(posedge clk);
        end
      end
    join

    // write then read the next cycle
    request(1'b1, 4'hF, 9'd7, 32'hCAFE_F00D);
    request(1'b0, 4'h0, 9'd7, 32'd0);
    repeat (2) @(posedge clk);
    #1;
    if (read_data !== 32'hCAFE_F00D) begin
      errors++;
      $display("read after write gave %h", read_data);
    end

    // hold data while idle
    repeat (5) @(posedge clk);
    #1;
    if (read_data !== 32'hCAFE_F00D) begin
      errors++;
      $display("read data not held: %h", read_data);
    end
    $display("sram_512x32_tb: macro clocked in %0d of %0d cycles with test_enable 0", clocked_cycles,
             clocked_cycles + idle_cycles);
    if (clocked_cycles == 0 || idle_cycles == 0) begin
      errors++;
      $display("clock check saw %0d clocked and %0d idle cycles", clocked_cycles, idle_cycles);
    end

    // clock every cycle in test mode
    @(negedge clk);
    test_enable = 1'b1;
    @(posedge clk);
    clocked_cycles = 0;
    idle_cycles = 0;
    repeat (8) @(posedge clk);
    request(1'b1, 4'hF, 9'd300, 32'h0BAD_CAFE);
    repeat (3) @(posedge clk);
    request(1'b0, 4'h0, 9'd300, 32'd0);
    repeat (2) @(posedge clk);
    #1;
    if (read_data !== 32'h0BAD_CAFE) begin
      errors++;
      $display("read in test mode gave %h", read_data);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    $display("sram_512x32_tb: macro clocked in %0d of %0d cycles with test_enable 1", clocked_cycles,
             clocked_cycles + idle_cycles);
    if (clocked_cycles == 0 || idle_cycles != 0) begin
      errors++;
      $display("test mode left the macro unclocked in %0d cycles", idle_cycles);
    end
    errors += clock_errors;

    if (errors != 0) $error("sram_512x32_tb: %0d errors", errors);
    else $display("sram_512x32_tb: PASS");
    $finish;
  end

endmodule
