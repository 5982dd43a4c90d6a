// Register port

module register_port (
  // clocks and resets
  input  logic         clk_cfg,
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         reset,
  input  logic         ref_reset,
  input  logic         core_rst_n,
  input  logic         axi_aresetn,

  // AXI4-Lite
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

  // control fields
  output logic         guard_enable,
  output logic         tmcc_enable,
  output logic [1:0]   fft_mode,
  output logic [7:0]   first_offset,
  output logic [3:0]   passes,
  output logic         search_start,
  output logic         class_write,
  output logic [8:0]   class_address,
  output logic [31:0]  class_data,
  output logic [3:0]   class_mask,

  // status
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

  // counter events
  input  logic         bin_taken,
  input  logic         bin_waiting,
  input  logic         sample_taken,
  input  logic         sample_waiting,
  input  logic [3:0]   samples_dropped,
  input  logic [3:0]   bins_dropped,

  // clock switch
  input  logic         dem_slow_ack,
  input  logic         pll_active,
  input  logic         ref_active,
  output logic         select_pll,
  output logic         search_clock_open,
  output logic         dem_slow_request
);

  logic        cfg_rst_n;
  logic        cfg_reset;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        request_pll;
  logic [1:0]  switch_state;
  logic        switch_ready;
  logic        accepting;

  // Bring the core reset to clk_cfg
  reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .reset_n_in  (core_rst_n),
    .reset_n_out (cfg_rst_n)
  );

  assign cfg_reset = ~cfg_rst_n;

  axi_slave u_axi_slave (
    .clk             (clk_cfg),
    .axi_aresetn     (axi_aresetn),
    .core_reset      (cfg_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .request_pll     (request_pll),
    .switch_state    (switch_state),
    .switch_ready    (switch_ready)
  );

  register_file u_register_file (
    .clk              (clk_core),
    .reset            (reset),
    .accepting        (accepting),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .guard_enable     (guard_enable),
    .tmcc_enable      (tmcc_enable),
    .fft_mode         (fft_mode),
    .first_offset     (first_offset),
    .passes           (passes),
    .search_start     (search_start),
    .class_write      (class_write),
    .class_address    (class_address),
    .class_data       (class_data),
    .class_mask       (class_mask),
    .estimate_valid   (estimate_valid),
    .estimate_mode    (estimate_mode),
    .estimate_guard   (estimate_guard),
    .estimate_timing  (estimate_timing),
    .estimate_ffo     (estimate_ffo),
    .estimate_ifo     (estimate_ifo),
    .frequency_busy   (frequency_busy),
    .frequency_done   (frequency_done),
    .frequency_metric (frequency_metric),
    .tmcc_sync        (tmcc_sync),
    .tmcc_valid       (tmcc_valid),
    .tmcc_error       (tmcc_error),
    .tmcc_alarm       (tmcc_alarm),
    .tmcc_frames      (tmcc_frames),
    .tmcc_info        (tmcc_info),
    .bin_taken        (bin_taken),
    .bin_waiting      (bin_waiting),
    .sample_taken     (sample_taken),
    .sample_waiting   (sample_waiting),
    .samples_dropped  (samples_dropped),
    .bins_dropped     (bins_dropped)
  );

  switch_controller u_switch_controller (
    .clk               (clk_core),
    .reset             (reset),
    .clk_ref           (clk_ref),
    .ref_reset         (ref_reset),
    .request_pll       (request_pll),
    .cfg_in_reset      (cfg_reset),
    .dem_slow_ack      (dem_slow_ack),
    .pll_active        (pll_active),
    .ref_active        (ref_active),
    .switch_state      (switch_state),
    .accepting         (accepting),
    .switch_ready      (switch_ready),
    .select_pll        (select_pll),
    .search_clock_open (search_clock_open),
    .dem_slow_request  (dem_slow_request)
  );

endmodule
