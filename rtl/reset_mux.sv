// Test reset mux

module reset_mux (
  input  logic reset_n_functional,
  input  logic reset_n_test,
  input  logic test_mode,
  output logic reset_n_out
);

  // Keep the mux as one kit cell, so that the clear stays a single known
  // path and a change on the unselected input can never pulse it.
  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (reset_n_functional),
    .A1 (reset_n_test),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
