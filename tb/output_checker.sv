// Output group checker

module output_checker
  import panpipe_bench_pkg::*;
(
  input  longint       pll_cycles,
  input  logic [1:0]   dem_mode,
  input  logic [1:0]   dem_guard,
  input  logic [13:0]  dem_timing,
  input  logic [11:0]  dem_ffo,
  input  logic [7:0]   dem_ifo,
  input  logic         dem_estimate_valid,
  input  logic         dem_estimate_update,
  input  logic [101:0] dem_tmcc_info,
  input  logic         dem_tmcc_error,
  input  logic         dem_tmcc_valid,
  input  logic         dem_tmcc_update,
  input  logic         dem_lock,
  input  logic         dem_alarm
);

  timeunit 1ns;
  timeprecision 1ps;

  // a group must change on an earlier core edge than its toggle
  localparam realtime SAME_EDGE_NS = 5.0;
  // the demodulator takes a group within three clk_dem cycles of the toggle
  localparam realtime HOLD_NS = 4 * DEM_PERIOD_NS;
  // a changed group is announced within a few core cycles, a switch pause included
  localparam realtime ANNOUNCE_NS = 6 * REF_PERIOD_NS;

  bit             armed = 0;
  int             errors = 0;
  string          first_error;
  estimate_record estimates [$];
  tmcc_record     frames [$];
  int             estimate_toggles;
  int             tmcc_toggles;
  int             ignored_toggles;
  logic [7:0]     last_ifo;

  realtime        estimate_change_time;
  realtime        estimate_toggle_time;
  bit             estimate_pending = 0;
  realtime        tmcc_change_time;
  realtime        tmcc_toggle_time;
  bit             tmcc_pending = 0;

  initial begin
    armed = 0;
    errors = 0;
    first_error = "";
    estimate_toggles = 0;
    tmcc_toggles = 0;
    ignored_toggles = 0;
    last_ifo = '0;
    estimate_change_time = 0;
    estimate_toggle_time = -1000;
    estimate_pending = 0;
    tmcc_change_time = 0;
    tmcc_toggle_time = -1000;
    tmcc_pending = 0;
  end

  function automatic void report(input string message);
    $display("%t ERROR %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // Start judging once reset has acted
  function automatic void arm();
    armed = 1;
    estimate_pending = 0;
    tmcc_pending = 0;
    estimate_change_time = $realtime;
    tmcc_change_time = $realtime;
  endfunction

  // Check and time each estimate group change
  always @(dem_mode or dem_guard or dem_timing or dem_ffo or dem_ifo or dem_estimate_valid) begin
    if (armed) begin
      if (dem_estimate_valid === 1'b1 && $realtime - estimate_toggle_time < HOLD_NS) begin
        report($sformatf("estimate group changed %0.3f ns after its toggle", $realtime - estimate_toggle_time));
      end
      estimate_change_time = $realtime;
      estimate_pending = (dem_estimate_valid === 1'b1);
      if (dem_estimate_valid !== 1'b1) begin
        last_ifo = dem_ifo;
      end
    end
  end

  always @(dem_estimate_update) begin
    if (armed) begin
      if (dem_estimate_valid === 1'b1) begin
        estimate_record record;
        if ($realtime - estimate_change_time < SAME_EDGE_NS) begin
          report("estimate group changed on the edge of its toggle");
        end
        record.time_ns = $realtime;
        record.pll_cycle = pll_cycles;
        record.mode = dem_mode;
        record.guard = dem_guard;
        record.timing = dem_timing;
        record.ffo = dem_ffo;
        record.ifo = dem_ifo;

        // a new dem_ifo is the frequency search's result, also after a toggle with valid at 0
        record.search_result = (dem_ifo != last_ifo);
        estimates.push_back(record);
        estimate_toggles++;
        if (estimate_toggles <= 12) begin
          $display("%t estimate update: mode %0d guard %0d timing %0d ffo %0d ifo %0d", $realtime,
                   dem_mode, dem_guard, dem_timing, $signed(dem_ffo), $signed(dem_ifo));
        end
      end else begin
        ignored_toggles++;
      end
      last_ifo = dem_ifo;
      estimate_pending = 0;
      estimate_toggle_time = $realtime;
    end
  end

  // Check and time each TMCC group change
  always @(dem_tmcc_info or dem_tmcc_error or dem_tmcc_valid) begin
    if (armed) begin
      if (dem_tmcc_valid === 1'b1 && $realtime - tmcc_toggle_time < HOLD_NS) begin
        report($sformatf("TMCC group changed %0.3f ns after its toggle", $realtime - tmcc_toggle_time));
      end
      tmcc_change_time = $realtime;
      tmcc_pending = (dem_tmcc_valid === 1'b1);
    end
  end

  always @(dem_tmcc_update) begin
    if (armed) begin
      if (dem_tmcc_valid === 1'b1) begin
        tmcc_record record;
        if ($realtime - tmcc_change_time < SAME_EDGE_NS) begin
          report("TMCC group changed on the edge of its toggle");
        end
        record.time_ns = $realtime;
        record.pll_cycle = pll_cycles;
        record.info = dem_tmcc_info;
        record.error = dem_tmcc_error;
        record.lock = dem_lock;
        record.alarm = dem_alarm;
        frames.push_back(record);
        tmcc_toggles++;
        $display("%t TMCC update: error %0d lock %0d alarm %0d info %026h", $realtime,
                 dem_tmcc_error, dem_lock, dem_alarm, dem_tmcc_info);
      end else begin
        ignored_toggles++;
      end
      tmcc_pending = 0;
      tmcc_toggle_time = $realtime;
    end
  end

  // Flag a valid group that was never announced
  always @(posedge estimate_pending) begin
    #(ANNOUNCE_NS);
    if (armed && estimate_pending && $realtime - estimate_change_time >= ANNOUNCE_NS) begin
      report("estimate group changed without a toggle");
    end
  end

  always @(posedge tmcc_pending) begin
    #(ANNOUNCE_NS);
    if (armed && tmcc_pending && $realtime - tmcc_change_time >= ANNOUNCE_NS) begin
      report("TMCC group changed without a toggle");
    end
  end

endmodule
