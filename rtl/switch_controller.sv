// Clock switch controller

module switch_controller (
  input  logic       clk,
  input  logic       reset,
  input  logic       clk_ref,
  input  logic       ref_reset,

  input  logic       request_pll,
  input  logic       cfg_in_reset,
  input  logic       dem_slow_ack,
  input  logic       pll_active,
  input  logic       ref_active,

  output logic [1:0] switch_state,
  output logic       accepting,
  output logic       switch_ready,
  output logic       select_pll,
  output logic       search_clock_open,
  output logic       dem_slow_request
);

  typedef enum logic [2:0] {
    ON_REF,
    PLL_SELECT,
    PLL_SETTLE,
    ON_PLL,
    WAIT_ACK,
    FREEZE,
    REF_SELECT
  } step_t;

  // states reported to clk_cfg, in Gray order
  localparam logic [1:0] REPORT_REF = 2'b00;
  localparam logic [1:0] REPORT_TO_PLL = 2'b01;
  localparam logic [1:0] REPORT_PLL = 2'b11;
  localparam logic [1:0] REPORT_TO_REF = 2'b10;

  localparam logic [4:0] SETTLE_CYCLES = 5'd16;
  localparam logic [4:0] FREEZE_CYCLES = 5'd2;

  // At least 1.30 us at the faster grade's clk_pll, more than the 64 clk_dem
  // cycles in which the demodulator must lower a stale acknowledge
  localparam logic [6:0] RESET_HOLD_CYCLES = 7'd127;

  step_t      step;
  logic [4:0] count;
  logic       target_pll;
  logic       request_seen;
  logic       cfg_reset_seen;
  logic       slow_ack_seen;
  logic [1:0] legs_seen;
  logic       pll_seen;
  logic       ref_seen;
  logic       target_seen;
  logic [6:0] reset_hold;

  // Synchronize the inputs
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request_pll),
    .data_out (request_seen)
  );

  // This synchronizer has no reset, so that it already shows a clk_cfg side
  // still in reset when the core leaves its own reset.
  synchronizer u_cfg_reset_state_sync (
    .clk      (clk),
    .data_in  (cfg_in_reset),
    .data_out (cfg_reset_seen)
  );

  synchronizer u_slow_ack_sync (
    .clk      (clk),
    .data_in  (dem_slow_ack),
    .data_out (slow_ack_seen)
  );

  synchronizer #(.WIDTH(2)) u_leg_state_sync (
    .clk      (clk),
    .data_in  ({pll_active, ref_active}),
    .data_out (legs_seen)
  );

  assign pll_seen = legs_seen[1];
  assign ref_seen = legs_seen[0];

  // Time the hold after a core reset. A reset can catch the demodulator
  // after dem_slow_request fell but before it lowered its acknowledge, and
  // the acknowledge read then is not that of the reset's request.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_hold <= 7'd0;
    end else if (reset_hold != RESET_HOLD_CYCLES) begin
      reset_hold <= reset_hold + 7'd1;
    end
  end

  // Step through a switch
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= ON_REF;
      switch_state <= REPORT_REF;
      count <= 5'd0;
      target_pll <= 1'b0;
      search_clock_open <= 1'b0;
      dem_slow_request <= 1'b1;
    end else begin
      case (step)
        ON_REF: begin
          if (request_seen && !cfg_reset_seen) begin
            step <= PLL_SELECT;
            switch_state <= REPORT_TO_PLL;
            target_pll <= 1'b1;
          end
        end

        PLL_SELECT: begin
          if (pll_seen && !ref_seen) begin
            step <= PLL_SETTLE;
            count <= 5'd0;
          end
        end

        // Release the demodulator only once it has acknowledged the request
        // in hand, so that after a core reset an acknowledge still on its
        // way for the reset's request cannot be taken for a later one.
        PLL_SETTLE: begin
          if (count != SETTLE_CYCLES - 5'd1) begin
            count <= count + 5'd1;
          end else if (slow_ack_seen && reset_hold == RESET_HOLD_CYCLES) begin
            step <= ON_PLL;
            switch_state <= REPORT_PLL;
            search_clock_open <= 1'b1;
            dem_slow_request <= 1'b0;
          end
        end

        // Raise the request again only once the acknowledge of the last one
        // has fallen, so that WAIT_ACK takes an acknowledge raised for this
        // request and never one left over from the last.
        ON_PLL: begin
          if (!request_seen && !slow_ack_seen) begin
            step <= WAIT_ACK;
            switch_state <= REPORT_TO_REF;
            dem_slow_request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (slow_ack_seen) begin
            step <= FREEZE;
            count <= 5'd0;
            search_clock_open <= 1'b0;
          end
        end

        FREEZE: begin
          count <= count + 5'd1;
          if (count == FREEZE_CYCLES - 5'd1) begin
            step <= REF_SELECT;
            target_pll <= 1'b0;
          end
        end

        REF_SELECT: begin
          if (ref_seen && !pll_seen) begin
            step <= ON_REF;
            switch_state <= REPORT_REF;
          end
        end

        default: begin
          step <= ON_REF;
        end
      endcase
    end
  end

  assign accepting = (step == ON_PLL);

  // Keep the select register on clk_ref, which always runs
  synchronizer u_select_sync (
    .clk      (clk_ref),
    .data_in  (target_pll),
    .data_out (target_seen)
  );

  always_ff @(posedge clk_ref) begin
    if (ref_reset) begin
      select_pll <= 1'b0;
      switch_ready <= 1'b0;
    end else begin
      select_pll <= target_seen;
      switch_ready <= 1'b1;
    end
  end

endmodule
