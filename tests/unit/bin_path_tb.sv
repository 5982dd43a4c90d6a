// Bin path unit testbench

module bin_path_tb;

  parameter int CANDIDATES = 32;

  localparam int WINDOW_BITS = ((CANDIDATES + 14) / 16 + 1) * 32;
  localparam int TIMEOUT_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [1:0]  fft_mode = 2'd0;
  logic        bin_valid = 1'b0;
  logic [11:0] bin_i = 12'd0;
  logic [11:0] bin_q = 12'd0;
  logic [12:0] bin_index = 13'd0;
  logic        host_write = 1'b0;
  logic [8:0]  host_address = 9'd0;
  logic [31:0] host_data = 32'd0;
  logic [3:0]  host_mask = 4'd0;
  logic        start = 1'b0;
  logic signed [7:0] first_offset = 8'sd0;
  logic [3:0]  passes = 4'd0;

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
  logic [WINDOW_BITS - 1:0] window_classes;
  logic        carrier_valid;
  logic        carrier_bit;
  logic        symbol_end;
  logic        busy;
  logic        done;
  logic        done_strobe;
  logic signed [7:0] ifo;
  logic [31:0] metric;

  // units as the top connects them
  bin_store u_bin_store (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .fft_mode          (fft_mode),
    .bin_valid         (bin_valid),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .bin_index         (bin_index),
    .product_valid     (product_valid),
    .product_index     (product_index),
    .product_re        (product_re),
    .product_im        (product_im),
    .product_magnitude (product_magnitude),
    .product_last      (product_last),
    .product_ready     (product_ready)
  );

  class_table #(
    .CANDIDATES (CANDIDATES)
  ) u_class_table (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .fft_mode       (fft_mode),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_data      (host_data),
    .host_mask      (host_mask),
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
    .tmcc_offset    (ifo),
    .carrier_valid  (carrier_valid),
    .carrier_bit    (carrier_bit),
    .symbol_end     (symbol_end)
  );

  frequency_search #(
    .CANDIDATES (CANDIDATES)
  ) u_frequency_search (
    .clk               (search_clk),
    .reset             (reset),
    .start             (start),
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
    .busy              (busy),
    .done              (done),
    .done_strobe       (done_strobe),
    .ifo               (ifo),
    .metric            (metric)
  );

  always #5 clk = ~clk;

  // stop the search's clock as monitor does; the gate changes only while clk is low
  logic        search_gate = 1'b1;
  logic        search_clk;

  assign search_clk = clk & search_gate;

  // expected results
  logic [47:0] expected_products [$];
  logic [1:0]  expected_carriers [$];
  logic [39:0] expected_searches [$];
  string       case_folder;
  int          errors = 0;
  int          products_seen = 0;
  int          carriers_seen = 0;
  int          ends_seen = 0;
  int          searches_seen = 0;
  int          cycle = 0;
  int          last_bin_cycle = 0;
  int          last_product_cycle = 0;
  int          stimulus_done = 0;
  int          host_wait_cycles = 0;
  int          read_cycles = 0;

  function automatic int open_case(string name, string mode);
    int handle;
    handle = $fopen({case_folder, "/", name}, mode);
    if (handle == 0) begin
      $fatal(1, "bin_path_tb: cannot open %s/%s", case_folder, name);
    end
    return handle;
  endfunction

  // read the model's results
  task automatic load_expected();
    int    handle;
    string line;
    string kind;
    int    fields;
    int    index;
    int    magnitude;
    int    bit_value;
    logic [63:0] packed_word;
    handle = open_case("products.txt", "r");
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%s %h", kind, packed_word);
      if (kind == "p" && fields == 2) begin
        expected_products.push_back({packed_word[41:0], 6'd0});
      end
    end
    $fclose(handle);
    handle = open_case("carriers.txt", "r");
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%s %h", kind, bit_value);
      if (kind == "c" && fields == 2) begin
        expected_carriers.push_back({1'b0, 1'(bit_value)});
      end else if (kind == "e") begin
        expected_carriers.push_back(2'b10);
      end
    end
    $fclose(handle);
    handle = open_case("searches.txt", "r");
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%s %h %h", kind, index, magnitude);
      if (kind == "r" && fields == 3) begin
        expected_searches.push_back({8'(index), 32'(magnitude)});
      end
    end
    $fclose(handle);
    $display("bin_path_tb: %0d products, %0d carrier events and %0d searches expected",
             expected_products.size(), expected_carriers.size(), expected_searches.size());
  endtask

  // drive the stimulus, one line per cycle
  task automatic run_stimulus();
    int    handle;
    string line;
    string op;
    int    fields;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    f;
    handle = open_case("stimulus.txt", "r");
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%s %h %h %h %h %h %h", op, a, b, c, d, e, f);
      if (op == "candidates") begin
        fields = $sscanf(line, "%s %d", op, a);
        if (a != CANDIDATES) begin
          $fatal(1, "bin_path_tb: case is for CANDIDATES = %0d, build has %0d", a, CANDIDATES);
        end
      end else if (op == "m") begin
        fft_mode = 2'(a);
      end else if (op == "g") begin
        search_gate = 1'(a);
        $display("bin_path_tb: search clock %s at cycle %0d", (a != 0) ? "on" : "off", cycle);
      end else if (op == "w") begin
        host_write = 1'b1;
        host_address = 9'(a);
        host_data = 32'(b);
        host_mask = 4'(c);
        @(negedge clk);
        host_write = 1'b0;
      end else if (op == "b" || op == "bw") begin
        bin_valid = 1'b1;
        bin_index = 13'(a);
        bin_i = 12'(b);
        bin_q = 12'(c);
        if (op == "bw") begin
          host_write = 1'b1;
          host_address = 9'(d);
          host_data = 32'(e);
          host_mask = 4'(f);
        end
        @(negedge clk);
        bin_valid = 1'b0;
        host_write = 1'b0;
      end else if (op == "i") begin
        repeat (a) @(negedge clk);
      end else if (op == "s") begin
        start = 1'b1;
        first_offset = 8'(a);
        passes = 4'(b);
        @(negedge clk);
        start = 1'b0;
      end
    end
    $fclose(handle);
  endtask

  // compare every product
  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
    end
    if (!reset && bin_valid && bin_index == ((fft_mode == 2'd0) ? 13'd2047 : ((fft_mode == 2'd1) ? 13'd4095 : 13'd8191))) begin
      last_bin_cycle <= cycle;
    end
    if (!reset && product_valid) begin
      logic [47:0] want;
      if (expected_products.size() == 0) begin
        errors++;
        $error("bin_path_tb: product %0d (index %0d) beyond the expected ones", products_seen, product_index);
      end else begin
        want = expected_products.pop_front();
        if (product_index != want[47:35] || product_last != want[34] || product_ready != want[33]
            || (product_ready && (product_re != want[32:24] || product_im != want[23:15]
                                  || product_magnitude != want[14:6]))) begin
          errors++;
          if (errors < 20) begin
            $error("bin_path_tb: product %0d got index %0d last %0d ready %0d re %0d im %0d magnitude %0d, want index %0d last %0d ready %0d re %0d im %0d magnitude %0d",
                   products_seen, product_index, product_last, product_ready, product_re, product_im,
                   product_magnitude, want[47:35], want[34], want[33], $signed(want[32:24]),
                   $signed(want[23:15]), want[14:6]);
          end
        end
      end
      products_seen++;
      if (product_last) begin
        last_product_cycle <= cycle;
        if (cycle - last_bin_cycle != 9) begin
          errors++;
          $error("bin_path_tb: last product %0d cycles after its bin, want 9", cycle - last_bin_cycle);
        end
      end
    end
  end

  // count host writes held behind a read
  always @(posedge clk) begin
    if (!reset && u_class_table.host_waiting) begin
      host_wait_cycles++;
    end
    if (!reset && u_class_table.read_now) begin
      read_cycles++;
    end
  end

  // compare the carrier stream, symbol ends first
  always @(posedge clk) begin
    if (!reset && symbol_end) begin
      if (expected_carriers.size() == 0 || expected_carriers[0] != 2'b10) begin
        errors++;
        $error("bin_path_tb: unexpected symbol_end after %0d carriers", carriers_seen);
      end else begin
        void'(expected_carriers.pop_front());
      end
      ends_seen++;
      if (cycle - last_bin_cycle != 12) begin
        errors++;
        $error("bin_path_tb: symbol_end %0d cycles after bin N-1, want 12", cycle - last_bin_cycle);
      end
    end
    if (!reset && carrier_valid) begin
      if (expected_carriers.size() == 0 || expected_carriers[0] != {1'b0, carrier_bit}) begin
        errors++;
        if (errors < 20) begin
          $error("bin_path_tb: carrier %0d bit %0d not expected", carriers_seen, carrier_bit);
        end
      end
      if (expected_carriers.size() != 0) begin
        void'(expected_carriers.pop_front());
      end
      carriers_seen++;
    end
  end

  // compare each search result
  always @(posedge clk) begin
    if (!reset && done_strobe) begin
      if (expected_searches.size() == 0) begin
        errors++;
        $error("bin_path_tb: search result ifo %0d metric %0d not expected", ifo, metric);
      end else begin
        logic [39:0] want;
        want = expected_searches.pop_front();
        $display("bin_path_tb: search done, ifo %0d metric %0d (model %0d, %0d), %0d cycles after the last product",
                 ifo, metric, $signed(want[39:32]), want[31:0], cycle - last_product_cycle);
        if (ifo != want[39:32] || metric != want[31:0]) begin
          errors++;
          $error("bin_path_tb: search result differs from the model");
        end
        if (cycle - last_product_cycle != CANDIDATES + 9) begin
          errors++;
          $error("bin_path_tb: done %0d cycles after the last product, want %0d",
                 cycle - last_product_cycle, CANDIDATES + 9);
        end
        if (busy || !done) begin
          errors++;
          $error("bin_path_tb: busy %0d done %0d with done_strobe", busy, done);
        end
      end
      searches_seen++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "bin_path_tb: give +case=FOLDER");
    end
    $display("bin_path_tb: case %s, CANDIDATES = %0d", case_folder, CANDIDATES);
    load_expected();
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // no control output may be unknown once reset is over
    if ($isunknown({product_valid, window_valid, carrier_valid, symbol_end, busy, done, done_strobe,
                    ifo, metric, search_offset})) begin
      errors++;
      $error("bin_path_tb: control output unknown after reset");
    end
    fork
      begin
        run_stimulus();
        stimulus_done = 1;
      end
      begin
        repeat (TIMEOUT_CYCLES) @(negedge clk);
        $fatal(1, "bin_path_tb: timed out after %0d cycles", TIMEOUT_CYCLES);
      end
    join_any
    repeat (16) @(negedge clk);
    $display("bin_path_tb: %0d products, %0d carriers, %0d symbol ends, %0d searches seen",
             products_seen, carriers_seen, ends_seen, searches_seen);
    $display("bin_path_tb: %0d class reads, %0d cycles in which a host write waited",
             read_cycles, host_wait_cycles);
    if (expected_products.size() != 0 || expected_carriers.size() != 0 || expected_searches.size() != 0) begin
      errors++;
      $error("bin_path_tb: %0d products, %0d carrier events and %0d searches missing",
             expected_products.size(), expected_carriers.size(), expected_searches.size());
    end
    if (errors != 0) begin
      $fatal(1, "bin_path_tb: FAIL, %0d errors", errors);
    end
    $display("bin_path_tb: PASS");
    $finish;
  end

endmodule
