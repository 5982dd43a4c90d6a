// One-step majority-logic decoder

module majority_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         start,
  input  logic [182:0] codeword,      // code position j in bit j, B21 in bit 182
  output logic         done,
  output logic [101:0] info,          // B20 in bit 0
  output logic         error
);

  localparam int LENGTH = 273;
  localparam int CHECKS = 17;
  localparam int STAGES = LENGTH - 1;
  localparam int SHORTENED = 89;
  localparam logic [7:0] LAST_STEP = 8'd183;

  // Perfect difference set of the code's dual words, from model/tmcc_decoder.py
  localparam int DIFFERENCE_SET [CHECKS] = '{
    0, 5, 15, 34, 35, 42, 73, 75, 86, 89, 98, 134, 151, 155, 177, 183, 201
  };

  // g(x) of the (273,191) code less its x^82 term
  localparam logic [81:0] GENERATOR =
    (82'd1 << 77) | (82'd1 << 76) | (82'd1 << 71) | (82'd1 << 67) | (82'd1 << 66) | (82'd1 << 56) |
    (82'd1 << 52) | (82'd1 << 48) | (82'd1 << 40) | (82'd1 << 36) | (82'd1 << 34) | (82'd1 << 24) |
    (82'd1 << 22) | (82'd1 << 18) | (82'd1 << 10) | (82'd1 << 4) | (82'd1 << 0);

  logic [STAGES-1:0] ring;
  logic [CHECKS-1:0] estimate;
  logic              decision;
  logic              active;
  logic [7:0]        step;
  logic              feed;
  logic              finish;
  logic [81:0]       syndrome;

  // Form the checks orthogonal on the top bit
  for (genvar check = 0; check < CHECKS; check++) begin : g_check
    logic [CHECKS-2:0] taps;

    for (genvar other = 0; other < CHECKS; other++) begin : g_tap
      if (other != check) begin : g_used
        localparam int STAGE = (DIFFERENCE_SET[other] - DIFFERENCE_SET[check] - 1 + LENGTH) % LENGTH;
        localparam int SLOT = other < check ? other : other - 1;
        assign taps[SLOT] = ring[STAGE];
      end
    end

    assign estimate[check] = ^taps;
  end

  majority_gate u_majority_gate (
    .votes    (estimate),
    .decision (decision)
  );

  // Step the ring once per cycle, each decision entering at stage 0
  always_ff @(posedge clk) begin
    if (start) begin
      ring <= {codeword, {SHORTENED{1'b0}}};
    end else if (active) begin
      ring <= {ring[STAGES-2:0], decision};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      active <= 1'b0;
      step <= 8'd0;
      feed <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      feed <= active;
      finish <= active && step == LAST_STEP;
      done <= finish;
      if (start) begin
        active <= 1'b1;
        step <= 8'd0;
      end else if (active) begin
        step <= step + 8'd1;
        if (step == LAST_STEP) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Frames end at least 204 cycles apart, so a frame never ends during a decode
  assert property (@(posedge clk) disable iff (reset || !enable) start |-> !active);

  // Divide the decided word by g(x) one cycle behind the decisions
  always_ff @(posedge clk) begin
    if (start) begin
      syndrome <= 82'd0;
    end else if (feed) begin
      syndrome <= {syndrome[80:0], 1'b0} ^ (syndrome[81] ^ ring[0] ? GENERATOR : 82'd0);
    end
  end

  assign error = |syndrome;

  // Read the corrected information bits
  for (genvar bit_index = 0; bit_index < 102; bit_index++) begin : g_info
    assign info[bit_index] = ring[183 - bit_index];
  end

endmodule
