// Vectoring CORDIC

module cordic_vector (
  input  logic               clk,
  input  logic               reset,
  input  logic               clear,
  input  logic               start,
  input  logic signed [12:0] x_in,
  input  logic signed [12:0] y_in,
  output logic               done,
  output logic [11:0]        angle
);

  localparam int ITERATIONS = 14;

  // atan(2^-i) in units of 2 pi / 65536
  function automatic logic [15:0] rotation(input logic [3:0] step);
    case (step)
      4'd0: rotation = 16'd8192;
      4'd1: rotation = 16'd4836;
      4'd2: rotation = 16'd2555;
      4'd3: rotation = 16'd1297;
      4'd4: rotation = 16'd651;
      4'd5: rotation = 16'd326;
      4'd6: rotation = 16'd163;
      4'd7: rotation = 16'd81;
      4'd8: rotation = 16'd41;
      4'd9: rotation = 16'd20;
      4'd10: rotation = 16'd10;
      4'd11: rotation = 16'd5;
      4'd12: rotation = 16'd3;
      default: rotation = 16'd1;
    endcase
  endfunction

  logic signed [16:0] x;
  logic signed [16:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic               busy;
  logic               finish;
  logic signed [16:0] x_shifted;
  logic signed [16:0] y_shifted;
  logic signed [16:0] x_start;
  logic signed [16:0] y_start;

  assign x_start = 17'(x_in) <<< 3;
  assign y_start = 17'(y_in) <<< 3;
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // turn the left half plane by pi, then rotate toward y = 0
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x <= -x_start;
        y <= -y_start;
        z <= 16'h8000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 16'h0000;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + rotation(iteration);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - rotation(iteration);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      busy <= 1'b0;
      iteration <= '0;
      finish <= 1'b0;
    end else begin
      finish <= busy & (iteration == 4'(ITERATIONS - 1));
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // round to 4096 steps a turn
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      angle <= 12'((z + 16'd8) >> 4);
    end
  end

endmodule
