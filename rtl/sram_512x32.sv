// SRAM 512x32 wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        macro_clock_enable,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        request_select;
  logic        request_write;
  logic [3:0]  request_mask;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        read_pending;
  logic [31:0] macro_data;
  logic [31:0] unused_data;
  logic        macro_gated_clk;

  // register the request at the control corner
  always_ff @(posedge clk) begin
    request_select <= select;
    request_write <= write;
    request_mask <= mask;
    request_address <= address;
    request_data <= write_data;
  end

  // mark the cycle in which the macro drives read data
  always_ff @(posedge clk) begin
    read_pending <= request_select & ~request_write;
  end

  // capture after the falling edge
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // Clock the macro only on the edges that it samples a select. The gate takes
  // the ungated clock, so that a gated unit's enable folds into this gate
  // instead of a second one in series.
  clock_gate u_clock_gate (
    .clk         (macro_clk),
    .enable      (request_select & macro_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_gated_clk)
  );

  // port 1 is not used, and its clock is held low to keep the far side's pins off the clock tree
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_gated_clk),
    .csb0   (~request_select),
    .web0   (~request_write),
    .wmask0 (request_mask),
    .addr0  (request_address),
    .din0   (request_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_data)
  );

endmodule
