// Class table read stream

module class_stream #(
  parameter int WORDS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  symbol_words,
  input  logic        product_valid,
  input  logic [12:0] product_index,
  input  logic signed [10:0] offset_in,

  // read port
  output logic        fetch_request,
  output logic [8:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic [31:0] read_data,

  // window of the product one cycle earlier
  output logic        window_valid,
  output logic signed [10:0] window_offset,
  output logic [3:0]  window_rotate,
  output logic [WORDS * 32 - 1:0] window_words
);

  localparam int START_WORDS = WORDS + 1;
  localparam int SLOT_BITS = $clog2(START_WORDS);

  // segment state
  logic [12:0] expected_index;
  logic [31:0] words [WORDS];
  logic [31:0] next_word;
  logic        next_ready;
  logic        next_pending;
  logic signed [10:0] fetch_index;
  logic        generation;

  // start buffer of the next segment
  logic [31:0] start_words [START_WORDS];
  logic signed [10:0] start_offset;
  logic signed [10:0] start_base;
  logic [2:0]  start_issued;
  logic [2:0]  start_returned;
  logic        start_generation;
  logic        armed;
  logic        start_complete;

  // fetch selection
  logic        want_next;
  logic        want_start;
  logic signed [10:0] target_index;
  logic        form;
  logic        issue;

  // request register
  logic        request_valid;
  logic        request_next;
  logic        request_zero;
  logic        request_generation;
  logic [SLOT_BITS - 1:0] request_slot;
  logic [8:0]  request_address;

  // read tags, three cycles deep
  logic [2:0]  tag_valid;
  logic [2:0]  tag_next;
  logic [2:0]  tag_zero;
  logic [2:0]  tag_generation;
  logic [SLOT_BITS - 1:0] tag_slot [3];
  logic [31:0] return_word;

  // product decode
  logic        segment_start;
  logic        contiguous;
  logic [3:0]  use_offset;
  logic [3:0]  rotate_next;
  logic        crossing;
  logic signed [11:0] negated_offset;

  assign start_complete = (start_returned == 3'(START_WORDS));

  // choose the next read, and register it before it meets the arbiter
  assign want_next = next_pending;
  assign want_start = (start_issued != 3'(START_WORDS));
  assign target_index = want_next ? fetch_index : (start_base + 11'(start_issued));
  assign issue = request_valid & (request_zero | fetch_grant);
  assign form = (want_next | want_start) & (~request_valid | issue);
  assign fetch_request = request_valid & ~request_zero;
  assign fetch_address = request_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (form) begin
      request_valid <= 1'b1;
    end else if (issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      request_next <= want_next;
      request_zero <= target_index[10] | (target_index[9:0] >= symbol_words);
      request_generation <= want_next ? generation : start_generation;
      request_slot <= start_issued[SLOT_BITS - 1:0];
      request_address <= target_index[8:0];
    end
  end

  // tag each read
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_next <= {tag_next[1:0], request_next};
    tag_zero <= {tag_zero[1:0], request_zero};
    tag_generation <= {tag_generation[1:0], request_generation};
    tag_slot[0] <= request_slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
  end

  assign return_word = tag_zero[2] ? 32'd0 : read_data;

  // decode the product
  assign segment_start = (product_index == 13'd0);
  assign contiguous = (product_index == expected_index);
  assign use_offset = segment_start ? start_offset[3:0] : window_offset[3:0];
  assign rotate_next = product_index[3:0] - use_offset;
  assign crossing = (product_index[3:0] == window_offset[3:0]);
  assign negated_offset = -12'(offset_in);

  // fetch, return and follow the products
  always_ff @(posedge clk) begin
    if (reset) begin
      expected_index <= 13'd0;
      window_valid <= 1'b0;
      window_offset <= 11'sd0;
      window_rotate <= 4'd0;
      next_ready <= 1'b0;
      next_pending <= 1'b0;
      fetch_index <= 11'sd0;
      generation <= 1'b0;
      start_offset <= 11'sd0;
      start_base <= 11'sd0;
      start_issued <= 3'(START_WORDS);
      start_returned <= 3'd0;
      start_generation <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (form & want_next) begin
        next_pending <= 1'b0;
        fetch_index <= fetch_index + 11'sd1;
      end
      if (form & ~want_next) begin
        start_issued <= start_issued + 3'd1;
      end

      if (tag_valid[2] & tag_next[2] & (tag_generation[2] == generation)) begin
        next_ready <= 1'b1;
      end
      if (tag_valid[2] & ~tag_next[2] & (tag_generation[2] == start_generation)) begin
        start_returned <= start_returned + 3'd1;
      end

      if (product_valid) begin
        expected_index <= product_index + 13'd1;
        window_rotate <= rotate_next;
        if (segment_start) begin
          window_valid <= start_complete;
          window_offset <= start_offset;
          next_ready <= 1'b1;
          next_pending <= 1'b0;
          fetch_index <= start_base + 11'(START_WORDS);
          generation <= ~generation;
          start_returned <= 3'd0;
          start_generation <= ~start_generation;
          armed <= 1'b1;
        end else if (~contiguous) begin
          window_valid <= 1'b0;
        end else if (crossing) begin
          next_ready <= 1'b0;
          next_pending <= 1'b1;
          if (~next_ready) begin
            window_valid <= 1'b0;
          end
        end

        // sample the next segment's offset half way
        if (armed & (product_index[12:10] != 3'd0)) begin
          armed <= 1'b0;
          start_offset <= offset_in;
          start_base <= 11'(negated_offset >>> 4) - 11'(WORDS - 1);
          start_issued <= 3'd0;
          start_returned <= 3'd0;
          start_generation <= ~start_generation;
        end
      end
    end
  end

  // move the words
  always_ff @(posedge clk) begin
    if (tag_valid[2] & tag_next[2] & (tag_generation[2] == generation)) begin
      next_word <= return_word;
    end
    if (tag_valid[2] & ~tag_next[2] & (tag_generation[2] == start_generation)) begin
      start_words[tag_slot[2]] <= return_word;
    end
    if (product_valid & segment_start) begin
      for (int w = 0; w < WORDS; w++) begin
        words[w] <= start_words[w];
      end
      next_word <= start_words[WORDS];
    end else if (product_valid & contiguous & crossing) begin
      for (int w = 0; w < WORDS - 1; w++) begin
        words[w] <= words[w + 1];
      end
      words[WORDS - 1] <= next_word;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_window
    assign window_words[32 * w +: 32] = words[w];
  end

  // the next word must arrive within 16 products
  assert property (@(posedge clk) disable iff (reset)
    (product_valid & ~segment_start & contiguous & crossing & window_valid) |-> next_ready);

endmodule
