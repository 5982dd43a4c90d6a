// Guard-correlation search

module guard_search (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        memory_clock_enable,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  output logic        estimate_valid,
  output logic        estimate_strobe,
  output logic [1:0]  mode,
  output logic [1:0]  guard,
  output logic [13:0] timing,
  output logic [11:0] ffo
);

  // sum i = 4 mode + guard uses N = 2048 << mode and G = N >> (5 - guard)
  localparam int WEIGHTS [6] = '{44, 32, 22, 16, 11, 8};

  logic         clear;
  logic         taken;
  logic         taken_previous;
  logic [1:0]   memory_select;
  logic         memory_write;
  logic [8:0]   memory_address;
  logic [31:0]  memory_write_data;
  logic [31:0]  memory_read_data0;
  logic [31:0]  memory_read_data1;
  logic         tap_valid;
  logic [1:0]   tap_new;
  logic [39:0]  tap_codes;
  logic [2:0]   add_ready;
  logic [11:0]  subtract_ready;
  logic [1:0]   sum_valid;
  logic [11:0]  period_ends;
  logic [167:0] peak_positions;
  logic [155:0] peak_reals;
  logic [155:0] peak_imags;
  logic [179:0] metrics;
  logic         event_valid;
  logic [11:0]  event_mask;
  logic         best_valid;
  logic [11:0]  best_mask;
  logic [3:0]   best_index;
  logic [14:0]  best_metric;
  logic         update_start;
  logic [3:0]   update_tracker;
  logic signed [12:0] update_real;
  logic signed [12:0] update_imag;
  logic [13:0]  update_timing;
  logic [3:0]   pending_tracker;
  logic         angle_done;
  logic [11:0]  angle;

  assign clear = ~enable;
  assign taken = sample_valid & enable;

  // samples come at most every second cycle
  always_ff @(posedge clk) begin
    if (!reset && enable) begin
      assert (!(sample_valid && taken_previous))
      else $error("guard_search: samples in consecutive cycles");
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_previous <= 1'b0;
    end else begin
      taken_previous <= taken;
    end
  end

  // history and taps
  history_taps u_history_taps (
    .clk               (clk),
    .reset             (reset),
    .clear             (clear),
    .sample_valid      (taken),
    .sign_i            (sample_i[9]),
    .sign_q            (sample_q[9]),
    .memory_select     (memory_select),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data0 (memory_read_data0),
    .memory_read_data1 (memory_read_data1),
    .tap_valid         (tap_valid),
    .tap_new           (tap_new),
    .tap_codes         (tap_codes),
    .add_ready         (add_ready),
    .subtract_ready    (subtract_ready)
  );

  sram_512x32 u_history0 (
    .clk                (clk),
    .macro_clk          (memory_clk),
    .macro_clock_enable (memory_clock_enable),
    .test_enable        (test_enable),
    .select             (memory_select[0]),
    .write              (memory_write),
    .mask               (4'hF),
    .address            (memory_address),
    .write_data         (memory_write_data),
    .read_data          (memory_read_data0)
  );

  sram_512x32 u_history1 (
    .clk                (clk),
    .macro_clk          (memory_clk),
    .macro_clock_enable (memory_clock_enable),
    .test_enable        (test_enable),
    .select             (memory_select[1]),
    .write              (memory_write),
    .mask               (4'hF),
    .address            (memory_address),
    .write_data         (memory_write_data),
    .read_data          (memory_read_data1)
  );

  // sums are held from two cycles after the taps
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[0], tap_valid};
    end
  end

  // twelve sums and their trackers
  for (genvar sum = 0; sum < 12; sum++) begin : g_sum
    localparam int MODE = sum / 4;
    localparam int GUARD = sum % 4;
    localparam int WIDTH = MODE + GUARD + 8;
    localparam int PERIOD = (2048 << MODE) + (2048 << MODE) / (32 >> GUARD);

    logic signed [WIDTH-1:0] sum_real;
    logic signed [WIDTH-1:0] sum_imag;
    logic signed [WIDTH-1:0] peak_real;
    logic signed [WIDTH-1:0] peak_imag;

    moving_sum #(
      .WIDTH (WIDTH)
    ) u_moving_sum (
      .clk            (clk),
      .reset          (reset),
      .clear          (clear),
      .tap_valid      (tap_valid),
      .add_ready      (add_ready[MODE]),
      .subtract_ready (subtract_ready[sum]),
      .new_code       (tap_new),
      .size_code      (tap_codes[2*(MODE+5) +: 2]),
      .guard_code     (tap_codes[2*(MODE+GUARD) +: 2]),
      .period_code    (tap_codes[2*(sum+8) +: 2]),
      .sum_real       (sum_real),
      .sum_imag       (sum_imag)
    );

    peak_tracker #(
      .WIDTH  (WIDTH),
      .PERIOD (PERIOD),
      .WEIGHT (WEIGHTS[MODE+GUARD])
    ) u_peak_tracker (
      .clk           (clk),
      .reset         (reset),
      .clear         (clear),
      .sum_valid     (sum_valid[1]),
      .sum_real      (sum_real),
      .sum_imag      (sum_imag),
      .period_end    (period_ends[sum]),
      .peak_position (peak_positions[14*sum +: 14]),
      .peak_real     (peak_real),
      .peak_imag     (peak_imag),
      .metric        (metrics[15*sum +: 15])
    );

    assign peak_reals[13*sum +: 13] = 13'(peak_real);
    assign peak_imags[13*sum +: 13] = 13'(peak_imag);
  end

  // choose the best published metric
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= |period_ends;
    end
  end

  always_ff @(posedge clk) begin
    event_mask <= period_ends;
  end

  peak_selector u_peak_selector (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .event_valid (event_valid),
    .event_mask  (event_mask),
    .metrics     (metrics),
    .best_valid  (best_valid),
    .best_mask   (best_mask),
    .best_index  (best_index),
    .best_metric (best_metric)
  );

  guard_decision u_guard_decision (
    .clk            (clk),
    .reset          (reset),
    .clear          (clear),
    .period_ends    (period_ends),
    .peak_positions (peak_positions),
    .peak_reals     (peak_reals),
    .peak_imags     (peak_imags),
    .best_valid     (best_valid),
    .best_mask      (best_mask),
    .best_index     (best_index),
    .best_metric    (best_metric),
    .update_start   (update_start),
    .update_tracker (update_tracker),
    .update_real    (update_real),
    .update_imag    (update_imag),
    .update_timing  (update_timing)
  );

  // frequency offset from the angle at the peak
  cordic_vector u_cordic_vector (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .start (update_start),
    .x_in  (update_real),
    .y_in  (update_imag),
    .done  (angle_done),
    .angle (angle)
  );

  always_ff @(posedge clk) begin
    if (update_start) begin
      pending_tracker <= update_tracker;
    end
  end

  // present the estimate; enable low keeps it
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
      estimate_strobe <= 1'b0;
      mode <= '0;
      guard <= '0;
      timing <= '0;
      ffo <= '0;
    end else begin
      estimate_strobe <= angle_done & enable;
      if (angle_done & enable) begin
        estimate_valid <= 1'b1;
        mode <= pending_tracker[3:2];
        guard <= pending_tracker[1:0];
        timing <= update_timing;
        ffo <= angle;
      end
    end
  end

endmodule
