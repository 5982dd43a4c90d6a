// SRAM wrapper testbench

`timescale 1ns / 1ps

module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        select = 1'b0;
  logic        write = 1'b0;
  logic [3:0]  mask = 4'h0;
  logic [8:0]  address = 9'd0;
  logic [31:0] write_data = 32'd0;
  logic [31:0] read_data;
  logic [31:0] expected [512];
  int          errors = 0;

  sram_512x32 dut (.*);

  always #6.666 clk = ~clk;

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

    if (errors != 0) $error("sram_512x32_tb: %0d errors", errors);
    else $display("sram_512x32_tb: PASS");
    $finish;
  end

endmodule
