// Moving correlation sum

module moving_sum #(
  parameter int WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,
  input  logic                    tap_valid,
  input  logic                    add_ready,
  input  logic                    subtract_ready,
  input  logic [1:0]              new_code,
  input  logic [1:0]              size_code,
  input  logic [1:0]              guard_code,
  input  logic [1:0]              period_code,
  output logic signed [WIDTH-1:0] sum_real,
  output logic signed [WIDTH-1:0] sum_imag
);

  logic [1:0]        added;
  logic [1:0]        removed;
  logic signed [2:0] added_real;
  logic signed [2:0] added_imag;
  logic signed [2:0] removed_real;
  logic signed [2:0] removed_imag;
  logic signed [2:0] step_real;
  logic signed [2:0] step_imag;
  logic              step_valid;

  // products as powers of j
  assign added = new_code - size_code;
  assign removed = guard_code - period_code;

  always_comb begin
    added_real = 3'sd0;
    added_imag = 3'sd0;
    removed_real = 3'sd0;
    removed_imag = 3'sd0;
    if (add_ready) begin
      case (added)
        2'd0: added_real = 3'sd1;
        2'd1: added_imag = 3'sd1;
        2'd2: added_real = -3'sd1;
        default: added_imag = -3'sd1;
      endcase
    end
    if (subtract_ready) begin
      case (removed)
        2'd0: removed_real = 3'sd1;
        2'd1: removed_imag = 3'sd1;
        2'd2: removed_real = -3'sd1;
        default: removed_imag = -3'sd1;
      endcase
    end
  end

  // register the step before the accumulator
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      step_valid <= 1'b0;
      step_real <= 3'sd0;
      step_imag <= 3'sd0;
    end else begin
      step_valid <= tap_valid;
      step_real <= added_real - removed_real;
      step_imag <= added_imag - removed_imag;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (step_valid) begin
      sum_real <= sum_real + WIDTH'(step_real);
      sum_imag <= sum_imag + WIDTH'(step_imag);
    end
  end

endmodule
