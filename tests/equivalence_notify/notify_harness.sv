// Register port equivalence harness

module notify_harness (
  input  logic         clk_cfg,
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         reset,
  input  logic         ref_reset,
  input  logic         core_rst_n,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rready,
  input  logic         estimate_valid,
  input  logic [1:0]   estimate_mode,
  input  logic [1:0]   estimate_guard,
  input  logic [13:0]  estimate_timing,
  input  logic [11:0]  estimate_ffo,
  input  logic [7:0]   estimate_ifo,
  input  logic         frequency_busy,
  input  logic         frequency_done,
  input  logic [31:0]  frequency_metric,
  input  logic         tmcc_sync,
  input  logic         tmcc_valid,
  input  logic         tmcc_error,
  input  logic         tmcc_alarm,
  input  logic [7:0]   tmcc_frames,
  input  logic [101:0] tmcc_info,
  input  logic         bin_taken,
  input  logic         bin_waiting,
  input  logic         sample_taken,
  input  logic         sample_waiting,
  input  logic [3:0]   samples_dropped,
  input  logic [3:0]   bins_dropped,
  input  logic         dem_slow_ack,
  input  logic         pll_active,
  input  logic         ref_active
);

  logic       mismatch;
  logic [1:0] original_access;
  logic [1:0] mutated_access;
  logic       original_class_load;
  logic       mutated_class_load;

  // Compare the original and the mutated register port. The miter flags any difference in an
  // output or in a register other than request_write and write_captured, and gives the register
  // file's write and read strobes and its class-word load enable of each copy.
  notify_miter u_miter (
    .in_clk_cfg (clk_cfg), .in_clk_core (clk_core), .in_clk_ref (clk_ref), .in_reset (reset),
    .in_ref_reset (ref_reset), .in_core_rst_n (core_rst_n), .in_axi_aresetn (axi_aresetn),
    .in_axi_awvalid (axi_awvalid), .in_axi_awaddr (axi_awaddr), .in_axi_wvalid (axi_wvalid),
    .in_axi_wdata (axi_wdata), .in_axi_wstrb (axi_wstrb), .in_axi_bready (axi_bready),
    .in_axi_arvalid (axi_arvalid), .in_axi_araddr (axi_araddr), .in_axi_rready (axi_rready),
    .in_estimate_valid (estimate_valid), .in_estimate_mode (estimate_mode), .in_estimate_guard (estimate_guard),
    .in_estimate_timing (estimate_timing), .in_estimate_ffo (estimate_ffo), .in_estimate_ifo (estimate_ifo),
    .in_frequency_busy (frequency_busy), .in_frequency_done (frequency_done),
    .in_frequency_metric (frequency_metric), .in_tmcc_sync (tmcc_sync), .in_tmcc_valid (tmcc_valid),
    .in_tmcc_error (tmcc_error), .in_tmcc_alarm (tmcc_alarm), .in_tmcc_frames (tmcc_frames),
    .in_tmcc_info (tmcc_info), .in_bin_taken (bin_taken), .in_bin_waiting (bin_waiting),
    .in_sample_taken (sample_taken), .in_sample_waiting (sample_waiting),
    .in_samples_dropped (samples_dropped), .in_bins_dropped (bins_dropped),
    .in_dem_slow_ack (dem_slow_ack), .in_pll_active (pll_active), .in_ref_active (ref_active),
    .trigger (mismatch),
    .original_perform_write (original_access[1]), .original_perform_read (original_access[0]),
    .original_class_load (original_class_load),
    .mutated_perform_write (mutated_access[1]), .mutated_perform_read (mutated_access[0]),
    .mutated_class_load (mutated_class_load)
  );

  // Follow clk_core and core_rst_n on the proof's own time steps
  logic first_step = 1'b1;
  logic core_clock_last = 1'b0;
  logic reset_last = 1'b0;
  logic pin_reset_since_edge = 1'b0;
  logic reset_edge_due = 1'b0;
  logic core_edge;

  assign core_edge = clk_core & ~core_clock_last;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_clock_last <= clk_core;
    reset_last <= reset;
    if (core_edge) begin
      pin_reset_since_edge <= ~core_rst_n;
      reset_edge_due <= pin_reset_since_edge;
    end else if (!core_rst_n) begin
      pin_reset_since_edge <= 1'b1;
    end
  end

  always @* begin
    // the block starts in a core_rst_n pulse
    if (first_step) begin
      assume (!core_rst_n);
    end

    // core_rst_n stops clk_core at once
    if (!core_rst_n) begin
      assume (!core_edge);
    end

    // the core reset is a register on clk_core
    if (!first_step && !core_edge) begin
      assume (reset == reset_last);
    end

    // it rises on the first clk_core edge after core_rst_n and is still high after the next one
    if (core_edge && (pin_reset_since_edge || reset_edge_due)) begin
      assume (reset);
    end

    // core_rst_n is its only source
    if (core_edge && !pin_reset_since_edge && !reset_last) begin
      assume (!reset);
    end

`ifdef REGISTERS
    // the first step, proved on its own, holds here
    assume (reset || original_access == mutated_access);
    assume (original_class_load == mutated_class_load);

    // every output and every other register of the two copies is equal
    assert (!mismatch);
`else
    // outside the core reset, the register file of each copy makes the same accesses
    assert (reset || original_access == mutated_access);
    assert (original_class_load == mutated_class_load);
`endif
  end

endmodule
