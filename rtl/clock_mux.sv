// Test clock mux

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no dedicated clock mux, so the balanced mux2 is used.
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
