// AXI4-Lite slave

module axi_slave (
  input  logic        clk,
  input  logic        axi_aresetn,
  input  logic        core_reset,

  // write channels
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // read channels
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // accesses forwarded to the register file
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic [31:0] response_data,

  // clock switch
  output logic        request_pll,
  input  logic [1:0]  switch_state,
  input  logic        switch_ready
);

  // SLVERR is 2'b10 and OKAY 2'b00, so only the upper response bit is kept
  localparam logic OKAY = 1'b0;
  localparam logic SLVERR = 1'b1;

  localparam logic [9:0] CLOCK_SELECT = 10'h005;
  localparam logic [9:0] CLOCK_STATUS = 10'h006;

  // switch states, in Gray order
  localparam logic [1:0] ON_REF = 2'b00;
  localparam logic [1:0] ON_PLL = 2'b11;

  logic        channel_reset;
  logic        channel_open;
  logic        write_error;
  logic        read_error;
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [9:0]  read_address;

  logic        in_flight;
  logic        in_flight_write;
  logic        in_flight_host;
  logic        responded;
  logic        host_select;
  logic [3:0]  pending_writes;
  logic [1:0]  switch_state_seen;
  logic        switch_ready_seen;
  logic        ready;
  logic        forward_open;
  logic        busy;

  logic        write_ready;
  logic        read_ready;
  logic        start_write;
  logic        start_read;
  logic        start_notify;
  logic        write_writable;
  logic        write_local;
  logic        read_valid_address;
  logic        read_local;
  logic [31:0] local_read_data;

  assign channel_reset = ~axi_aresetn;

  // Synchronize the switch status
  synchronizer #(.WIDTH(2)) u_switch_state_sync (
    .clk      (clk),
    .data_in  (switch_state),
    .data_out (switch_state_seen)
  );

  synchronizer u_switch_ready_sync (
    .clk      (clk),
    .data_in  (switch_ready),
    .data_out (switch_ready_seen)
  );

  assign ready = switch_ready_seen & ~core_reset;
  assign forward_open = request_pll & host_select & (switch_state_seen == ON_PLL) & ~core_reset;
  assign busy = (host_select != request_pll) | (request_pll ? (switch_state_seen != ON_PLL) : (switch_state_seen != ON_REF));

  // Decode the addresses
  always_comb begin
    case (write_address)
      10'h001, 10'h002, 10'h004, 10'h005, 10'h014, 10'h015, 10'h018: begin
        write_writable = 1'b1;
      end
      default: begin
        write_writable = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (read_address)
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006,
      10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010,
      10'h014, 10'h015, 10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C,
      10'h01D, 10'h01E, 10'h01F, 10'h020: begin
        read_valid_address = 1'b1;
      end
      default: begin
        read_valid_address = 1'b0;
      end
    endcase
  end

  assign write_local = (write_address == CLOCK_SELECT);
  assign read_local = (read_address == CLOCK_SELECT) | (read_address == CLOCK_STATUS);

  always_comb begin
    local_read_data = 32'd0;
    if (read_address == CLOCK_SELECT) begin
      local_read_data[0] = host_select;
    end else begin
      local_read_data[2:0] = {ready, busy, forward_open};
    end
  end

  // Pick the next access: a pending count of clock-select writes, then a
  // write, then a read. The count goes first, so that a busy host cannot
  // hold off a switch to clk_ref.
  assign write_ready = write_address_held & write_data_held & ~axi_bvalid;
  assign read_ready = read_address_held & ~axi_rvalid;
  assign start_notify = ~in_flight & (pending_writes != 4'd0) & request_pll & (switch_state_seen == ON_PLL) & ~core_reset;
  assign start_write = write_ready & ~in_flight & ~start_notify;
  assign start_read = read_ready & ~write_ready & ~in_flight & ~start_notify;

  assign responded = in_flight & (response_toggle == request_toggle);

  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

  // Take addresses and data, none during the channel reset
  always_ff @(posedge clk) begin
    channel_open <= ~channel_reset;
  end

  assign axi_awready = ~write_address_held & channel_open;
  assign axi_wready = ~write_data_held & channel_open;
  assign axi_arready = ~read_address_held & channel_open;

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_held <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        write_address_held <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        write_data_held <= 1'b0;
      end

      if (axi_arvalid && axi_arready) begin
        read_address_held <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        read_address_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // Answer writes
  always_ff @(posedge clk) begin
    if (channel_reset) begin
      axi_bvalid <= 1'b0;
      write_error <= OKAY;
    end else if (axi_bvalid) begin
      if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end else if (start_write) begin
      if (!write_writable) begin
        axi_bvalid <= 1'b1;
        write_error <= SLVERR;
      end else if (write_local) begin
        axi_bvalid <= 1'b1;
        write_error <= ready ? OKAY : SLVERR;
      end else if (!forward_open) begin
        axi_bvalid <= 1'b1;
        write_error <= SLVERR;
      end
    end else if (in_flight && in_flight_host && in_flight_write) begin
      if (core_reset) begin
        axi_bvalid <= 1'b1;
        write_error <= SLVERR;
      end else if (responded) begin
        axi_bvalid <= 1'b1;
        write_error <= OKAY;
      end
    end
  end

  // Answer reads
  always_ff @(posedge clk) begin
    if (channel_reset) begin
      axi_rvalid <= 1'b0;
      read_error <= OKAY;
      axi_rdata <= 32'd0;
    end else if (axi_rvalid) begin
      if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end else if (start_read) begin
      if (!read_valid_address) begin
        axi_rvalid <= 1'b1;
        read_error <= SLVERR;
        axi_rdata <= 32'd0;
      end else if (read_local) begin
        axi_rvalid <= 1'b1;
        read_error <= ready ? OKAY : SLVERR;
        axi_rdata <= ready ? local_read_data : 32'd0;
      end else if (!forward_open) begin
        axi_rvalid <= 1'b1;
        read_error <= SLVERR;
        axi_rdata <= 32'd0;
      end
    end else if (in_flight && in_flight_host && !in_flight_write) begin
      if (core_reset) begin
        axi_rvalid <= 1'b1;
        read_error <= SLVERR;
        axi_rdata <= 32'd0;
      end else if (responded) begin
        axi_rvalid <= 1'b1;
        read_error <= OKAY;
        axi_rdata <= response_data;
      end
    end
  end

  // Forward accesses to the register file. The request fields stay stable
  // until the response toggle matches, so the core may take them in any
  // cycle of the access.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= 1'b0;
      in_flight_write <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 10'd0;
      request_data <= 32'd0;
      request_strobe <= 4'd0;
    end else if (in_flight) begin
      if (responded) begin
        in_flight <= 1'b0;
      end
    end else if (start_write && write_writable && !write_local && forward_open) begin
      in_flight <= 1'b1;
      in_flight_write <= 1'b1;
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= write_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end else if (start_read && read_valid_address && !read_local && forward_open) begin
      in_flight <= 1'b1;
      in_flight_write <= 1'b0;
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= read_address;
      request_data <= 32'd0;
      request_strobe <= 4'd0;
    end else if (start_notify) begin
      in_flight <= 1'b1;
      in_flight_write <= 1'b1;
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= CLOCK_SELECT;
      request_data <= {28'd0, pending_writes};
      request_strobe <= 4'd0;
    end
  end

  // Drop the answer of an access in flight when the channels are reset
  always_ff @(posedge clk) begin
    if (core_reset || channel_reset) begin
      in_flight_host <= 1'b0;
    end else if (!in_flight && (start_write || start_read)) begin
      in_flight_host <= 1'b1;
    end else if (!in_flight) begin
      in_flight_host <= 1'b0;
    end
  end

  // Keep the host's clock select and count its accepted writes for the core
  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_select <= 1'b0;
      pending_writes <= 4'd0;
    end else begin
      if (start_write && write_local && ready) begin
        if (write_strobe[0]) begin
          host_select <= write_data[0];
        end
      end

      if (start_notify) begin
        pending_writes <= 4'd0;
      end else if (start_write && write_local && ready && pending_writes != 4'd15) begin
        pending_writes <= pending_writes + 4'd1;
      end
    end
  end

  // Request a clock, four-phase against the switch state. Close the port
  // before the request for clk_ref leaves.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_pll <= 1'b0;
    end else if (!request_pll) begin
      if (host_select && switch_state_seen == ON_REF) begin
        request_pll <= 1'b1;
      end
    end else if (!host_select && switch_state_seen == ON_PLL && !in_flight && pending_writes == 4'd0) begin
      request_pll <= 1'b0;
    end
  end

endmodule
