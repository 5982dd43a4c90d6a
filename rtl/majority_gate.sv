// Majority of 17 check estimates

module majority_gate (
  input  logic [16:0] votes,
  output logic        decision   // at least 9 of the 17 votes are 1
);

  // Add in a balanced tree: pairs, fours, eights, then all
  logic [1:0] pair_sum [8];
  logic [2:0] four_sum [4];
  logic [3:0] eight_sum [2];
  logic [4:0] total;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_sum[i] = {1'b0, votes[2 * i]} + {1'b0, votes[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      four_sum[i] = {1'b0, pair_sum[2 * i]} + {1'b0, pair_sum[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      eight_sum[i] = {1'b0, four_sum[2 * i]} + {1'b0, four_sum[2 * i + 1]};
    end
    total = {1'b0, eight_sum[0]} + {1'b0, eight_sum[1]} + {4'd0, votes[16]};
    decision = total >= 5'd9;
  end

endmodule
