// Carrier class table

module class_table #(
  parameter int CANDIDATES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  fft_mode,

  // host port
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_data,
  input  logic [3:0]  host_mask,

  // product stream from bin_store
  input  logic        product_valid,
  input  logic [12:0] product_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [8:0] product_re,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        product_last,
  input  logic        product_ready,

  // search window, one cycle after the product
  input  logic signed [10:0] search_offset,
  output logic        window_valid,
  output logic signed [10:0] window_offset,
  output logic [3:0]  window_rotate,
  output logic [((CANDIDATES + 14) / 16 + 1) * 32 - 1:0] window_classes,

  // TMCC carrier stream
  input  logic signed [7:0] tmcc_offset,
  output logic        carrier_valid,
  output logic        carrier_bit,
  output logic        symbol_end
);

  localparam int WINDOW_WORDS = (CANDIDATES + 14) / 16 + 1;

  logic [9:0]  symbol_words;

  // host write held for one cycle
  logic        host_waiting;
  logic [8:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_mask;

  // port arbitration
  logic        search_request;
  logic [8:0]  search_address;
  logic        tmcc_request;
  logic [8:0]  tmcc_address;
  logic        search_grant;
  logic        tmcc_grant;
  logic        read_now;
  logic        write_now;
  logic        last_was_tmcc;
  logic        select;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic [31:0] read_data;

  // TMCC stream
  logic        tmcc_valid;
  logic [3:0]  tmcc_rotate;
  logic [31:0] tmcc_word;
  logic        stream_valid;
  logic        stream_last;
  logic        stream_ready;
  logic        stream_negative;
  logic [1:0]  tmcc_class;
  logic        end_pending;

  // words in use for the FFT size
  always_comb begin
    case (fft_mode)
      2'd0: symbol_words = 10'd128;
      2'd1: symbol_words = 10'd256;
      default: symbol_words = 10'd512;
    endcase
  end

  // grant reads after a waiting host write
  assign read_now = ~host_waiting & (search_request | tmcc_request);
  assign tmcc_grant = read_now & tmcc_request & (~search_request | ~last_was_tmcc);
  assign search_grant = read_now & ~tmcc_grant;
  assign write_now = host_waiting | (host_write & ~read_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      host_waiting <= 1'b0;
      last_was_tmcc <= 1'b0;
    end else begin
      host_waiting <= host_write & (host_waiting | read_now);
      if (read_now) begin
        last_was_tmcc <= tmcc_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_write) begin
      held_address <= host_address;
      held_data <= host_data;
      held_mask <= host_mask;
    end
  end

  // drive the class macro
  assign select = read_now | write_now;
  assign address = host_waiting ? held_address
                 : (write_now ? host_address : (tmcc_grant ? tmcc_address : search_address));
  assign write_data = host_waiting ? held_data : host_data;
  assign write_mask = host_waiting ? held_mask : host_mask;

  sram_512x32 u_classes (
    .clk                (clk),
    .macro_clk          (clk),
    .macro_clock_enable (1'b1),
    .test_enable        (test_enable),
    .select             (select),
    .write              (write_now),
    .mask               (write_mask),
    .address            (address),
    .write_data         (write_data),
    .read_data          (read_data)
  );

  // search window stream
  class_stream #(
    .WORDS (WINDOW_WORDS)
  ) u_search_stream (
    .clk            (clk),
    .reset          (reset),
    .symbol_words   (symbol_words),
    .product_valid  (product_valid),
    .product_index  (product_index),
    .offset_in      (search_offset),
    .fetch_request  (search_request),
    .fetch_address  (search_address),
    .fetch_grant    (search_grant),
    .read_data      (read_data),
    .window_valid   (window_valid),
    .window_offset  (window_offset),
    .window_rotate  (window_rotate),
    .window_words   (window_classes)
  );

  // TMCC stream at the found offset
  class_stream #(
    .WORDS (1)
  ) u_tmcc_stream (
    .clk            (clk),
    .reset          (reset),
    .symbol_words   (symbol_words),
    .product_valid  (product_valid),
    .product_index  (product_index),
    .offset_in      (11'(tmcc_offset)),
    .fetch_request  (tmcc_request),
    .fetch_address  (tmcc_address),
    .fetch_grant    (tmcc_grant),
    .read_data      (read_data),
    .window_valid   (tmcc_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .window_offset  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .window_rotate  (tmcc_rotate),
    .window_words   (tmcc_word)
  );

  // register the product beside its window
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_last <= product_last;
    stream_ready <= product_ready;
    stream_negative <= product_re[8];
  end

  // pick out the TMCC carriers
  assign tmcc_class = tmcc_word[2 * tmcc_rotate +: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      carrier_valid <= 1'b0;
      carrier_bit <= 1'b0;
      end_pending <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      carrier_valid <= stream_valid & stream_ready & tmcc_valid & (tmcc_class == 2'd2);
      carrier_bit <= stream_negative;
      end_pending <= stream_valid & stream_ready & tmcc_valid & stream_last;
      symbol_end <= end_pending;
    end
  end

  // a host write waits one cycle at most, so the next may not come before it has gone
  assert property (@(posedge clk) disable iff (reset) ~(host_write & host_waiting));

endmodule
