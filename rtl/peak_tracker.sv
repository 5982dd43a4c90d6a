// Correlation peak tracker

module peak_tracker #(
  parameter int WIDTH  = 8,
  parameter int PERIOD = 2112,
  parameter int WEIGHT = 44
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,
  input  logic                    sum_valid,
  input  logic signed [WIDTH-1:0] sum_real,
  input  logic signed [WIDTH-1:0] sum_imag,
  output logic                    period_end,
  output logic [13:0]             peak_position,
  output logic signed [WIDTH-1:0] peak_real,
  output logic signed [WIDTH-1:0] peak_imag,
  output logic [14:0]             metric
);

  localparam int MAGNITUDE = WIDTH - 1;

  logic [MAGNITUDE-1:0] absolute_real;
  logic [MAGNITUDE-1:0] absolute_imag;
  logic                 magnitude_valid;
  logic [MAGNITUDE-1:0] magnitude;
  logic [MAGNITUDE-1:0] peak_magnitude;
  logic [13:0]          position;

  // one's complement magnitude, |Re| + |Im| never exceeds G
  assign absolute_real = sum_real[WIDTH-1] ? ~sum_real[MAGNITUDE-1:0] : sum_real[MAGNITUDE-1:0];
  assign absolute_imag = sum_imag[WIDTH-1] ? ~sum_imag[MAGNITUDE-1:0] : sum_imag[MAGNITUDE-1:0];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= absolute_real + absolute_imag;
  end

  // keep the first largest magnitude of the period; the sum is still held
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      position <= '0;
      period_end <= 1'b0;
    end else begin
      period_end <= magnitude_valid & (position == 14'(PERIOD - 1));
      if (magnitude_valid) begin
        if (position == 14'(PERIOD - 1)) begin
          position <= '0;
        end else begin
          position <= position + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      peak_magnitude <= '0;
    end else if (magnitude_valid && (position == 14'd0 || magnitude > peak_magnitude)) begin
      peak_magnitude <= magnitude;
      peak_position <= position;
      peak_real <= sum_real;
      peak_imag <= sum_imag;
    end
  end

  // publish the weighted peak
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      metric <= '0;
    end else if (period_end) begin
      metric <= 15'(peak_magnitude * WEIGHT);
    end
  end

endmodule
