// Behavioral model of the 512x32 SRAM macro

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  logic [31:0] read0;
  logic [31:0] read1;
  logic        issued0;
  logic        retired0;
  logic        issued1;
  logic        retired1;

  // register the inputs of both ports
  always_ff @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // write by byte mask in the low phase
  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane]) begin
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
        end
      end
    end
  end

  // read in the low phase
  always_ff @(negedge clk0) begin
    if (select0 && !write0) begin
      read0 <= memory[address0];
      issued0 <= (issued0 !== 1'b1);
    end
  end

  always_ff @(negedge clk1) begin
    if (select1) begin
      read1 <= memory[address1];
      issued1 <= (issued1 !== 1'b1);
    end
  end

  // Keep read data only until the next rising edge, then drive unknown, so a
  // capture at the wrong edge is seen in four-state simulation. The markers
  // start unknown, hence the case comparisons.
  always_ff @(posedge clk0) begin
    retired0 <= issued0;
  end

  always_ff @(posedge clk1) begin
    retired1 <= issued1;
  end

  assign dout0 = (issued0 !== retired0) ? read0 : 'x;
  assign dout1 = (issued1 !== retired1) ? read1 : 'x;

endmodule
