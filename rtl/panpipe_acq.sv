// Panpipe-ACQ top level

module panpipe_acq #(
  parameter int CANDIDATES = 40
) (
  // clocks and resets
  input  logic         clk_pll,
  input  logic         clk_cfg,
  input  logic         clk_ref,
  input  logic         clk_dem,
  input  logic         core_rst_n,
  input  logic         dem_rst_n,
  input  logic         axi_aresetn,

  // demodulator inputs
  input  logic         dem_sample_valid,
  input  logic [9:0]   dem_sample_i,
  input  logic [9:0]   dem_sample_q,
  input  logic         dem_bin_valid,
  input  logic [11:0]  dem_bin_i,
  input  logic [11:0]  dem_bin_q,
  input  logic [12:0]  dem_bin_index,
  input  logic         dem_slow_ack,

  // demodulator outputs
  output logic [1:0]   dem_mode,
  output logic [1:0]   dem_guard,
  output logic [13:0]  dem_timing,
  output logic [11:0]  dem_ffo,
  output logic [7:0]   dem_ifo,
  output logic         dem_estimate_valid,
  output logic         dem_estimate_update,
  output logic [101:0] dem_tmcc_info,
  output logic         dem_tmcc_error,
  output logic         dem_tmcc_valid,
  output logic         dem_tmcc_update,
  output logic         dem_lock,
  output logic         dem_alarm,
  output logic         dem_slow_request,

  // register port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int WINDOW_BITS = ((CANDIDATES + 14) / 16 + 1) * 32;
  localparam logic [3:0] RESET_HOLD_CYCLES = 4'd8;
  localparam logic [2:0] PUBLISH_SPACING = 3'd7;

  // clocks and resets
  logic        clk_dem_tree;
  logic        clk_cfg_tree;
  logic        clk_core;
  logic        clk_guard;
  logic        clk_frequency;
  logic        ref_rst_n;
  logic [3:0]  reset_hold_count;
  logic        ref_reset;
  logic        core_clear_n;
  logic        core_rst_n_sync;
  logic        reset;
  logic        dem_reset;
  logic        select_pll;
  logic        pll_active;
  logic        ref_active;
  logic        search_clock_open;
  logic [1:0]  guard_clock_hold;
  logic        guard_clock_enable;
  logic        frequency_clock_enable;
  logic        guard_ticked;
  logic        frequency_ticked;

  // input streams
  logic        sample_available;
  logic [19:0] sample_word;
  logic        sample_take;
  logic        sample_taken_last;
  logic        sample_valid;
  logic        guard_sample_valid;
  logic        guard_sample_last;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [3:0]  samples_dropped;
  logic        bin_valid;
  logic [36:0] bin_word;
  logic [3:0]  bins_dropped;

  // register fields
  logic        guard_enable;
  logic        tmcc_enable;
  logic [1:0]  fft_mode_field;
  logic [1:0]  fft_mode;
  logic [7:0]  first_offset;
  logic [3:0]  passes;
  logic        search_start;
  logic        class_write;
  logic [8:0]  class_address;
  logic [31:0] class_data;
  logic [3:0]  class_mask;

  // guard search
  logic        guard_estimate_valid;
  logic        guard_estimate_strobe;
  logic [1:0]  guard_mode;
  logic [1:0]  guard_guard;
  logic [13:0] guard_timing;
  logic [11:0] guard_ffo;

  // bin path
  logic        product_valid;
  logic [12:0] product_index;
  logic signed [8:0] product_re;
  logic signed [8:0] product_im;
  logic [8:0]  product_magnitude;
  logic        product_last;
  logic        product_ready;
  logic signed [10:0] search_offset;
  logic        window_valid;
  logic signed [10:0] window_offset;
  logic [3:0]  window_rotate;
  logic [WINDOW_BITS-1:0] window_classes;
  logic        carrier_valid;
  logic        carrier_bit;
  logic        symbol_end;
  logic        frequency_busy;
  logic        frequency_done;
  logic        frequency_done_strobe;
  logic signed [7:0] frequency_ifo;
  logic [31:0] frequency_metric;

  // TMCC decoder
  logic         frame_strobe;
  logic [101:0] tmcc_info;
  logic         tmcc_error;
  logic         tmcc_sync;
  logic         tmcc_alarm;
  logic [7:0]   tmcc_frames;

  // output groups
  logic        estimate_event;
  logic        offset_event;
  logic        estimate_pending;
  logic        staged_valid;
  logic [1:0]  staged_mode;
  logic [1:0]  staged_guard;
  logic [13:0] staged_timing;
  logic [11:0] staged_ffo;
  logic [7:0]  staged_ifo;
  logic [2:0]  publish_wait;
  logic        estimate_publish;
  logic        estimate_changed;
  logic        tmcc_changed;

  // Put clk_ref on the clk_dem and clk_cfg trees in test mode
  clock_mux u_dem_clock_mux (
    .clk_functional (clk_dem),
    .clk_test       (clk_ref),
    .test_mode      (test_mode),
    .clk_out        (clk_dem_tree)
  );

  clock_mux u_cfg_clock_mux (
    .clk_functional (clk_cfg),
    .clk_test       (clk_ref),
    .test_mode      (test_mode),
    .clk_out        (clk_cfg_tree)
  );

  // Generate the core reset on clk_ref, which always runs. The hold lets
  // clk_core run from the clk_ref leg for several edges inside the reset.
  reset_sync u_ref_reset_sync (
    .clk         (clk_ref),
    .reset_n_in  (core_rst_n),
    .reset_n_out (ref_rst_n)
  );

  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      reset_hold_count <= 4'd0;
      ref_reset <= 1'b1;
    end else if (reset_hold_count != RESET_HOLD_CYCLES) begin
      reset_hold_count <= reset_hold_count + 4'd1;
      ref_reset <= 1'b1;
    end else begin
      ref_reset <= 1'b0;
    end
  end

  // Switch the core clock
  clock_switch u_clock_switch (
    .clk_pll    (clk_pll),
    .clk_ref    (clk_ref),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .select_pll (select_pll),
    .clk_core   (clk_core),
    .pll_active (pll_active),
    .ref_active (ref_active)
  );

  // Bring the reset onto clk_core. In test mode core_rst_n clears the
  // synchronizer in place of ref_reset, which shifts scan data there.
  reset_mux u_core_reset_mux (
    .reset_n_functional (~ref_reset),
    .reset_n_test       (core_rst_n),
    .test_mode          (test_mode),
    .reset_n_out        (core_clear_n)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (core_clear_n),
    .reset_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk_core) begin
    reset <= ~core_rst_n_sync;
  end

  // Register the demodulator reset
  always_ff @(posedge clk_dem_tree) begin
    dem_reset <= ~dem_rst_n;
  end

  // Gate the search units. Both run during reset so that their state
  // clears, and both stop while frozen. The guard search runs three cycles
  // past the fall of guard_enable, so that it sees its clear.
  always_ff @(posedge clk_core) begin
    if (reset || guard_enable) begin
      guard_clock_hold <= 2'd3;
    end else if (guard_clock_hold != 2'd0) begin
      guard_clock_hold <= guard_clock_hold - 2'd1;
    end
  end

  assign guard_clock_enable = reset | (search_clock_open & (guard_enable | (guard_clock_hold != 2'd0)));
  assign frequency_clock_enable = reset | search_clock_open;

  clock_gate u_guard_clock_gate (
    .clk         (clk_core),
    .enable      (guard_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_guard)
  );

  clock_gate u_frequency_clock_gate (
    .clk         (clk_core),
    .enable      (frequency_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_frequency)
  );

  // Mark the cycles that follow a gated edge
  always_ff @(posedge clk_core) begin
    guard_ticked <= guard_clock_enable;
    frequency_ticked <= frequency_clock_enable;
  end

  // Take samples and bins through the FIFOs
  input_fifo #(.WIDTH(20)) u_sample_fifo (
    .write_clk    (clk_dem_tree),
    .write_reset  (dem_reset),
    .test_enable  (scan_en),
    .write_valid  (dem_sample_valid),
    .write_data   ({dem_sample_i, dem_sample_q}),
    .read_clk     (clk_core),
    .read_reset   (reset),
    .read_take    (sample_take),
    .read_valid   (sample_available),
    .read_data    (sample_word),
    .read_dropped (samples_dropped)
  );

  input_fifo #(.WIDTH(37)) u_bin_fifo (
    .write_clk    (clk_dem_tree),
    .write_reset  (dem_reset),
    .test_enable  (scan_en),
    .write_valid  (dem_bin_valid),
    .write_data   ({dem_bin_index, dem_bin_i, dem_bin_q}),
    .read_clk     (clk_core),
    .read_reset   (reset),
    .read_take    (bin_valid),
    .read_valid   (bin_valid),
    .read_data    (bin_word),
    .read_dropped (bins_dropped)
  );

  // Drain one sample every second cycle in every mode. The guard search
  // sees it only in cycles when its clock runs.
  assign sample_take = sample_available & ~sample_taken_last;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      sample_taken_last <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_taken_last <= sample_take;
      sample_valid <= sample_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample_take) begin
      sample_i <= sample_word[19:10];
      sample_q <= sample_word[9:0];
    end
  end

  // Keep a gated edge without a sample between two samples of the guard
  // search, also across a freeze, by remembering what its last edge took
  always_ff @(posedge clk_core) begin
    if (reset) begin
      guard_sample_last <= 1'b0;
    end else if (guard_clock_enable) begin
      guard_sample_last <= guard_sample_valid;
    end
  end

  assign guard_sample_valid = sample_valid & ~guard_sample_last;

  // Treat FFT size 3 as 2
  assign fft_mode = (fft_mode_field == 2'd3) ? 2'd2 : fft_mode_field;

  guard_search u_guard_search (
    .clk                 (clk_guard),
    .memory_clk          (clk_core),
    .memory_clock_enable (guard_clock_enable),
    .test_enable         (scan_en),
    .reset               (reset),
    .enable              (guard_enable),
    .sample_valid        (guard_sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .estimate_valid      (guard_estimate_valid),
    .estimate_strobe     (guard_estimate_strobe),
    .mode                (guard_mode),
    .guard               (guard_guard),
    .timing              (guard_timing),
    .ffo                 (guard_ffo)
  );

  bin_store u_bin_store (
    .clk               (clk_core),
    .reset             (reset),
    .test_enable       (scan_en),
    .fft_mode          (fft_mode),
    .bin_valid         (bin_valid),
    .bin_i             (bin_word[23:12]),
    .bin_q             (bin_word[11:0]),
    .bin_index         (bin_word[36:24]),
    .product_valid     (product_valid),
    .product_index     (product_index),
    .product_re        (product_re),
    .product_im        (product_im),
    .product_magnitude (product_magnitude),
    .product_last      (product_last),
    .product_ready     (product_ready)
  );

  class_table #(.CANDIDATES(CANDIDATES)) u_class_table (
    .clk            (clk_core),
    .reset          (reset),
    .test_enable    (scan_en),
    .fft_mode       (fft_mode),
    .host_write     (class_write),
    .host_address   (class_address),
    .host_data      (class_data),
    .host_mask      (class_mask),
    .product_valid  (product_valid),
    .product_index  (product_index),
    .product_re     (product_re),
    .product_last   (product_last),
    .product_ready  (product_ready),
    .search_offset  (search_offset),
    .window_valid   (window_valid),
    .window_offset  (window_offset),
    .window_rotate  (window_rotate),
    .window_classes (window_classes),
    .tmcc_offset    (frequency_ifo),
    .carrier_valid  (carrier_valid),
    .carrier_bit    (carrier_bit),
    .symbol_end     (symbol_end)
  );

  frequency_search #(.CANDIDATES(CANDIDATES)) u_frequency_search (
    .clk               (clk_frequency),
    .reset             (reset),
    .start             (search_start),
    .first_offset      (first_offset),
    .passes            (passes),
    .product_valid     (product_valid),
    .product_index     (product_index),
    .product_re        (product_re),
    .product_im        (product_im),
    .product_magnitude (product_magnitude),
    .product_last      (product_last),
    .product_ready     (product_ready),
    .window_valid      (window_valid),
    .window_offset     (window_offset),
    .window_rotate     (window_rotate),
    .window_classes    (window_classes),
    .search_offset     (search_offset),
    .busy              (frequency_busy),
    .done              (frequency_done),
    .done_strobe       (frequency_done_strobe),
    .ifo               (frequency_ifo),
    .metric            (frequency_metric)
  );

  tmcc_decoder u_tmcc_decoder (
    .clk           (clk_core),
    .reset         (reset),
    .enable        (tmcc_enable),
    .carrier_valid (carrier_valid),
    .carrier_bit   (carrier_bit),
    .symbol_end    (symbol_end),
    .frame_strobe  (frame_strobe),
    .info          (tmcc_info),
    .error         (tmcc_error),
    .sync          (tmcc_sync),
    .alarm         (tmcc_alarm),
    .frames        (tmcc_frames)
  );

  // Collect the estimate group. A strobe of a gated unit counts only in the
  // cycle after a gated edge, because it stays high while the gate is shut.
  assign estimate_event = guard_estimate_strobe & guard_ticked;
  assign offset_event = frequency_done_strobe & frequency_ticked;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      staged_valid <= 1'b0;
      staged_mode <= 2'd0;
      staged_guard <= 2'd0;
      staged_timing <= 14'd0;
      staged_ffo <= 12'd0;
      staged_ifo <= 8'd0;
    end else begin
      if (estimate_event) begin
        staged_valid <= guard_estimate_valid;
        staged_mode <= guard_mode;
        staged_guard <= guard_guard;
        staged_timing <= guard_timing;
        staged_ffo <= guard_ffo;
      end
      if (offset_event) begin
        staged_ifo <= frequency_ifo;
      end
    end
  end

  // Publish at most once in eight cycles, so that each toggle reaches the
  // demodulator's synchronizer on its own
  assign estimate_publish = estimate_pending & (publish_wait == 3'd0);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      estimate_pending <= 1'b0;
      publish_wait <= 3'd0;
    end else begin
      if (estimate_event || offset_event) begin
        estimate_pending <= 1'b1;
      end else if (estimate_publish) begin
        estimate_pending <= 1'b0;
      end

      if (estimate_publish) begin
        publish_wait <= PUBLISH_SPACING;
      end else if (publish_wait != 3'd0) begin
        publish_wait <= publish_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      dem_estimate_valid <= 1'b0;
      dem_mode <= 2'd0;
      dem_guard <= 2'd0;
      dem_timing <= 14'd0;
      dem_ffo <= 12'd0;
      dem_ifo <= 8'd0;
    end else if (estimate_publish) begin
      dem_estimate_valid <= staged_valid;
      dem_mode <= staged_mode;
      dem_guard <= staged_guard;
      dem_timing <= staged_timing;
      dem_ffo <= staged_ffo;
      dem_ifo <= staged_ifo;
    end
  end

  // Toggle each update one cycle after its group
  always_ff @(posedge clk_core) begin
    if (reset) begin
      estimate_changed <= 1'b0;
      dem_estimate_update <= 1'b0;
    end else begin
      estimate_changed <= estimate_publish;
      if (estimate_changed) begin
        dem_estimate_update <= ~dem_estimate_update;
      end
    end
  end

  // Collect the TMCC group
  always_ff @(posedge clk_core) begin
    if (reset) begin
      dem_tmcc_info <= 102'd0;
      dem_tmcc_error <= 1'b0;
      dem_tmcc_valid <= 1'b0;
      tmcc_changed <= 1'b0;
      dem_tmcc_update <= 1'b0;
      dem_lock <= 1'b0;
      dem_alarm <= 1'b0;
    end else begin
      if (frame_strobe) begin
        dem_tmcc_info <= tmcc_info;
        dem_tmcc_error <= tmcc_error;
        dem_tmcc_valid <= 1'b1;
      end
      tmcc_changed <= frame_strobe;
      if (tmcc_changed) begin
        dem_tmcc_update <= ~dem_tmcc_update;
      end
      dem_lock <= tmcc_sync;
      dem_alarm <= tmcc_alarm;
    end
  end

  // Registers, counters and the switch controller
  register_port u_register_port (
    .clk_cfg           (clk_cfg_tree),
    .clk_core          (clk_core),
    .clk_ref           (clk_ref),
    .reset             (reset),
    .ref_reset         (ref_reset),
    .core_rst_n        (core_rst_n),
    .axi_aresetn       (axi_aresetn),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .guard_enable      (guard_enable),
    .tmcc_enable       (tmcc_enable),
    .fft_mode          (fft_mode_field),
    .first_offset      (first_offset),
    .passes            (passes),
    .search_start      (search_start),
    .class_write       (class_write),
    .class_address     (class_address),
    .class_data        (class_data),
    .class_mask        (class_mask),
    .estimate_valid    (dem_estimate_valid),
    .estimate_mode     (dem_mode),
    .estimate_guard    (dem_guard),
    .estimate_timing   (dem_timing),
    .estimate_ffo      (dem_ffo),
    .estimate_ifo      (dem_ifo),
    .frequency_busy    (frequency_busy),
    .frequency_done    (frequency_done),
    .frequency_metric  (frequency_metric),
    .tmcc_sync         (dem_lock),
    .tmcc_valid        (dem_tmcc_valid),
    .tmcc_error        (dem_tmcc_error),
    .tmcc_alarm        (dem_alarm),
    .tmcc_frames       (tmcc_frames),
    .tmcc_info         (dem_tmcc_info),
    .bin_taken         (bin_valid),
    .bin_waiting       (bin_valid),
    .sample_taken      (sample_take),
    .sample_waiting    (sample_available),
    .samples_dropped   (samples_dropped),
    .bins_dropped      (bins_dropped),
    .dem_slow_ack      (dem_slow_ack),
    .pll_active        (pll_active),
    .ref_active        (ref_active),
    .select_pll        (select_pll),
    .search_clock_open (search_clock_open),
    .dem_slow_request  (dem_slow_request)
  );

  // Leave the scan outputs to the chain stitching
  assign scan_out = 8'd0;

endmodule
