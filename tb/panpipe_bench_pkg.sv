// Panpipe-ACQ testbench constants

package panpipe_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SEARCH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FLAGS = 12'h010;
  localparam logic [11:0] ADDR_CLOCK_SELECT = 12'h014;
  localparam logic [11:0] ADDR_CLOCK_STATUS = 12'h018;
  localparam logic [11:0] ADDR_ESTIMATE = 12'h020;
  localparam logic [11:0] ADDR_OFFSET = 12'h024;
  localparam logic [11:0] ADDR_METRIC = 12'h028;
  localparam logic [11:0] ADDR_TMCC_INFO0 = 12'h030;
  localparam logic [11:0] ADDR_TMCC_INFO1 = 12'h034;
  localparam logic [11:0] ADDR_TMCC_INFO2 = 12'h038;
  localparam logic [11:0] ADDR_TMCC_INFO3 = 12'h03C;
  localparam logic [11:0] ADDR_TMCC_STATUS = 12'h040;
  localparam logic [11:0] ADDR_CLASS_ADDR = 12'h050;
  localparam logic [11:0] ADDR_CLASS_DATA = 12'h054;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h060;
  localparam logic [11:0] ADDR_BINS_TAKEN = 12'h064;
  localparam logic [11:0] ADDR_BIN_WAIT_CYCLES = 12'h068;
  localparam logic [11:0] ADDR_SAMPLES_TAKEN = 12'h06C;
  localparam logic [11:0] ADDR_SAMPLE_WAIT_CYCLES = 12'h070;
  localparam logic [11:0] ADDR_SAMPLES_DROPPED = 12'h074;
  localparam logic [11:0] ADDR_BINS_DROPPED = 12'h078;
  localparam logic [11:0] ADDR_WRITES_ACCEPTED = 12'h07C;
  localparam logic [11:0] ADDR_CORE_CYCLES = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h50414351;
  localparam logic [31:0] SEARCH_RESET = 32'h000004C0;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // STATUS bits
  localparam int STATUS_DECIDED = 0;
  localparam int STATUS_SEARCH_BUSY = 1;
  localparam int STATUS_SEARCH_DONE = 2;


  // fixed clocks of the specification
  localparam real REF_PERIOD_NS = 41.666;
  localparam real DEM_PERIOD_NS = 15.380;
  localparam longint REF_PERIOD_PS = 41666;
  localparam longint DEM_PERIOD_PS = 15380;

  // the power window of the standby run: four symbols of mode 1 at one bin in eight clk_dem cycles
  localparam real STANDBY_WINDOW_NS = 1_008_000.0;


  // expectation file words of an acquisition case
  localparam int EXPECT_MODE = 0;
  localparam int EXPECT_GUARD = 1;
  localparam int EXPECT_TIMING = 2;
  localparam int EXPECT_TIMING_TOLERANCE = 3;
  localparam int EXPECT_FFO = 4;
  localparam int EXPECT_FFO_TOLERANCE = 5;
  localparam int EXPECT_IFO = 6;
  localparam int EXPECT_METRIC = 7;
  localparam int EXPECT_METRIC_KNOWN = 8;
  localparam int EXPECT_SAMPLES = 9;
  localparam int EXPECT_FFT_SIZE = 10;
  localparam int EXPECT_GUARD_SAMPLES = 11;
  localparam int EXPECT_FLAGS = 12;
  localparam int EXPECT_SECOND_SETTINGS = 13;
  localparam int EXPECT_SECOND_IFO = 14;
  localparam int EXPECT_SECOND_METRIC = 15;
  localparam int EXPECT_UPDATES = 16;

  // EXPECT_FLAGS bits, with the SEARCH settings of the first search in bits 27 to 16
  localparam int CASE_BINS = 0;
  localparam int CASE_SECOND_SEARCH = 1;
  localparam int CASE_TMCC_PILOTS = 2;
  localparam int CASE_SECOND_METRIC_KNOWN = 3;
  localparam int CASE_FIRST_SETTINGS = 16;
  localparam int EXPECT_WORDS = 17 + 4 * 400;

  // expectation file of a TMCC sequence: a header, then one record a frame
  localparam int TMCC_HEADER_WORDS = 4;
  localparam int TMCC_FRAME_WORDS = 8;
  localparam int TMCC_DECODED = 0;
  localparam int TMCC_INFO0 = 1;
  localparam int TMCC_INFO1 = 2;
  localparam int TMCC_INFO2 = 3;
  localparam int TMCC_INFO3 = 4;
  localparam int TMCC_FLAGS = 5;
  localparam int TMCC_COUNT = 6;
  localparam int TMCC_COMPARE = 7;

  // TMCC_FLAGS bits of a frame record
  localparam int FLAG_ERROR = 0;
  localparam int FLAG_ALARM = 1;
  localparam int FLAG_LOCK = 2;

  // TMCC frame and sync words, B1 in the highest bit
  localparam int TMCC_LEAD_SYMBOLS = 204;
  localparam logic [15:0] SYNC_W0 = 16'b0011_0101_1110_1110;
  localparam logic [15:0] SYNC_W1 = 16'b1100_1010_0001_0001;

  // one estimate or TMCC update seen at the ports
  typedef struct {
    realtime     time_ns;
    longint      pll_cycle;
    logic [1:0]  mode;
    logic [1:0]  guard;
    logic [13:0] timing;
    logic [11:0] ffo;
    logic [7:0]  ifo;
    bit          search_result;
  } estimate_record;

  typedef struct {
    realtime      time_ns;
    longint       pll_cycle;
    logic [101:0] info;
    logic         error;
    logic         lock;
    logic         alarm;
  } tmcc_record;

endpackage
