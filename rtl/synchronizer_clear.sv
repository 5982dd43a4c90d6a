// Two-stage synchronizer with asynchronous clear

module synchronizer_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // Clear without a clock, because a leg of the clock switch must settle while its clock is stopped.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
