// Mode and guard decision

module guard_decision (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic [11:0]  period_ends,
  input  logic [167:0] peak_positions,
  input  logic [155:0] peak_reals,
  input  logic [155:0] peak_imags,
  input  logic         best_valid,
  input  logic [11:0]  best_mask,
  input  logic [3:0]   best_index,
  input  logic [14:0]  best_metric,
  output logic         update_start,
  output logic [3:0]   update_tracker,
  output logic signed [12:0] update_real,
  output logic signed [12:0] update_imag,
  output logic [13:0]  update_timing
);

  localparam logic [14:0] THRESHOLD = 15'd2048;


  logic [3:0]  leader;
  logic        leader_valid;
  logic [1:0]  count;
  logic [3:0]  winner;
  logic        decided;
  logic [39:0] leader_record;
  logic [3:0]  leader_record_index;
  logic [39:0] winner_record;
  logic [3:0]  winner_record_index;
  logic        confirm;
  logic        leader_ended;
  logic        leader_confirms;
  logic [1:0]  next_count;
  logic        new_winner;
  logic        winner_ended;
  logic [13:0] update_position;
  logic [14:0] advanced;
  logic [13:0] period;
  logic        timing_step;

  logic [15:0]  ends;
  logic [15:0]  mask;
  logic [39:0]  records [16];

  // G + 1 of each tracker
  function automatic logic [13:0] advance(input logic [3:0] tracker);
    case (tracker)
      4'd0: advance = 14'd65;
      4'd1, 4'd4: advance = 14'd129;
      4'd2, 4'd5, 4'd8: advance = 14'd257;
      4'd3, 4'd6, 4'd9: advance = 14'd513;
      4'd7, 4'd10: advance = 14'd1025;
      default: advance = 14'd2049;
    endcase
  endfunction

  // N + G of each tracker
  function automatic logic [13:0] period_length(input logic [3:0] tracker);
    case (tracker)
      4'd0: period_length = 14'd2112;
      4'd1: period_length = 14'd2176;
      4'd2: period_length = 14'd2304;
      4'd3: period_length = 14'd2560;
      4'd4: period_length = 14'd4224;
      4'd5: period_length = 14'd4352;
      4'd6: period_length = 14'd4608;
      4'd7: period_length = 14'd5120;
      4'd8: period_length = 14'd8448;
      4'd9: period_length = 14'd8704;
      4'd10: period_length = 14'd9216;
      default: period_length = 14'd10240;
    endcase
  endfunction

  // widen to sixteen trackers, indices 12 to 15 never occur
  assign ends = {4'd0, period_ends};
  assign mask = {4'd0, best_mask};

  always_comb begin
    for (int tracker = 0; tracker < 16; tracker++) begin
      records[tracker] = '0;
    end
    for (int tracker = 0; tracker < 12; tracker++) begin
      records[tracker] = {peak_positions[14*tracker +: 14], peak_reals[13*tracker +: 13], peak_imags[13*tracker +: 13]};
    end
  end

  // capture the records of the leader and the winner as their periods end
  // The decision on this period end comes five cycles later. In between, the leader and the winner can
  // change only at period ends of other trackers, and then this record is not used.
  always_ff @(posedge clk) begin
    if (ends[leader]) begin
      leader_record <= records[leader];
      leader_record_index <= leader;
    end
    if (ends[winner]) begin
      winner_record <= records[winner];
      winner_record_index <= winner;
    end
  end

  // confirm the best tracker
  assign confirm = best_valid & mask[best_index] & (best_metric >= THRESHOLD);
  assign leader_ended = best_valid & leader_valid & mask[leader];
  assign leader_confirms = confirm & leader_valid & (best_index == leader);
  assign next_count = (count == 2'd3) ? 2'd3 : count + 2'd1;
  assign new_winner = leader_confirms & (next_count == 2'd3) & (~decided | (winner != best_index));
  assign winner_ended = best_valid & decided & mask[winner];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      leader <= '0;
      leader_valid <= 1'b0;
      count <= '0;
      winner <= '0;
      decided <= 1'b0;
    end else begin
      if (leader_confirms) begin
        count <= next_count;
      end else if (confirm) begin
        leader <= best_index;
        leader_valid <= 1'b1;
        count <= 2'd1;
      end else if (leader_ended) begin
        leader_valid <= 1'b0;
        count <= 2'd0;
      end
      if (new_winner) begin
        winner <= best_index;
        decided <= 1'b1;
      end
    end
  end

  // start an update with the record of its tracker
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      update_start <= 1'b0;
    end else begin
      update_start <= new_winner | winner_ended;
    end
  end

  always_ff @(posedge clk) begin
    if (new_winner) begin
      update_tracker <= best_index;
      {update_position, update_real, update_imag} <= leader_record;
    end else if (winner_ended) begin
      update_tracker <= winner;
      {update_position, update_real, update_imag} <= winner_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && new_winner) begin
      assert (leader_record_index == best_index)
      else $error("guard_decision: leader record of tracker %0d, expected %0d", leader_record_index, best_index);
    end
    if (!reset && !new_winner && winner_ended) begin
      assert (winner_record_index == winner)
      else $error("guard_decision: winner record of tracker %0d, expected %0d", winner_record_index, winner);
    end
  end

  // timing (p + 1 + G) mod (N + G) in two steps
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      timing_step <= 1'b0;
    end else begin
      timing_step <= update_start;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      advanced <= {1'b0, update_position} + {1'b0, advance(update_tracker)};
      period <= period_length(update_tracker);
    end
    if (timing_step) begin
      if (advanced >= {1'b0, period}) begin
        update_timing <= 14'(advanced - {1'b0, period});
      end else begin
        update_timing <= advanced[13:0];
      end
    end
  end

endmodule
