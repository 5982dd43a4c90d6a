// Integer frequency search

module frequency_search #(
  parameter int CANDIDATES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic signed [7:0] first_offset,
  input  logic [3:0]  passes,

  // product stream from bin_store
  input  logic        product_valid,
  input  logic [12:0] product_index,
  input  logic signed [8:0] product_re,
  input  logic signed [8:0] product_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  product_magnitude,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        product_last,
  input  logic        product_ready,

  // class window from class_table, one cycle after the product
  input  logic        window_valid,
  input  logic signed [10:0] window_offset,
  input  logic [3:0]  window_rotate,
  input  logic [((CANDIDATES + 14) / 16 + 1) * 32 - 1:0] window_classes,
  output logic signed [10:0] search_offset,

  // result
  output logic        busy,
  output logic        done,
  output logic        done_strobe,
  output logic signed [7:0] ifo,
  output logic [31:0] metric
);

  localparam int WINDOW_WORDS = (CANDIDATES + 14) / 16 + 1;
  localparam int GROUPS = CANDIDATES / 8;

  // product register
  logic        valid1;
  logic [12:0] index1;
  logic signed [8:0] re1;
  logic signed [8:0] im1;
  logic [7:0]  magnitude1;
  logic        last1;
  logic        ready1;

  // pass sequencer
  logic        running;
  logic        in_pass;
  logic signed [10:0] base;
  logic [3:0]  pass_number;
  logic [3:0]  pass_total;
  logic [12:0] expected_index;
  logic        segment_start;
  logic        contiguous;
  logic        window_match;
  logic        begin_pass;
  logic        continue_pass;
  logic        complete;
  logic        final_pass;

  // product copies per group of eight
  logic signed [8:0] group_re [GROUPS];
  logic signed [8:0] group_im [GROUPS];
  logic [7:0]  group_magnitude [GROUPS];
  logic        group_enable [GROUPS];
  logic        group_first [GROUPS];
  logic        group_load [GROUPS];
  logic        group_shift [GROUPS];
  logic [2 * CANDIDATES - 1:0] candidate_classes;

  // end of pass
  logic        complete2;
  logic        complete3;
  logic        final2;
  logic        final3;
  logic signed [10:0] complete_base2;
  logic signed [10:0] complete_base3;

  // shadow scan
  logic [69:0] chain [CANDIDATES + 1];
  logic [5:0]  scan_count;
  logic        scan_final;
  logic signed [10:0] scan_offset;
  logic        scanning;

  // metric pipeline
  logic        valid_m0;
  logic        final_m0;
  logic signed [10:0] offset_m0;
  logic signed [21:0] pilot_re_m0;
  logic signed [21:0] pilot_im_m0;
  logic [20:0] energy_m0;
  logic        valid_m1;
  logic        final_m1;
  logic signed [10:0] offset_m1;
  logic [20:0] absolute_re_m1;
  logic [20:0] absolute_im_m1;
  logic [20:0] energy_m1;
  logic        valid_m2;
  logic        final_m2;
  logic signed [10:0] offset_m2;
  logic [20:0] larger_m2;
  logic [19:0] half_smaller_m2;
  logic [20:0] energy_m2;
  logic        valid_m3;
  logic        final_m3;
  logic signed [10:0] offset_m3;
  logic [12:0] low_m3;
  logic [9:0]  larger_m3;
  logic [8:0]  smaller_m3;
  logic [9:0]  energy_m3;
  logic        valid_m4;
  logic        final_m4;
  logic [7:0]  offset_m4;
  logic        eligible_m4;
  logic [20:0] metric_m4;
  logic        better;
  logic        best_valid;
  logic [20:0] best_metric;
  logic signed [7:0] best_offset;
  logic [20:0] metric_value;

  // register the product once
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    index1 <= product_index;
    re1 <= product_re;
    im1 <= product_im;
    magnitude1 <= product_magnitude[7:0];
    last1 <= product_last;
    ready1 <= product_ready;
  end

  // decide the pass of this product
  assign segment_start = (index1 == 13'd0);
  assign contiguous = (index1 == expected_index);
  // Every product of a pass needs a valid window at the pass's base. A product left registered
  // when this unit's clock stops meets a later window when it restarts, and a window of the next
  // symbol carries the next pass's base, so even a pass's last product cannot end it then.
  assign window_match = window_valid & (window_offset == base);
  assign begin_pass = running & segment_start & window_match & ready1;
  assign continue_pass = in_pass & ~segment_start & contiguous & window_match & ready1;
  assign complete = continue_pass & last1;
  assign final_pass = (pass_number + 4'd1 == pass_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      in_pass <= 1'b0;
      base <= 11'sd0;
      pass_number <= 4'd0;
      pass_total <= 4'd1;
      expected_index <= 13'd0;
      search_offset <= 11'sd0;
    end else if (start) begin
      running <= 1'b1;
      in_pass <= 1'b0;
      base <= 11'(first_offset);
      pass_number <= 4'd0;
      pass_total <= (passes == 4'd0) ? 4'd1 : passes;
      search_offset <= 11'(first_offset);
    end else if (valid1) begin
      expected_index <= index1 + 13'd1;
      if (segment_start) begin
        in_pass <= begin_pass;
        if (begin_pass) begin
          search_offset <= base + 11'(CANDIDATES);
        end else if (in_pass) begin
          search_offset <= base;
        end
      end else if (in_pass & ~continue_pass) begin
        in_pass <= 1'b0;
        search_offset <= base;
      end else if (complete) begin
        in_pass <= 1'b0;
        base <= base + 11'(CANDIDATES);
        pass_number <= pass_number + 4'd1;
        if (final_pass) begin
          running <= 1'b0;
        end
      end
    end
  end

  // copy the product for each group of eight candidates
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge clk) begin
      if (reset) begin
        group_enable[g] <= 1'b0;
      end else begin
        group_enable[g] <= valid1 & (begin_pass | continue_pass) & ~start;
      end
    end

    always_ff @(posedge clk) begin
      group_re[g] <= re1;
      group_im[g] <= im1;
      group_magnitude[g] <= magnitude1;
      group_first[g] <= begin_pass;
    end
  end

  class_window #(
    .CANDIDATES (CANDIDATES),
    .WORDS      (WINDOW_WORDS)
  ) u_class_window (
    .clk               (clk),
    .window_classes    (window_classes),
    .window_rotate     (window_rotate),
    .candidate_classes (candidate_classes)
  );

  // copy the shadow controls for each group, since each drives some 560 flops
  for (genvar g = 0; g < GROUPS; g++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (reset | start) begin
        group_load[g] <= 1'b0;
        group_shift[g] <= 1'b0;
      end else begin
        group_load[g] <= complete2;
        group_shift[g] <= complete3 | (scanning & (scan_count != 6'd1));
      end
    end
  end

  // mark the end of a pass once its last sum is in
  always_ff @(posedge clk) begin
    if (reset | start) begin
      complete2 <= 1'b0;
      complete3 <= 1'b0;
    end else begin
      complete2 <= valid1 & complete;
      complete3 <= complete2;
    end
  end

  always_ff @(posedge clk) begin
    final2 <= final_pass;
    final3 <= final2;
    complete_base2 <= base;
    complete_base3 <= complete_base2;
  end

  // candidates
  assign chain[CANDIDATES] = 70'd0;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
    candidate_accumulator u_candidate (
      .clk               (clk),
      .enable            (group_enable[j / 8]),
      .first             (group_first[j / 8]),
      .class_value       (candidate_classes[2 * j +: 2]),
      .product_re        (group_re[j / 8]),
      .product_im        (group_im[j / 8]),
      .product_magnitude (group_magnitude[j / 8]),
      .load              (group_load[j / 8]),
      .shift             (group_shift[j / 8]),
      .shift_in          (chain[j + 1]),
      .shift_out         (chain[j])
    );
  end

  // scan the shadow one candidate a cycle
  assign scanning = (scan_count != 6'd0);

  always_ff @(posedge clk) begin
    if (reset | start) begin
      scan_count <= 6'd0;
      scan_final <= 1'b0;
      scan_offset <= 11'sd0;
    end else if (complete3) begin
      scan_count <= 6'(CANDIDATES);
      scan_final <= final3;
      scan_offset <= complete_base3;
    end else if (scanning) begin
      scan_count <= scan_count - 6'd1;
      scan_offset <= scan_offset + 11'sd1;
    end
  end

  // resolve the carries of the head candidate
  always_ff @(posedge clk) begin
    if (reset | start) begin
      valid_m0 <= 1'b0;
      valid_m1 <= 1'b0;
      valid_m2 <= 1'b0;
      valid_m3 <= 1'b0;
      valid_m4 <= 1'b0;
    end else begin
      valid_m0 <= scanning;
      valid_m1 <= valid_m0;
      valid_m2 <= valid_m1;
      valid_m3 <= valid_m2;
      valid_m4 <= valid_m3;
    end
  end

  always_ff @(posedge clk) begin
    final_m0 <= scan_final & (scan_count == 6'd1);
    offset_m0 <= scan_offset;
    pilot_re_m0 <= {chain[0][69:58] + 12'(chain[0][57]) - 12'(chain[0][56]), chain[0][55:46]};
    pilot_im_m0 <= {chain[0][45:34] + 12'(chain[0][33]) - 12'(chain[0][32]), chain[0][31:22]};
    energy_m0 <= {chain[0][21:11] + 11'(chain[0][10]), chain[0][9:0]};
  end

  // take the absolute values
  always_ff @(posedge clk) begin
    final_m1 <= final_m0;
    offset_m1 <= offset_m0;
    absolute_re_m1 <= pilot_re_m0[21] ? 21'(-pilot_re_m0) : pilot_re_m0[20:0];
    absolute_im_m1 <= pilot_im_m0[21] ? 21'(-pilot_im_m0) : pilot_im_m0[20:0];
    energy_m1 <= energy_m0;
  end

  // order the pilot parts
  always_ff @(posedge clk) begin
    final_m2 <= final_m1;
    offset_m2 <= offset_m1;
    larger_m2 <= (absolute_re_m1 > absolute_im_m1) ? absolute_re_m1 : absolute_im_m1;
    half_smaller_m2 <= (absolute_re_m1 > absolute_im_m1) ? absolute_im_m1[20:1] : absolute_re_m1[20:1];
    energy_m2 <= energy_m1;
  end

  // add the low halves of larger, half the smaller and the energy
  always_ff @(posedge clk) begin
    final_m3 <= final_m2;
    offset_m3 <= offset_m2;
    low_m3 <= 13'(larger_m2[10:0]) + 13'(half_smaller_m2[10:0]) + 13'(energy_m2[10:0]);
    larger_m3 <= larger_m2[20:11];
    smaller_m3 <= half_smaller_m2[19:11];
    energy_m3 <= energy_m2[20:11];
  end

  // add the high halves and the carry
  always_ff @(posedge clk) begin
    final_m4 <= final_m3;
    offset_m4 <= offset_m3[7:0];
    eligible_m4 <= (offset_m3[10:7] == 4'b0000) | (offset_m3[10:7] == 4'b1111);
    metric_m4 <= {10'(larger_m3) + 10'(smaller_m3) + 10'(energy_m3) + 10'(low_m3[12:11]), low_m3[10:0]};
  end

  // keep the best candidate
  assign better = valid_m4 & eligible_m4 & (~best_valid | (metric_m4 > best_metric));

  always_ff @(posedge clk) begin
    if (reset | start) begin
      best_valid <= 1'b0;
      best_metric <= 21'd0;
      best_offset <= 8'sd0;
    end else if (better) begin
      best_valid <= 1'b1;
      best_metric <= metric_m4;
      best_offset <= offset_m4;
    end
  end

  // give the result after the last candidate
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      done_strobe <= 1'b0;
      ifo <= 8'sd0;
      metric_value <= 21'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      done_strobe <= 1'b0;
    end else begin
      done_strobe <= 1'b0;
      if (valid_m4 & final_m4) begin
        busy <= 1'b0;
        done <= 1'b1;
        done_strobe <= 1'b1;
        ifo <= better ? offset_m4 : best_offset;
        metric_value <= better ? metric_m4 : best_metric;
      end
    end
  end

  // the metric never exceeds 2^20
  assign metric = {11'd0, metric_value};

endmodule
