// Register file

module register_file (
  input  logic         clk,
  input  logic         reset,
  input  logic         accepting,

  // accesses from the register port
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         response_toggle,
  output logic [31:0]  response_data,

  // control fields
  output logic         guard_enable,
  output logic         tmcc_enable,
  output logic [1:0]   fft_mode,
  output logic [7:0]   first_offset,
  output logic [3:0]   passes,
  output logic         search_start,

  // class table host port
  output logic         class_write,
  output logic [8:0]   class_address,
  output logic [31:0]  class_data,
  output logic [3:0]   class_mask,

  // status
  input  logic         estimate_valid,
  input  logic [1:0]   estimate_mode,
  input  logic [1:0]   estimate_guard,
  input  logic [13:0]  estimate_timing,
  input  logic [11:0]  estimate_ffo,
  input  logic [7:0]   estimate_ifo,
  input  logic         frequency_busy,
  input  logic         frequency_done,
  input  logic [31:0]  frequency_metric,
  input  logic         tmcc_sync,
  input  logic         tmcc_valid,
  input  logic         tmcc_error,
  input  logic         tmcc_alarm,
  input  logic [7:0]   tmcc_frames,
  input  logic [101:0] tmcc_info,

  // counter events
  input  logic         bin_taken,
  input  logic         bin_waiting,
  input  logic         sample_taken,
  input  logic         sample_waiting,
  input  logic [3:0]   samples_dropped,
  input  logic [3:0]   bins_dropped
);

  localparam logic [31:0] IDENTIFIER = 32'h5041_4351;

  logic        toggle_captured;
  logic        toggle_previous;
  logic        write_captured;
  logic [9:0]  address_captured;
  logic [31:0] data_captured;
  logic [3:0]  strobe_captured;
  logic        perform;
  logic        perform_write;
  logic        perform_read;

  logic [8:0]  class_pointer;
  logic        sample_overflow;
  logic        bin_overflow;
  logic        alarm_seen;
  logic        counter_clear;
  logic [3:0]  writes_counted;

  logic [31:0] bins_taken_count;
  logic [31:0] bin_wait_count;
  logic [31:0] samples_taken_count;
  logic [31:0] sample_wait_count;
  logic [31:0] samples_dropped_count;
  logic [31:0] bins_dropped_count;
  logic [31:0] writes_accepted_count;
  logic [31:0] core_cycle_count;

  logic [31:0] read_value;

  // Capture the request. The fields are launched with the toggle on
  // clk_cfg and held until the answer, so one clk_pll period is enough.
  always_ff @(posedge clk) begin
    toggle_captured <= request_toggle;
    toggle_previous <= toggle_captured;
    write_captured <= request_write;
    address_captured <= request_address;
    data_captured <= request_data;
    strobe_captured <= request_strobe;
  end

  assign perform = accepting & (toggle_captured != toggle_previous);
  assign perform_write = perform & write_captured;
  assign perform_read = perform & ~write_captured;

  // Write the control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      guard_enable <= 1'b0;
      tmcc_enable <= 1'b0;
      fft_mode <= 2'd0;
      first_offset <= 8'hC0;
      passes <= 4'd4;
      class_pointer <= 9'd0;
    end else if (perform_write) begin
      case (address_captured)
        10'h001: begin
          if (strobe_captured[0]) begin
            guard_enable <= data_captured[0];
            tmcc_enable <= data_captured[1];
            fft_mode <= data_captured[3:2];
          end
        end
        10'h002: begin
          if (strobe_captured[0]) begin
            first_offset <= data_captured[7:0];
          end
          if (strobe_captured[1]) begin
            passes <= data_captured[11:8];
          end
        end
        10'h014: begin
          if (strobe_captured[0]) begin
            class_pointer[7:0] <= data_captured[7:0];
          end
          if (strobe_captured[1]) begin
            class_pointer[8] <= data_captured[8];
          end
        end
        10'h015: begin
          class_pointer <= class_pointer + 9'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Start the search and write the class table
  always_ff @(posedge clk) begin
    if (reset) begin
      search_start <= 1'b0;
      class_write <= 1'b0;
    end else begin
      search_start <= perform_write & (address_captured == 10'h002) & strobe_captured[2] & data_captured[16];
      class_write <= perform_write & (address_captured == 10'h015);
    end
  end

  always_ff @(posedge clk) begin
    if (perform_write && address_captured == 10'h015) begin
      class_address <= class_pointer;
      class_data <= data_captured;
      class_mask <= strobe_captured;
    end
  end

  // Keep the overflow flags
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_overflow <= 1'b0;
      bin_overflow <= 1'b0;
    end else begin
      if (samples_dropped != 4'd0) begin
        sample_overflow <= 1'b1;
      end else if (perform_write && address_captured == 10'h004 && strobe_captured[0] && data_captured[0]) begin
        sample_overflow <= 1'b0;
      end

      if (bins_dropped != 4'd0) begin
        bin_overflow <= 1'b1;
      end else if (perform_write && address_captured == 10'h004 && strobe_captured[0] && data_captured[1]) begin
        bin_overflow <= 1'b0;
      end
    end
  end

  // Keep the alarm-seen flag
  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_seen <= 1'b0;
    end else if (tmcc_alarm) begin
      alarm_seen <= 1'b1;
    end else if (perform_write && address_captured == 10'h004 && strobe_captured[0] && data_captured[2]) begin
      alarm_seen <= 1'b0;
    end
  end

  // Count the performance events. A clear wins over a count in the same cycle.
  assign counter_clear = perform_write & (address_captured == 10'h018) & strobe_captured[0] & data_captured[0];

  always_comb begin
    writes_counted = 4'd0;
    if (perform_write) begin
      if (address_captured == 10'h005) begin
        writes_counted = data_captured[3:0];
      end else begin
        writes_counted = 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      bins_taken_count <= 32'd0;
      bin_wait_count <= 32'd0;
      samples_taken_count <= 32'd0;
      sample_wait_count <= 32'd0;
      samples_dropped_count <= 32'd0;
      bins_dropped_count <= 32'd0;
      writes_accepted_count <= 32'd0;
      core_cycle_count <= 32'd0;
    end else begin
      bins_taken_count <= bins_taken_count + {31'd0, bin_taken};
      bin_wait_count <= bin_wait_count + {31'd0, bin_waiting};
      samples_taken_count <= samples_taken_count + {31'd0, sample_taken};
      sample_wait_count <= sample_wait_count + {31'd0, sample_waiting};
      samples_dropped_count <= samples_dropped_count + {28'd0, samples_dropped};
      bins_dropped_count <= bins_dropped_count + {28'd0, bins_dropped};
      writes_accepted_count <= writes_accepted_count + {28'd0, writes_counted};
      core_cycle_count <= core_cycle_count + 32'd1;
    end
  end

  // Read a register
  always_comb begin
    read_value = 32'd0;
    case (address_captured)
      10'h000: read_value = IDENTIFIER;
      10'h001: read_value = {28'd0, fft_mode, tmcc_enable, guard_enable};
      10'h002: read_value = {20'd0, passes, first_offset};
      10'h003: read_value = {24'd0, bin_overflow, sample_overflow, tmcc_alarm, tmcc_valid, tmcc_sync,
                             frequency_done, frequency_busy, estimate_valid};
      10'h004: read_value = {29'd0, alarm_seen, bin_overflow, sample_overflow};
      10'h008: read_value = {2'd0, estimate_timing, 11'd0, estimate_valid, estimate_guard, estimate_mode};
      10'h009: read_value = {8'd0, estimate_ifo, 4'd0, estimate_ffo};
      10'h00A: read_value = frequency_metric;
      10'h00C: read_value = tmcc_info[31:0];
      10'h00D: read_value = tmcc_info[63:32];
      10'h00E: read_value = tmcc_info[95:64];
      10'h00F: read_value = {26'd0, tmcc_info[101:96]};
      10'h010: read_value = {16'd0, tmcc_frames, 5'd0, tmcc_sync, tmcc_valid, tmcc_error};
      10'h014: read_value = {23'd0, class_pointer};
      10'h019: read_value = bins_taken_count;
      10'h01A: read_value = bin_wait_count;
      10'h01B: read_value = samples_taken_count;
      10'h01C: read_value = sample_wait_count;
      10'h01D: read_value = samples_dropped_count;
      10'h01E: read_value = bins_dropped_count;
      10'h01F: read_value = writes_accepted_count;
      10'h020: read_value = core_cycle_count;
      default: read_value = 32'd0;
    endcase
  end

  // Answer the access
  always_ff @(posedge clk) begin
    if (reset) begin
      response_toggle <= 1'b0;
      response_data <= 32'd0;
    end else if (perform) begin
      response_toggle <= toggle_captured;
      response_data <= perform_read ? read_value : 32'd0;
    end
  end

endmodule
