// Demodulator model with the standby rate

module standby_demodulator (
  input  logic        clk_dem,
  input  logic        dem_rst_n,
  input  logic        slow_request,
  input  logic        enable,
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

  localparam int SLOW_SPACING = 8;
  localparam int BINS_PER_SYMBOL = 2048;
  localparam int ACK_DELAY_MAX = 3;

  // counts read by the test
  longint samples_offered;
  longint bins_offered;
  longint slow_violations;
  bit     slow;

  bit     request_meta;
  bit     request_seen;
  int     ack_wait;
  int     sample_gap;
  int     bin_gap;
  bit     sample_phase;
  int     bin_index;

  initial begin
    samples_offered = 0;
    bins_offered = 0;
    slow_violations = 0;
    slow = 1;
    request_meta = 0;
    request_seen = 0;
    ack_wait = 0;
    sample_gap = SLOW_SPACING;
    bin_gap = SLOW_SPACING;
    sample_phase = 0;
    bin_index = 0;
    dem_slow_ack = 0;
    dem_sample_valid = 0;
    dem_sample_i = '0;
    dem_sample_q = '0;
    dem_bin_valid = 0;
    dem_bin_i = '0;
    dem_bin_q = '0;
    dem_bin_index = '0;
  end

  // Drive a little after each clk_dem edge
  always begin
    @(posedge clk_dem);
    #1.0;

    // Slow down before the acknowledge rises, and speed up only after it falls
    request_seen = request_meta;
    request_meta = (slow_request !== 1'b0);
    if (request_seen && !dem_slow_ack) begin
      slow = 1;
      if (ack_wait >= SLOW_SPACING) begin
        dem_slow_ack = 1;
        ack_wait = 0;
      end else begin
        ack_wait++;
      end
    end else if (!request_seen && dem_slow_ack) begin
      if (ack_wait >= int'($urandom_range(ACK_DELAY_MAX, 0))) begin
        dem_slow_ack = 0;
        ack_wait = 0;
      end else begin
        ack_wait++;
      end
    end else if (!request_seen && !dem_slow_ack) begin
      slow = 0;
      ack_wait = 0;
    end else begin
      ack_wait = 0;
    end

    // Present a sample every second cycle, or one in eight while slow
    dem_sample_valid = 0;
    sample_phase = !sample_phase;
    if (sample_gap < SLOW_SPACING) begin
      sample_gap++;
    end
    if (enable && dem_rst_n && (slow ? (sample_gap >= SLOW_SPACING) : sample_phase)) begin
      dem_sample_valid = 1;
      dem_sample_i = 10'($urandom);
      dem_sample_q = 10'($urandom);
      if (dem_slow_ack && sample_gap < SLOW_SPACING) begin
        slow_violations++;
      end
      sample_gap = 1;
      samples_offered++;
    end

    // Present a bin every cycle, or one in eight while slow
    dem_bin_valid = 0;
    if (bin_gap < SLOW_SPACING) begin
      bin_gap++;
    end
    if (enable && dem_rst_n && (!slow || bin_gap >= SLOW_SPACING)) begin
      dem_bin_valid = 1;
      dem_bin_i = 12'($urandom);
      dem_bin_q = 12'($urandom);
      dem_bin_index = 13'(bin_index);
      bin_index = (bin_index + 1) % BINS_PER_SYMBOL;
      if (dem_slow_ack && bin_gap < SLOW_SPACING) begin
        slow_violations++;
      end
      bin_gap = 1;
      bins_offered++;
    end
  end

endmodule
