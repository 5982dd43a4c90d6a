// Search class window

module class_window #(
  parameter int CANDIDATES = 32,
  parameter int WORDS = 3
) (
  input  logic        clk,
  input  logic [WORDS * 32 - 1:0] window_classes,
  input  logic [3:0]  window_rotate,
  output logic [2 * CANDIDATES - 1:0] candidate_classes
);

  logic [WORDS * 32 - 1:0] rotated;

  // move the class of bin k - base to the top word's first position
  assign rotated = window_classes >> {window_rotate, 1'b0};

  // candidate j takes the class of bin k - base - j
  always_ff @(posedge clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      candidate_classes[2 * j +: 2] <= rotated[2 * (16 * (WORDS - 1) - j) +: 2];
    end
  end

endmodule
