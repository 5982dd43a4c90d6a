// Largest published metric

module peak_selector (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         event_valid,
  input  logic [11:0]  event_mask,
  input  logic [179:0] metrics,
  output logic         best_valid,
  output logic [11:0]  best_mask,
  output logic [3:0]   best_index,
  output logic [14:0]  best_metric
);

  logic [14:0] pair_metric [6];
  logic [3:0]  pair_index [6];
  logic [14:0] quad_metric [3];
  logic [3:0]  quad_index [3];
  logic [14:0] half_metric [2];
  logic [3:0]  half_index [2];
  logic [3:0]  stage_valid;
  logic [11:0] stage_mask [3];

  // carry the event beside the tree
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], event_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_mask[0] <= event_mask;
    stage_mask[1] <= stage_mask[0];
    stage_mask[2] <= stage_mask[1];
    best_mask <= stage_mask[2];
  end

  assign best_valid = stage_valid[3];

  // compare in four levels; the higher index wins only when strictly larger
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 6; pair++) begin
      if (metrics[30*pair+15 +: 15] > metrics[30*pair +: 15]) begin
        pair_metric[pair] <= metrics[30*pair+15 +: 15];
        pair_index[pair] <= 4'(2*pair + 1);
      end else begin
        pair_metric[pair] <= metrics[30*pair +: 15];
        pair_index[pair] <= 4'(2*pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 3; quad++) begin
      if (pair_metric[2*quad+1] > pair_metric[2*quad]) begin
        quad_metric[quad] <= pair_metric[2*quad+1];
        quad_index[quad] <= pair_index[2*quad+1];
      end else begin
        quad_metric[quad] <= pair_metric[2*quad];
        quad_index[quad] <= pair_index[2*quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quad_metric[1] > quad_metric[0]) begin
      half_metric[0] <= quad_metric[1];
      half_index[0] <= quad_index[1];
    end else begin
      half_metric[0] <= quad_metric[0];
      half_index[0] <= quad_index[0];
    end
    half_metric[1] <= quad_metric[2];
    half_index[1] <= quad_index[2];
  end

  always_ff @(posedge clk) begin
    if (half_metric[1] > half_metric[0]) begin
      best_metric <= half_metric[1];
      best_index <= half_index[1];
    end else begin
      best_metric <= half_metric[0];
      best_index <= half_index[0];
    end
  end

endmodule
