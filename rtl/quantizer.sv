// Four-bit quantizer

module quantizer (
  input  logic [6:0]  value,
  output logic [3:0]  quantized
);

  logic signed [6:0] scaled;

  // round bits 9 to 6 half up, taking bits 11 to 5 of the bin
  assign scaled = $signed({value[6], value[6:1]}) + $signed({6'd0, value[0]});

  // saturate to -8..7
  always_comb begin
    if (scaled > 7'sd7) begin
      quantized = 4'd7;
    end else if (scaled < -7'sd8) begin
      quantized = 4'b1000;
    end else begin
      quantized = scaled[3:0];
    end
  end

endmodule
