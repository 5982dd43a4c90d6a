// Candidate accumulator

module candidate_accumulator (
  input  logic        clk,
  input  logic        enable,
  input  logic        first,
  input  logic [1:0]  class_value,
  input  logic signed [8:0] product_re,
  input  logic signed [8:0] product_im,
  input  logic [7:0]  product_magnitude,

  // shadow chain
  input  logic        load,
  input  logic        shift,
  input  logic [69:0] shift_in,
  output logic [69:0] shift_out
);

  logic        pilot;
  logic        dbpsk;
  logic        clear;
  logic [23:0] pilot_re;
  logic [23:0] pilot_im;
  logic [21:0] energy;
  logic [69:0] shadow;

  assign pilot = enable & (class_value == 2'd1);
  assign dbpsk = enable & class_value[1];
  assign clear = enable & first;

  // continual-pilot sums
  split_accumulator #(
    .LOW_BITS    (10),
    .HIGH_BITS   (12),
    .SIGNED_TERM (1'b1)
  ) u_pilot_re (
    .clk   (clk),
    .clear (clear),
    .add   (pilot),
    .term  (product_re),
    .state (pilot_re)
  );

  split_accumulator #(
    .LOW_BITS    (10),
    .HIGH_BITS   (12),
    .SIGNED_TERM (1'b1)
  ) u_pilot_im (
    .clk   (clk),
    .clear (clear),
    .add   (pilot),
    .term  (product_im),
    .state (pilot_im)
  );

  // TMCC and AC energy
  split_accumulator #(
    .LOW_BITS    (10),
    .HIGH_BITS   (11),
    .SIGNED_TERM (1'b0)
  ) u_energy (
    .clk   (clk),
    .clear (clear),
    .add   (dbpsk),
    .term  ({1'b0, product_magnitude}),
    .state (energy)
  );

  // copy at the end of a pass, then shift toward the maximum
  always_ff @(posedge clk) begin
    if (load) begin
      shadow <= {pilot_re, pilot_im, energy};
    end else if (shift) begin
      shadow <= shift_in;
    end
  end

  assign shift_out = shadow;

endmodule
