// TMCC frame synchronization

module tmcc_frame_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        symbol_valid,
  input  logic [15:0] window,          // the last 16 symbol bits, newest in bit 0
  output logic        sync,
  output logic        frame_complete   // this symbol is B203 of a frame in sync
);

  localparam logic [15:0] SYNC_W0 = 16'b0011_0101_1110_1110;
  localparam logic [15:0] SYNC_W1 = 16'b1100_1010_0001_0001;
  localparam logic [7:0]  SYNC_INDEX = 8'd16;
  localparam logic [7:0]  LAST_INDEX = 8'd203;
  localparam logic [1:0]  LOSS_MISSES = 2'd3;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } state_type;

  state_type  state;
  logic [7:0] index;
  logic [3:0] fill;
  logic       expect_w1;
  logic [1:0] misses;

  // Classify the window
  logic       window_full;
  logic       is_w0;
  logic       is_w1;
  logic       is_expected;
  logic [7:0] next_index;
  logic       at_sync;

  always_comb begin
    window_full = fill == 4'd15;
    is_w0 = window_full && window == SYNC_W0;
    is_w1 = window_full && window == SYNC_W1;
    is_expected = expect_w1 ? is_w1 : is_w0;
    next_index = index == LAST_INDEX ? 8'd0 : index + 8'd1;
    at_sync = index == SYNC_INDEX - 8'd1;
  end

  assign frame_complete = symbol_valid && state == LOCK && index == LAST_INDEX - 8'd1;

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      state <= SEARCH;
      index <= 8'd0;
      fill <= 4'd0;
      expect_w1 <= 1'b0;
      misses <= 2'd0;
      sync <= 1'b0;
    end else if (symbol_valid) begin
      if (!window_full) begin
        fill <= fill + 4'd1;
      end

      case (state)
        SEARCH: begin
          if (is_w0 || is_w1) begin
            state <= VERIFY;
            index <= SYNC_INDEX;
            expect_w1 <= is_w0;
          end
        end

        VERIFY: begin
          index <= next_index;
          if (at_sync) begin
            if (is_expected) begin
              state <= LOCK;
              sync <= 1'b1;
              misses <= 2'd0;
              expect_w1 <= !expect_w1;
            end else if (is_w0 || is_w1) begin
              index <= SYNC_INDEX;
              expect_w1 <= is_w0;
            end else begin
              state <= SEARCH;
            end
          end
        end

        default: begin
          index <= next_index;
          if (at_sync) begin
            expect_w1 <= !expect_w1;
            if (is_expected) begin
              misses <= 2'd0;
            end else if (misses + 2'd1 == LOSS_MISSES) begin
              state <= SEARCH;
              sync <= 1'b0;
              misses <= 2'd0;
            end else begin
              misses <= misses + 2'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
