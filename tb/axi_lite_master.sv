// AXI4-Lite host model

module axi_lite_master
  import panpipe_bench_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        axi_aresetn,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 4000;

  // inputs are driven and outputs sampled this long after a clk_cfg edge
  localparam realtime DRIVE_NS = 1.0;
  localparam realtime SAMPLE_NS = 2.0;

  int    errors = 0;
  string first_error;
  int    writes_okay;
  int    writes_error;
  int    reads_done;
  int    bready_delay;
  int    order;
  bit    random_order;
  bit    no_align;
  bit    aborted;

  initial begin
    errors = 0;
    first_error = "";
    writes_okay = 0;
    writes_error = 0;
    reads_done = 0;
    bready_delay = 0;
    order = 0;
    random_order = 0;
    no_align = 0;
    aborted = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  function automatic void report(input string message);
    $display("%t ERROR %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // Check that a response stays until it is taken, at each rising edge before the design moves
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;

  always @(posedge clk_cfg) begin
    if (bvalid_seen && axi_bvalid !== 1'b1) begin
      report("BVALID fell before BREADY");
    end
    if (rvalid_seen && axi_rvalid !== 1'b1) begin
      report("RVALID fell before RREADY");
    end
    bvalid_seen = (axi_bvalid === 1'b1) && !axi_bready && (axi_aresetn === 1'b1);
    rvalid_seen = (axi_rvalid === 1'b1) && !axi_rready && (axi_aresetn === 1'b1);
  end

  task automatic next_cycle();
    @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  // Start an access now or at the next edge
  task automatic start_cycle();
    if (no_align) begin
      no_align = 0;
    end else begin
      next_cycle();
    end
  endtask

  // Write one register; address and data in either order or together
  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    int  cycles;
    int  lead;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;
    bit  response_taken;
    int  sequence_order;

    sequence_order = random_order ? int'($urandom_range(2, 0)) : order;
    lead = int'($urandom_range(2, 1));
    aborted = 0;
    start_cycle();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (sequence_order != 2);
    axi_wvalid = (sequence_order != 1);
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      #(SAMPLE_NS - DRIVE_NS);
      address_taken = axi_awvalid && (axi_awready === 1'b1);
      data_taken = axi_wvalid && (axi_wready === 1'b1);
      next_cycle();
      cycles++;
      if (address_taken) begin
        axi_awvalid = 0;
        address_done = 1;
      end
      if (data_taken) begin
        axi_wvalid = 0;
        data_done = 1;
      end
      if (cycles == lead) begin
        axi_awvalid = axi_awvalid || !address_done;
        axi_wvalid = axi_wvalid || !data_done;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("write to 0x%03h: no AWREADY or WREADY", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        response = 2'bxx;
        return;
      end
    end

    // response, with BREADY held low for bready_delay cycles
    cycles = 0;
    axi_bready = (bready_delay == 0);
    forever begin
      #(SAMPLE_NS - DRIVE_NS);
      response_taken = axi_bready && (axi_bvalid === 1'b1);
      response = axi_bresp;
      if (axi_aresetn !== 1'b1) begin
        aborted = 1;
        response = 2'bzz;
        break;
      end
      next_cycle();
      cycles++;
      if (response_taken) begin
        break;
      end
      if (cycles >= bready_delay) begin
        axi_bready = 1;
      end
      if (cycles > TIMEOUT_CYCLES + bready_delay) begin
        report($sformatf("write to 0x%03h: no BVALID", address));
        response = 2'bxx;
        break;
      end
    end
    axi_bready = 0;
    if (response === RESP_OKAY) begin
      writes_okay++;
    end else if (!aborted) begin
      writes_error++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    write_strobe(address, data, 4'hF, response);
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit address_taken;
    bit data_taken;

    start_cycle();
    axi_araddr = address;
    axi_arvalid = 1;
    cycles = 0;
    forever begin
      #(SAMPLE_NS - DRIVE_NS);
      address_taken = (axi_arready === 1'b1);
      next_cycle();
      cycles++;
      if (address_taken) begin
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("read of 0x%03h: no ARREADY", address));
        axi_arvalid = 0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    axi_arvalid = 0;
    axi_rready = 1;
    cycles = 0;
    forever begin
      #(SAMPLE_NS - DRIVE_NS);
      data_taken = (axi_rvalid === 1'b1);
      data = axi_rdata;
      response = axi_rresp;
      next_cycle();
      cycles++;
      if (data_taken) begin
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("read of 0x%03h: no RVALID", address));
        data = 'x;
        response = 2'bxx;
        break;
      end
    end
    axi_rready = 0;
    reads_done++;
  endtask

endmodule
