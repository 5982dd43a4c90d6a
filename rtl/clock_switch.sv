// Glitch-free core clock switch

module clock_switch (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic select_pll,
  output logic clk_core,
  output logic pll_active,
  output logic ref_active
);

  logic pll_leg_clk;
  logic pll_leg_rst_n;
  logic ref_leg_rst_n;
  logic pll_leg_clear_n;
  logic ref_leg_clear_n;
  logic want_pll;
  logic ref_enable;
  logic pll_grant_next;
  logic pll_grant;
  logic pll_enable;
  logic pll_on;
  logic pll_on_seen;
  logic ref_gate_enable;
  logic pll_gate_enable;
  logic ref_gated;
  logic pll_gated;
  logic merged_n;
  logic ref_on;

  // Clock the pll leg's own flops from clk_ref in test mode. The gate input
  // below takes clk_pll directly, so the clk_core path has no mux.
  clock_mux u_pll_leg_clock_mux (
    .clk_functional (clk_pll),
    .clk_test       (clk_ref),
    .test_mode      (test_mode),
    .clk_out        (pll_leg_clk)
  );

  // Release each leg on its own clock
  reset_sync u_ref_reset_sync (
    .clk         (clk_ref),
    .reset_n_in  (core_rst_n),
    .reset_n_out (ref_leg_rst_n)
  );

  reset_sync u_pll_reset_sync (
    .clk         (pll_leg_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (pll_leg_rst_n)
  );

  // Clear the legs from core_rst_n alone in test mode. The reset
  // synchronizers stand on the scan chains and would clear at random.
  reset_mux u_ref_leg_reset_mux (
    .reset_n_functional (ref_leg_rst_n),
    .reset_n_test       (core_rst_n),
    .test_mode          (test_mode),
    .reset_n_out        (ref_leg_clear_n)
  );

  reset_mux u_pll_leg_reset_mux (
    .reset_n_functional (pll_leg_rst_n),
    .reset_n_test       (core_rst_n),
    .test_mode          (test_mode),
    .reset_n_out        (pll_leg_clear_n)
  );

  // Decode the request, test mode wins
  sky130_fd_sc_hd__nor2b_1 u_want_pll (
    .A   (test_mode),
    .B_N (select_pll),
    .Y   (want_pll)
  );

  // Enable ref once the pll leg reads off
  synchronizer_clear u_pll_state_sync (
    .clk      (clk_ref),
    .clear_n  (ref_leg_clear_n),
    .data_in  (pll_on),
    .data_out (pll_on_seen)
  );

  sky130_fd_sc_hd__nor3b_1 u_ref_enable (
    .A   (want_pll),
    .B   (pll_on_seen),
    .C_N (ref_leg_rst_n),
    .Y   (ref_enable)
  );

  // Send the ref leg's state from its falling edge, after its last high phase
  sky130_fd_sc_hd__and2b_1 u_pll_grant_logic (
    .A_N (ref_enable),
    .B   (want_pll),
    .X   (pll_grant_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_ref_state (
    .CLK_N   (clk_ref),
    .D       (pll_grant_next),
    .RESET_B (ref_leg_clear_n),
    .Q       (pll_grant)
  );

  // Enable pll once the ref leg reads off
  synchronizer_clear u_ref_state_sync (
    .clk      (pll_leg_clk),
    .clear_n  (pll_leg_clear_n),
    .data_in  (pll_grant),
    .data_out (pll_enable)
  );

  // Send the pll leg's state from its falling edge
  sky130_fd_sc_hd__dfrtn_1 u_pll_state (
    .CLK_N   (pll_leg_clk),
    .D       (pll_enable),
    .RESET_B (pll_leg_clear_n),
    .Q       (pll_on)
  );

  // Force the legs in test mode
  sky130_fd_sc_hd__or2_1 u_ref_gate_enable (
    .A (ref_enable),
    .B (test_mode),
    .X (ref_gate_enable)
  );

  sky130_fd_sc_hd__and2b_1 u_pll_gate_enable (
    .A_N (test_mode),
    .B   (pll_enable),
    .X   (pll_gate_enable)
  );

  // Gate each leg
  sky130_fd_sc_hd__dlclkp_2 u_ref_gate (
    .CLK  (clk_ref),
    .GATE (ref_gate_enable),
    .GCLK (ref_gated)
  );

  sky130_fd_sc_hd__dlclkp_2 u_pll_gate (
    .CLK  (clk_pll),
    .GATE (pll_gate_enable),
    .GCLK (pll_gated)
  );

  // Merge the legs and drive the tree
  // A NOR gate and an inverter take 0.3 ns less at the slow corner than an
  // OR gate and a buffer, each of which is two stages inside.
  sky130_fd_sc_hd__nor2_4 u_merge (
    .A (ref_gated),
    .B (pll_gated),
    .Y (merged_n)
  );

  sky130_fd_sc_hd__clkinv_16 u_root (
    .A (merged_n),
    .Y (clk_core)
  );

  // Report each leg's state from a flop, so that the controller's
  // synchronizers see no decoding glitch
  sky130_fd_sc_hd__dfrtn_1 u_ref_on (
    .CLK_N   (clk_ref),
    .D       (ref_enable),
    .RESET_B (ref_leg_clear_n),
    .Q       (ref_on)
  );

  assign pll_active = pll_on;
  assign ref_active = ref_on;

endmodule
