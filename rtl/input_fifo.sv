// Asynchronous input FIFO

module input_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_take,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_dropped
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][WIDTH-1:0] memory;

  // write side
  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             write_request;
  logic             write_pending;
  logic             write_request_seen;
  logic             read_request_seen;
  logic             write_acknowledged;
  logic             write_in_reset;
  logic             write_pointer_clear;
  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [4:0]       read_gray_seen;
  logic             full;
  logic             store;
  logic             drop;
  logic [3:0]       drop_count;
  logic [3:0]       drop_gray;

  // read side
  logic             read_request;
  logic             read_acknowledged;
  logic             read_in_reset;
  logic             write_request_seen_last;
  logic [4:0]       read_pointer;
  logic [4:0]       read_gray;
  logic [4:0]       write_gray_seen;
  logic             empty;
  logic             load;
  logic [3:0]       drop_gray_seen;
  logic [3:0]       drop_count_seen;
  logic [3:0]       drop_count_last;

  // Register the inputs at the port
  always_ff @(posedge write_clk) begin
    input_valid <= write_valid;
    input_data <= write_data;
  end

  // Hold a write-side reset until the read side has seen it. A reset that
  // arrives while the last handshake unwinds waits and runs a new one.
  always_ff @(posedge write_clk) begin
    if (read_request_seen) begin
      write_pending <= write_reset;
    end else if (write_reset && !write_request && write_acknowledged) begin
      write_pending <= 1'b1;
    end else if (!write_acknowledged) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (read_request_seen) begin
      write_request <= 1'b0;
    end else if (!write_acknowledged) begin
      write_request <= write_request | write_reset | write_pending;
    end else begin
      write_request <= write_request & write_reset;
    end
  end

  synchronizer u_write_request_sync (
    .clk      (read_clk),
    .data_in  (write_request),
    .data_out (write_request_seen)
  );

  synchronizer u_write_acknowledge_sync (
    .clk      (write_clk),
    .data_in  (write_request_seen),
    .data_out (write_acknowledged)
  );

  // Hold a read-side reset until the write side has seen it
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_request <= 1'b1;
    end else if (read_acknowledged) begin
      read_request <= 1'b0;
    end
  end

  synchronizer u_read_request_sync (
    .clk      (write_clk),
    .data_in  (read_request),
    .data_out (read_request_seen)
  );

  synchronizer u_read_acknowledge_sync (
    .clk      (read_clk),
    .data_in  (read_request_seen),
    .data_out (read_acknowledged)
  );

  // Keep each side in reset until both handshakes have ended. The read side
  // waits one cycle more after a write-side reset, so that the cleared write
  // pointer, which may cross one cycle behind the request, has arrived.
  always_ff @(posedge read_clk) begin
    write_request_seen_last <= write_request_seen;
  end

  assign write_in_reset = write_reset | write_pending | write_request | write_acknowledged | read_request_seen;
  assign read_in_reset = read_reset | read_request | read_acknowledged | write_request_seen | write_request_seen_last;
  assign write_pointer_clear = write_acknowledged | read_request_seen;

  // Store or drop the word
  assign full = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});
  assign store = input_valid & ~write_in_reset & ~full;
  assign drop = input_valid & ~write_in_reset & full;

  // Clock each word only on its write
  // Each word is a register of its own, since an array written on 16 clocks
  // reads as a memory with 16 write ports.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (store & (write_pointer[3:0] == 4'(word))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= input_data;
    end

    assign memory[word] = stored;
  end

  // Clear the write pointer only while the read side is known to be in reset
  always_ff @(posedge write_clk) begin
    if (write_pointer_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (store) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
    end
  end

  // Count dropped words in Gray code. Only a read-side reset clears the
  // count, because the read side is then already in reset and does not
  // mistake the jump for drops.
  always_ff @(posedge write_clk) begin
    if (read_request_seen) begin
      drop_count <= 4'd0;
      drop_gray <= 4'd0;
    end else if (drop) begin
      drop_count <= drop_count + 4'd1;
      drop_gray <= (drop_count + 4'd1) ^ ((drop_count + 4'd1) >> 1);
    end
  end

  // Pass the pointers and the drop count across
  synchronizer #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  synchronizer #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  synchronizer #(.WIDTH(4)) u_drop_count_sync (
    .clk      (read_clk),
    .data_in  (drop_gray),
    .data_out (drop_gray_seen)
  );

  // Load the output register
  assign empty = (read_gray == write_gray_seen);
  assign load = ~read_in_reset & ~empty & (~read_valid | read_take);

  always_ff @(posedge read_clk) begin
    if (read_in_reset) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (load) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_in_reset) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_take) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= memory[read_pointer[3:0]];
    end
  end

  // Report the drops of each cycle
  always_comb begin
    drop_count_seen = '0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (bit_index == 3) begin
        drop_count_seen[bit_index] = drop_gray_seen[bit_index];
      end else begin
        drop_count_seen[bit_index] = drop_count_seen[bit_index + 1] ^ drop_gray_seen[bit_index];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    drop_count_last <= drop_count_seen;
    if (read_in_reset) begin
      read_dropped <= 4'd0;
    end else begin
      read_dropped <= drop_count_seen - drop_count_last;
    end
  end

endmodule
