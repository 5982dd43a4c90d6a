// TMCC decoder

module tmcc_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,           // CONTROL.tmcc_enable
  input  logic         carrier_valid,    // one TMCC carrier of this symbol
  input  logic         carrier_bit,      // 1 when Re of its differential product < 0
  input  logic         symbol_end,       // strobe after the symbol's last carrier
  output logic         frame_strobe,     // info and error hold a new frame
  output logic [101:0] info,             // B20 to B121, B20 in bit 0
  output logic         error,
  output logic         sync,             // in frame sync
  output logic         alarm,            // B26 of the last frame without error
  output logic [7:0]   frames            // frames decoded, modulo 256
);

  localparam int ALARM_BIT = 26 - 20;

  // Register the carrier stream
  logic carrier_valid_q;
  logic carrier_bit_q;
  logic symbol_end_q;

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      carrier_valid_q <= 1'b0;
      carrier_bit_q <= 1'b0;
      symbol_end_q <= 1'b0;
    end else begin
      carrier_valid_q <= carrier_valid;
      carrier_bit_q <= carrier_bit;
      symbol_end_q <= symbol_end;
    end
  end

  // Vote one bit per symbol
  logic symbol_valid;
  logic symbol_bit;

  tmcc_carrier_vote u_carrier_vote (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable),
    .carrier_valid (carrier_valid_q),
    .carrier_bit   (carrier_bit_q),
    .symbol_end    (symbol_end_q),
    .symbol_valid  (symbol_valid),
    .symbol_bit    (symbol_bit)
  );

  // Keep the symbol bits up to B21 of the frame, newest in bit 0
  logic [181:0] frame_bits;
  logic [182:0] frame_bits_next;

  assign frame_bits_next = {frame_bits, symbol_bit};

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      frame_bits <= frame_bits_next[181:0];
    end
  end

  // Find and follow the sync word
  logic frame_complete;
  logic locked;

  tmcc_frame_sync u_frame_sync (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .symbol_valid   (symbol_valid),
    .window         (frame_bits_next[15:0]),
    .sync           (locked),
    .frame_complete (frame_complete)
  );

  assign sync = locked;

  // Correct B20 to B203
  logic         decode_done;
  logic [101:0] decoded_info;
  logic         decoded_error;

  majority_decoder u_majority_decoder (
    .clk      (clk),
    .reset    (reset),
    .enable   (enable),
    .start    (frame_complete),
    .codeword (frame_bits_next),
    .done     (decode_done),
    .info     (decoded_info),
    .error    (decoded_error)
  );

  // Hold the fields of the last decoded frame
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_strobe <= 1'b0;
      info <= 102'd0;
      error <= 1'b0;
      alarm <= 1'b0;
      frames <= 8'd0;
    end else begin
      frame_strobe <= decode_done && enable;
      if (decode_done && enable) begin
        info <= decoded_info;
        error <= decoded_error;
        frames <= frames + 8'd1;
        if (!decoded_error) begin
          alarm <= decoded_info[ALARM_BIT];
        end
      end
    end
  end

endmodule
