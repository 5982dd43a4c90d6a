// Bin store

module bin_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  fft_mode,
  input  logic        bin_valid,
  // bits 4 to 0 of a bin fall below the quantizer's step
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bin_i,
  input  logic [11:0] bin_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] bin_index,
  output logic        product_valid,
  output logic [12:0] product_index,
  output logic signed [8:0] product_re,
  output logic signed [8:0] product_im,
  output logic [8:0]  product_magnitude,
  output logic        product_last,
  output logic        product_ready
);

  // stage 1
  logic        valid1;
  logic [12:0] index1;
  logic [6:0]  in_i1;
  logic [6:0]  in_q1;
  logic [12:0] last_bin1;
  logic [3:0]  quantized_i1;
  logic [3:0]  quantized_q1;

  // stage 2
  logic        valid2;
  logic        drop2;
  logic [12:0] index2;
  logic [1:0]  size2;
  logic        last2;
  logic [3:0]  quantized_i2;
  logic [3:0]  quantized_q2;

  // group and symbol state
  logic        previous_valid;
  logic [12:0] previous_index;
  logic [2:0]  lanes;
  logic [23:0] assembly;
  logic [12:0] expected_index;
  logic        symbol_good;
  logic        symbol_ready;
  logic        stored_full;
  logic [1:0]  stored_size;
  logic        same_group;
  logic        read_request;
  logic        write_request;
  logic [3:0]  write_mask;
  logic [31:0] write_word;
  logic        contiguous;
  logic        good_next;
  logic        ready_next;

  // stages 3 to 9
  logic [5:0]  valid_pipe;
  logic [12:0] index3;
  logic [12:0] index4;
  logic [12:0] index5;
  logic [12:0] index6;
  logic [12:0] index7;
  logic [12:0] index8;
  logic [5:0]  last_pipe;
  logic [5:0]  ready_pipe;
  logic [7:0]  current3;
  logic [7:0]  current4;
  logic [7:0]  current5;
  logic [3:0]  macro_select;
  logic [31:0] read_word [4];
  logic [31:0] macro_word;
  logic [7:0]  previous_bin;
  logic signed [7:0] term_ii;
  logic signed [7:0] term_qq;
  logic signed [7:0] term_qi;
  logic signed [7:0] term_iq;
  logic signed [8:0] sum_re;
  logic signed [8:0] sum_im;
  logic signed [8:0] held_re;
  logic signed [8:0] held_im;
  logic [7:0]  absolute_re;
  logic [7:0]  absolute_im;
  logic [7:0]  larger;
  logic [6:0]  half_smaller;
  logic [7:0]  magnitude;

  // register the bin
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    index1 <= bin_index;
    in_i1 <= bin_i[11:5];
    in_q1 <= bin_q[11:5];
  end

  // last bin of the symbol
  always_comb begin
    case (fft_mode)
      2'd0: last_bin1 = 13'd2047;
      2'd1: last_bin1 = 13'd4095;
      default: last_bin1 = 13'd8191;
    endcase
  end

  // quantize to four bits
  quantizer u_quantize_i (
    .value     (in_i1),
    .quantized (quantized_i1)
  );

  quantizer u_quantize_q (
    .value     (in_q1),
    .quantized (quantized_q1)
  );

  // drop bins beyond the symbol
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
      drop2 <= 1'b0;
    end else begin
      valid2 <= valid1 & (index1 <= last_bin1);
      drop2 <= valid1 & (index1 > last_bin1);
    end
  end

  always_ff @(posedge clk) begin
    index2 <= index1;
    size2 <= (fft_mode == 2'd3) ? 2'd2 : fft_mode;
    quantized_i2 <= quantized_i1;
    quantized_q2 <= quantized_q1;
  end

  // find the group's read and write
  assign same_group = previous_valid
                    & (index2[12:2] == previous_index[12:2])
                    & (index2[1:0] > previous_index[1:0]);
  assign read_request = valid2 & ~same_group;
  assign write_request = valid2 & same_group & (index2[1:0] == 2'd3);
  assign write_mask = {1'b1, lanes};
  assign write_word = {quantized_q2, quantized_i2, assembly};

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      lanes <= 3'd0;
    end else begin
      if (drop2) begin
        previous_valid <= 1'b0;
      end else if (valid2) begin
        previous_valid <= 1'b1;
      end
      if (valid2) begin
        lanes <= (same_group ? lanes : 3'd0) | 3'(4'd1 << index2[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      previous_index <= index2;
    end
  end

  // collect lanes 0 to 2 of the word
  always_ff @(posedge clk) begin
    if (valid2 & (index2[1:0] == 2'd0)) begin
      assembly[7:0] <= {quantized_q2, quantized_i2};
    end
    if (valid2 & (index2[1:0] == 2'd1)) begin
      assembly[15:8] <= {quantized_q2, quantized_i2};
    end
    if (valid2 & (index2[1:0] == 2'd2)) begin
      assembly[23:16] <= {quantized_q2, quantized_i2};
    end
  end

  // track whole symbols
  always_comb begin
    case (size2)
      2'd0: last2 = (index2 == 13'd2047);
      2'd1: last2 = (index2 == 13'd4095);
      default: last2 = (index2 == 13'd8191);
    endcase
  end

  assign contiguous = (index2 == expected_index);
  assign good_next = (index2 == 13'd0) | (symbol_good & contiguous);
  assign ready_next = (index2 == 13'd0) ? (stored_full & (stored_size == size2)) : (symbol_ready & contiguous);

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_index <= 13'd0;
      symbol_good <= 1'b0;
      symbol_ready <= 1'b0;
      stored_full <= 1'b0;
      stored_size <= 2'd0;
    end else if (drop2) begin
      expected_index <= index2 + 13'd1;
      symbol_good <= 1'b0;
      symbol_ready <= 1'b0;
    end else if (valid2) begin
      expected_index <= index2 + 13'd1;
      symbol_good <= good_next;
      symbol_ready <= ready_next;
      if (index2 == 13'd0) begin
        stored_full <= 1'b0;
      end
      if (last2 & good_next) begin
        stored_full <= 1'b1;
        stored_size <= size2;
      end
    end
  end

  // previous-symbol macros, bin k in P(k / 2048)
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_select[m] = (index2[12:11] == 2'(m)) & (read_request | write_request);
    end
  end

  sram_512x32 u_previous0 (
    .clk                (clk),
    .macro_clk          (clk),
    .macro_clock_enable (1'b1),
    .test_enable        (test_enable),
    .select             (macro_select[0]),
    .write              (write_request),
    .mask               (write_mask),
    .address            (index2[10:2]),
    .write_data         (write_word),
    .read_data          (read_word[0])
  );

  sram_512x32 u_previous1 (
    .clk                (clk),
    .macro_clk          (clk),
    .macro_clock_enable (1'b1),
    .test_enable        (test_enable),
    .select             (macro_select[1]),
    .write              (write_request),
    .mask               (write_mask),
    .address            (index2[10:2]),
    .write_data         (write_word),
    .read_data          (read_word[1])
  );

  sram_512x32 u_previous2 (
    .clk                (clk),
    .macro_clk          (clk),
    .macro_clock_enable (1'b1),
    .test_enable        (test_enable),
    .select             (macro_select[2]),
    .write              (write_request),
    .mask               (write_mask),
    .address            (index2[10:2]),
    .write_data         (write_word),
    .read_data          (read_word[2])
  );

  sram_512x32 u_previous3 (
    .clk                (clk),
    .macro_clk          (clk),
    .macro_clock_enable (1'b1),
    .test_enable        (test_enable),
    .select             (macro_select[3]),
    .write              (write_request),
    .mask               (write_mask),
    .address            (index2[10:2]),
    .write_data         (write_word),
    .read_data          (read_word[3])
  );

  // wait for the read word
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= 6'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], valid2};
    end
  end

  always_ff @(posedge clk) begin
    index3 <= index2;
    index4 <= index3;
    index5 <= index4;
    index6 <= index5;
    index7 <= index6;
    index8 <= index7;
    last_pipe <= {last_pipe[4:0], last2};
    ready_pipe <= {ready_pipe[4:0], ready_next};
    current3 <= {quantized_q2, quantized_i2};
    current4 <= current3;
    current5 <= current4;
  end

  // select the previous bin
  assign macro_word = read_word[index5[12:11]];
  assign previous_bin = macro_word[8 * index5[1:0] +: 8];

  // multiply by the conjugate
  always_ff @(posedge clk) begin
    term_ii <= $signed(current5[3:0]) * $signed(previous_bin[3:0]);
    term_qq <= $signed(current5[7:4]) * $signed(previous_bin[7:4]);
    term_qi <= $signed(current5[7:4]) * $signed(previous_bin[3:0]);
    term_iq <= $signed(current5[3:0]) * $signed(previous_bin[7:4]);
  end

  always_ff @(posedge clk) begin
    sum_re <= 9'(term_ii) + 9'(term_qq);
    sum_im <= 9'(term_qi) - 9'(term_iq);
  end

  // take the absolute values
  always_ff @(posedge clk) begin
    held_re <= sum_re;
    held_im <= sum_im;
    absolute_re <= sum_re[8] ? 8'(-sum_re) : sum_re[7:0];
    absolute_im <= sum_im[8] ? 8'(-sum_im) : sum_im[7:0];
  end

  // approximate the magnitude
  assign larger = (absolute_re > absolute_im) ? absolute_re : absolute_im;
  assign half_smaller = (absolute_re > absolute_im) ? absolute_im[7:1] : absolute_re[7:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid_pipe[5];
    end
  end

  always_ff @(posedge clk) begin
    product_index <= index8;
    product_re <= held_re;
    product_im <= held_im;
    magnitude <= larger + {1'b0, half_smaller};
    product_last <= last_pipe[5];
    product_ready <= ready_pipe[5];
  end

  // the magnitude never exceeds 188
  assign product_magnitude = {1'b0, magnitude};

endmodule
