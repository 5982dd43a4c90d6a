// Scan shift through every chain

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD_NS = 83.333;
  localparam realtime DRIVE_NS = 10.0;
  localparam realtime STROBE_NS = 75.0;
  localparam int EXTRA_CYCLES = 256;

  logic clk_ref;
  logic clk_pll;
  logic clk_cfg;
  logic clk_dem;
  logic core_rst_n;
  logic dem_rst_n;
  logic axi_aresetn;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic         dem_sample_valid;
  logic [9:0]   dem_sample_i;
  logic [9:0]   dem_sample_q;
  logic         dem_bin_valid;
  logic [11:0]  dem_bin_i;
  logic [11:0]  dem_bin_q;
  logic [12:0]  dem_bin_index;
  logic         dem_slow_ack;
  logic [1:0]   dem_mode;
  logic [1:0]   dem_guard;
  logic [13:0]  dem_timing;
  logic [11:0]  dem_ffo;
  logic [7:0]   dem_ifo;
  logic         dem_estimate_valid;
  logic         dem_estimate_update;
  logic [101:0] dem_tmcc_info;
  logic         dem_tmcc_error;
  logic         dem_tmcc_valid;
  logic         dem_tmcc_update;
  logic         dem_lock;
  logic         dem_alarm;
  logic         dem_slow_request;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  panpipe_acq dut (
    .clk_pll             (clk_pll),
    .clk_cfg             (clk_cfg),
    .clk_ref             (clk_ref),
    .clk_dem             (clk_dem),
    .core_rst_n          (core_rst_n),
    .dem_rst_n           (dem_rst_n),
    .axi_aresetn         (axi_aresetn),
    .dem_sample_valid    (dem_sample_valid),
    .dem_sample_i        (dem_sample_i),
    .dem_sample_q        (dem_sample_q),
    .dem_bin_valid       (dem_bin_valid),
    .dem_bin_i           (dem_bin_i),
    .dem_bin_q           (dem_bin_q),
    .dem_bin_index       (dem_bin_index),
    .dem_slow_ack        (dem_slow_ack),
    .dem_mode            (dem_mode),
    .dem_guard           (dem_guard),
    .dem_timing          (dem_timing),
    .dem_ffo             (dem_ffo),
    .dem_ifo             (dem_ifo),
    .dem_estimate_valid  (dem_estimate_valid),
    .dem_estimate_update (dem_estimate_update),
    .dem_tmcc_info       (dem_tmcc_info),
    .dem_tmcc_error      (dem_tmcc_error),
    .dem_tmcc_valid      (dem_tmcc_valid),
    .dem_tmcc_update     (dem_tmcc_update),
    .dem_lock            (dem_lock),
    .dem_alarm           (dem_alarm),
    .dem_slow_request    (dem_slow_request),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Shift cycles of each chain, one plusarg each
  int lengths [CHAINS];
  int longest;

  // Bits seen at each output, kept to tell how long a failing chain behaves
  logic seen [CHAINS][$];

  function automatic int count_seen(input int chain, input int from, input logic value);
    int count;
    count = 0;
    for (int cycle = from; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] === value) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int matching_length(input int chain);
    for (int length = 0; length < seen[chain].size() - EXTRA_CYCLES; length++) begin
      bit same;
      same = 1;
      for (int cycle = length; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== pattern_bit(chain, cycle - length)) begin
          same = 0;
          break;
        end
      end
      if (same) begin
        return length;
      end
    end
    return -1;
  endfunction

  // Pattern bits, one per chain and shift cycle
  function automatic logic pattern_bit(input int chain, input int cycle);
    int word;
    word = (cycle * 1103515245 + chain * 12345 + (cycle >> 3) * 7919) >>> 5;
    return logic'(word[0] ^ word[3] ^ (cycle % (chain + 3) == 0));
  endfunction

  initial begin
    int cycles;
    int passed;
    int failed;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    $timeformat(-9, 3, " ns", 14);
    passed = 0;
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        lengths[chain] = -1;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;

    // Hold every functional clock low and every reset inactive, so that only clk_ref shifts
    clk_ref = 0;
    clk_pll = 0;
    clk_cfg = 0;
    clk_dem = 0;
    core_rst_n = 1;
    dem_rst_n = 1;
    axi_aresetn = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    dem_sample_valid = 0;
    dem_sample_i = '0;
    dem_sample_q = '0;
    dem_bin_valid = 0;
    dem_bin_i = '0;
    dem_bin_q = '0;
    dem_bin_index = '0;
    dem_slow_ack = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    $display("%t scan shift: %0d cycles of %0.3f ns on clk_ref, longest chain %0d", $realtime, cycles,
             SHIFT_PERIOD_NS, longest);

    // Let test_mode settle in the clock gates before the first edge
    #(SHIFT_PERIOD_NS);

    // Drive after each rising edge and strobe before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_ref = 1;
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SHIFT_PERIOD_NS / 2.0 - DRIVE_NS);
      clk_ref = 0;
      #(STROBE_NS - SHIFT_PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (lengths[chain] >= 0 && cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, cycle - lengths[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      #(SHIFT_PERIOD_NS - STROBE_NS);
      if (cycle % 500 == 499) begin
        $display("%t %0d cycles shifted", $realtime, cycle + 1);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) begin
        failed++;
        $display("FAIL chain %0d: no shift cycles given", chain);
      end else if (mismatches[chain] == 0 && compared[chain] >= EXTRA_CYCLES) begin
        passed++;
        $display("pass chain %0d: %0d shift cycles, %0d bits out as shifted in", chain, lengths[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d shift cycles, %0d of %0d bits wrong, the first at cycle %0d", chain, lengths[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
        if (matching_length(chain) >= 0) begin
          $display("     chain %0d shifts as a chain of %0d cycles", chain, matching_length(chain));
        end else begin
          $display("     chain %0d matches no length: after cycle %0d its output was %0d times 1 and %0d times unknown",
                   chain, lengths[chain], count_seen(chain, lengths[chain], 1'b1), count_seen(chain, lengths[chain], 1'bx));
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
