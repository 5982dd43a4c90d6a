// TMCC carrier vote

module tmcc_carrier_vote (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic carrier_valid,
  input  logic carrier_bit,
  input  logic symbol_end,
  output logic symbol_valid,
  output logic symbol_bit
);

  // Count ones up and zeros down, so a tie leaves 0 and decides 0. A carrier that comes with
  // symbol_end is the first of the next symbol.
  logic signed [7:0] balance;
  logic signed [7:0] balance_step;
  logic signed [7:0] balance_next;

  always_comb begin
    balance_step = 8'sd0;
    if (carrier_valid) begin
      balance_step = carrier_bit ? 8'sd1 : -8'sd1;
    end
    balance_next = balance + balance_step;
  end

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      balance <= 8'sd0;
      symbol_valid <= 1'b0;
      symbol_bit <= 1'b0;
    end else begin
      symbol_valid <= symbol_end;
      if (symbol_end) begin
        symbol_bit <= balance > 8'sd0;
        balance <= balance_step;
      end else begin
        balance <= balance_next;
      end
    end
  end

endmodule
