// Demodulator model

module demod_source (
  input  logic        clk_dem,
  input  logic        dem_rst_n,
  input  logic        slow_request,
  input  longint      pll_cycles,
  output logic        dem_slow_ack,
  output logic        dem_sample_valid,
  output logic [9:0]  dem_sample_i,
  output logic [9:0]  dem_sample_q,
  output logic        dem_bin_valid,
  output logic [11:0] dem_bin_i,
  output logic [11:0] dem_bin_q,
  output logic [12:0] dem_bin_index
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SAMPLE_WORDS = 65536;
  localparam int BIN_WORDS = 65536;
  localparam int TMCC_WORDS = 4096;
  localparam int BASE_SYMBOLS = 8;
  localparam int SLOW_SPACING = 8;

  // stimulus memories
  logic [19:0] sample_memory [SAMPLE_WORDS];
  logic [23:0] bin_memory [BIN_WORDS];
  logic [3:0]  tmcc_memory [TMCC_WORDS];
  bit          tmcc_carrier [8192];

  // controls set by the test
  bit     sample_enable;
  bit     sample_wrap;
  int     sample_length;
  bit     bin_enable;
  int     fft_size;
  bit     overrun;
  bit     pause_request;
  bit     halt;
  int     tmcc_length;
  bit     tmcc_overlay;
  int     ack_delay_max;
  bit     ack_manual;

  // state seen by the test, with an event on every change that a test waits for
  event   progress;
  int     sample_pointer;
  int     bin_pointer;
  int     symbol_count;
  int     base_origin;
  int     tmcc_symbol;
  bit     bins_paused;
  longint samples_offered;
  longint bins_offered;
  longint frame_end_cycles [$];
  realtime last_symbol_starts [$];

  // request synchronizer and acknowledge delay
  bit     request_meta;
  bit     request_sync;
  int     ack_countdown;
  int     sample_gap;
  int     bin_gap;
  bit     sample_phase;
  bit     paused_before;
  int     symbols_before;
  bit     bin_before;
  bit     samples_before;

  initial begin
    sample_enable = 0;
    sample_wrap = 0;
    sample_length = 0;
    bin_enable = 0;
    fft_size = 2048;
    overrun = 0;
    pause_request = 0;
    halt = 0;
    tmcc_length = 0;
    tmcc_overlay = 0;
    ack_delay_max = 4;
    ack_manual = 0;
    sample_pointer = 0;
    bin_pointer = 0;
    symbol_count = 0;
    base_origin = 0;
    tmcc_symbol = 0;
    bins_paused = 1;
    samples_offered = 0;
    bins_offered = 0;
    request_meta = 0;
    request_sync = 0;
    ack_countdown = 0;
    sample_gap = SLOW_SPACING;
    bin_gap = SLOW_SPACING;
    sample_phase = 0;
    paused_before = 1;
    symbols_before = 0;
    bin_before = 0;
    samples_before = 0;
    dem_slow_ack = 0;
    dem_sample_valid = 0;
    dem_sample_i = '0;
    dem_sample_q = '0;
    dem_bin_valid = 0;
    dem_bin_i = '0;
    dem_bin_q = '0;
    dem_bin_index = '0;
    for (int k = 0; k < 8192; k++) begin
      tmcc_carrier[k] = 0;
    end
  end

  task automatic load_samples(input string path, input int length);
    $readmemh(path, sample_memory, 0, length - 1);
    sample_length = length;
    sample_pointer = 0;
  endtask

  task automatic load_bins(input string path, input int size);
    $readmemh(path, bin_memory, 0, BASE_SYMBOLS * size - 1);
    fft_size = size;
    bin_pointer = 0;
  endtask

  // Load a TMCC sequence behind a lead-in of the given length, which the test fills
  task automatic load_tmcc(input string path, input int symbols, input int lead);
    $readmemh(path, tmcc_memory, lead, lead + symbols - 1);
    tmcc_length = lead + symbols;
  endtask

  // Present words on the falling edge, half a cycle before the design takes them
  always @(negedge clk_dem) begin
    paused_before = bins_paused;
    symbols_before = symbol_count;
    bin_before = dem_bin_valid;
    samples_before = (sample_pointer < sample_length);

    // acknowledge the slow request, unless the test drives the acknowledge itself
    request_sync = request_meta;
    request_meta = (slow_request === 1'b1);
    if (ack_manual) begin
      ack_countdown = 0;
    end else if (request_sync != dem_slow_ack) begin
      if (ack_countdown == 0) begin
        dem_slow_ack = request_sync;
        ack_countdown = $urandom_range(ack_delay_max, 0);
      end else begin
        ack_countdown--;
      end
    end else begin
      ack_countdown = $urandom_range(ack_delay_max, 0);
    end

    // samples, one every second cycle or one every eight while slow
    dem_sample_valid = 0;
    sample_phase = !sample_phase;
    if (sample_gap < SLOW_SPACING) begin
      sample_gap++;
    end
    if (sample_enable && sample_pointer < sample_length) begin
      if ((dem_slow_ack && !overrun) ? (sample_gap >= SLOW_SPACING) : sample_phase) begin
        dem_sample_valid = 1;
        {dem_sample_i, dem_sample_q} = sample_memory[sample_pointer];
        sample_gap = 0;
        if (dem_rst_n) begin
          samples_offered++;
        end
        sample_pointer++;
        if (sample_wrap && sample_pointer == sample_length) begin
          sample_pointer = 0;
        end
      end
    end

    // bins, one a cycle or one every eight while slow
    dem_bin_valid = 0;
    if (bin_gap < SLOW_SPACING) begin
      bin_gap++;
    end
    if (halt && !bins_paused) begin
      bins_paused = 1;
      bin_pointer = 0;
    end
    if (bins_paused && bin_enable && !pause_request && !halt) begin
      bins_paused = 0;
    end
    if (!bins_paused && ((dem_slow_ack && !overrun) ? (bin_gap >= SLOW_SPACING) : 1'b1)) begin
      logic [23:0] word;
      word = bin_memory[((symbol_count - base_origin) % BASE_SYMBOLS) * fft_size + bin_pointer];
      if (tmcc_overlay && tmcc_carrier[bin_pointer] && tmcc_symbol < tmcc_length && tmcc_memory[tmcc_symbol][0]) begin
        word = {12'(-$signed(word[23:12])), 12'(-$signed(word[11:0]))};
      end
      if (bin_pointer == 0 && tmcc_overlay && tmcc_symbol < tmcc_length && tmcc_memory[tmcc_symbol][1]) begin
        last_symbol_starts.push_back($realtime);
      end
      dem_bin_valid = 1;
      {dem_bin_i, dem_bin_q} = word;
      dem_bin_index = 13'(bin_pointer);
      bin_gap = 0;
      if (dem_rst_n) begin
        bins_offered++;
      end
      bin_pointer++;
      if (bin_pointer == fft_size) begin
        bin_pointer = 0;
        symbol_count++;
        if (tmcc_overlay && tmcc_symbol < tmcc_length) begin
          if (tmcc_memory[tmcc_symbol][1]) begin
            frame_end_cycles.push_back(pll_cycles);
          end
          tmcc_symbol++;
        end
        if (pause_request || !bin_enable) begin
          bins_paused = 1;
        end
      end
    end

    // wake the tests that wait for a symbol, a pause, a first bin or the last sample
    if (symbol_count != symbols_before || bins_paused != paused_before || (dem_bin_valid && !bin_before) ||
        (samples_before && sample_pointer >= sample_length)) begin
      -> progress;
    end
  end

endmodule
