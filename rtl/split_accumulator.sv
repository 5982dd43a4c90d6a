// Accumulator with a registered carry

module split_accumulator #(
  parameter int LOW_BITS = 10,
  parameter int HIGH_BITS = 12,
  parameter bit SIGNED_TERM = 1'b1,
  localparam int STATE_BITS = HIGH_BITS + LOW_BITS + (SIGNED_TERM ? 2 : 1)
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        add,
  input  logic [8:0]  term,
  output logic [STATE_BITS - 1:0] state
);

  logic [LOW_BITS - 1:0] low;
  logic [HIGH_BITS - 1:0] high;
  logic        up;
  logic        down;
  logic        borrow_next;
  logic [LOW_BITS - 1:0] term_low;
  logic [LOW_BITS:0] low_sum;
  logic        carry_next;

  // The low bits add the term in one cycle, and their carry, less one for a negative term, reaches
  // the high bits in the next as a step up or down, so each loop holds a short adder only. The
  // first term of a pass is chosen after the adder, to keep the wide clear off the carry chain.
  assign term_low = SIGNED_TERM ? LOW_BITS'($signed(term)) : LOW_BITS'(term);
  assign low_sum = {1'b0, low} + {1'b0, term_low};
  assign carry_next = add & ~clear & low_sum[LOW_BITS];
  assign borrow_next = add & SIGNED_TERM & term[8];

  always_ff @(posedge clk) begin
    if (add & clear) begin
      low <= term_low;
    end else if (add) begin
      low <= low_sum[LOW_BITS - 1:0];
    end else if (clear) begin
      low <= '0;
    end
    if (clear) begin
      high <= '0;
    end else begin
      high <= high + {{(HIGH_BITS - 1){down}}, up | down};
    end
    up <= carry_next & ~borrow_next;
  end

  // The sum is (high + up - down) times 2^LOW_BITS plus low; the reader resolves it.
  if (SIGNED_TERM) begin : g_signed
    always_ff @(posedge clk) begin
      down <= borrow_next & ~carry_next;
    end

    assign state = {high, up, down, low};
  end else begin : g_unsigned
    assign down = 1'b0;
    assign state = {high, up, low};
  end

endmodule
