// Sample history taps

module history_taps (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic        sign_i,
  input  logic        sign_q,
  output logic [1:0]  memory_select,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data0,
  input  logic [31:0] memory_read_data1,
  output logic        tap_valid,
  output logic [1:0]  tap_new,
  output logic [39:0] tap_codes,
  output logic [2:0]  add_ready,
  output logic [11:0] subtract_ready
);

  localparam int TAPS = 20;

  // sample counts from which the added and the subtracted terms are taken
  localparam logic [13:0] ADD_COUNTS [3] = '{14'd2048, 14'd4096, 14'd8192};
  localparam logic [13:0] SUBTRACT_COUNTS [12] = '{
    14'd2112, 14'd2176, 14'd2304, 14'd2560, 14'd4224, 14'd4352,
    14'd4608, 14'd5120, 14'd8448, 14'd8704, 14'd9216, 14'd10240
  };

  logic [13:0] count;
  logic        stage_valid;
  logic [1:0]  stage_signs;
  logic [13:0] stage_count;
  logic [31:0] assembly;
  logic [31:0] current_words [TAPS];
  logic [31:0] next_words [TAPS];
  logic [TAPS-1:0] loaded;
  logic        armed;
  logic        swap;
  logic        write_due;
  logic        burst_due;
  logic [2:0]  add_warm;
  logic [11:0] subtract_warm;
  logic [2:0]  add_now;
  logic [11:0] subtract_now;
  logic        reading;
  logic [4:0]  read_step;
  logic [8:0]  base_address;
  logic        base_macro;
  logic        request_read;
  logic [4:0]  request_tap;
  logic        request_macro;
  logic [2:0]  return_valid;
  logic [4:0]  return_tap [3];
  logic [2:0]  return_macro;
  logic [31:0] read_word;

  // delay D / 32 in words of one macro, in tap order
  function automatic logic [8:0] tap_offset(input logic [4:0] tap);
    case (tap)
      5'd0: tap_offset = 9'd2;
      5'd1: tap_offset = 9'd4;
      5'd2: tap_offset = 9'd8;
      5'd3: tap_offset = 9'd16;
      5'd4: tap_offset = 9'd32;
      5'd5: tap_offset = 9'd64;
      5'd6: tap_offset = 9'd128;
      5'd7: tap_offset = 9'd256;
      5'd8: tap_offset = 9'd66;
      5'd9: tap_offset = 9'd68;
      5'd10: tap_offset = 9'd72;
      5'd11: tap_offset = 9'd80;
      5'd12: tap_offset = 9'd132;
      5'd13: tap_offset = 9'd136;
      5'd14: tap_offset = 9'd144;
      5'd15: tap_offset = 9'd160;
      5'd16: tap_offset = 9'd264;
      5'd17: tap_offset = 9'd272;
      5'd18: tap_offset = 9'd288;
      default: tap_offset = 9'd320;
    endcase
  endfunction

  function automatic logic [1:0] quadrant(input logic [1:0] signs);
    quadrant = {signs[1], signs[1] ^ signs[0]};
  endfunction

  assign swap = sample_valid & ~clear & (count[3:0] == 4'd0);

  // count samples and register the signs
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      count <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sample_valid;
      if (sample_valid) begin
        count <= count + 14'd1;
        stage_signs <= {sign_q, sign_i};
        stage_count <= count;
      end
    end
  end

  // move the next words forward at slot 0
  always_ff @(posedge clk) begin
    if (swap) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        current_words[tap] <= next_words[tap];
      end
    end
  end

  // check that every tap word arrived in time
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      armed <= 1'b0;
    end else if (swap) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && swap && armed) begin
      assert (&loaded)
      else $error("history_taps: tap word late at sample %0d, loaded %b", count, loaded);
    end
  end

  // select slot j of every tap
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_new <= quadrant(stage_signs);
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_codes[2*tap +: 2] <= quadrant(current_words[tap][2*stage_count[3:0] +: 2]);
    end
  end

  // flag the terms whose taps hold samples of this stretch
  always_comb begin
    for (int size = 0; size < 3; size++) begin
      add_now[size] = add_warm[size] | (stage_count == ADD_COUNTS[size]);
    end
    for (int sum = 0; sum < 12; sum++) begin
      subtract_now[sum] = subtract_warm[sum] | (stage_count == SUBTRACT_COUNTS[sum]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      add_warm <= '0;
      subtract_warm <= '0;
    end else if (stage_valid) begin
      add_warm <= add_now;
      subtract_warm <= subtract_now;
    end
  end

  always_ff @(posedge clk) begin
    add_ready <= add_now;
    subtract_ready <= subtract_now;
  end

  // assemble the signs of one window
  // Each slot is written under a constant select. Yosys writes a variable one as a part-select
  // with a negative start, which Verilator 5.046 reads wrongly when it simulates that output.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (stage_valid && stage_count[3:0] == 4'(slot)) begin
        assembly[2*slot +: 2] <= stage_signs;
      end
    end
  end

  assign memory_write_data = assembly;

  // Write the finished word after slot 15, and read the words of the next window after slot 0. Starting
  // the reads at slot 0 keeps the next words intact until the swap, however far apart the samples are.
  assign write_due = stage_valid & (stage_count[3:0] == 4'd15);
  assign burst_due = stage_valid & (stage_count[3:0] == 4'd0);

  // step through the 20 taps
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      reading <= 1'b0;
      read_step <= '0;
    end else if (burst_due) begin
      reading <= 1'b1;
      read_step <= '0;
    end else if (reading) begin
      read_step <= read_step + 5'd1;
      if (read_step == 5'(TAPS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  // find window w + 1 at address (w + 1) div 2 of macro (w + 1) mod 2
  always_ff @(posedge clk) begin
    if (burst_due) begin
      base_address <= stage_count[13:5] + 9'(stage_count[4]);
      base_macro <= ~stage_count[4];
    end
  end

  // drive one access a cycle
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      memory_select <= '0;
      memory_write <= 1'b0;
      request_read <= 1'b0;
    end else if (write_due) begin
      memory_select <= stage_count[4] ? 2'b10 : 2'b01;
      memory_write <= 1'b1;
      memory_address <= stage_count[13:5];
      request_read <= 1'b0;
    end else if (reading) begin
      memory_select <= base_macro ? 2'b10 : 2'b01;
      memory_write <= 1'b0;
      memory_address <= base_address - tap_offset(read_step);
      request_read <= 1'b1;
      request_tap <= read_step;
      request_macro <= base_macro;
    end else begin
      memory_select <= '0;
      memory_write <= 1'b0;
      request_read <= 1'b0;
    end
  end

  // check that the write never meets a read
  // Slot 15 is staged at least 30 cycles after slot 0, and the reads take 20 cycles.
  always_ff @(posedge clk) begin
    if (!reset && !clear && write_due) begin
      assert (!reading)
      else $error("history_taps: word write during the tap reads at sample %0d", stage_count);
    end
  end

  // follow each read through the wrapper's three cycles
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], request_read};
    end
  end

  always_ff @(posedge clk) begin
    return_tap[0] <= request_tap;
    return_tap[1] <= return_tap[0];
    return_tap[2] <= return_tap[1];
    return_macro <= {return_macro[1:0], request_macro};
  end

  assign read_word = return_macro[2] ? memory_read_data1 : memory_read_data0;

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (return_valid[2] && return_tap[2] == 5'(tap)) begin
        next_words[tap] <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      loaded <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (return_valid[2] && return_tap[2] == 5'(tap)) begin
          loaded[tap] <= 1'b1;
        end else if (swap) begin
          loaded[tap] <= 1'b0;
        end
      end
    end
  end

endmodule
