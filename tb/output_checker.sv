// Output group checker

module output_checker
  import panpipe_bench_pkg::*;
(
  input  logic         clk_pll,
  input  logic         clk_ref,
  input  logic         core_rst_n,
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
  input  logic         dem_alarm,
  input  logic         dem_slow_request
);

  timeunit 1ns;
  timeprecision 1ps;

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

  // the outputs as last sampled, and the edge that they came from
  realtime        edge_time;
  longint         edge_cycle;
  bit             edge_in_reset;
  logic [38:0]    estimate_seen;
  logic           estimate_update_seen;
  logic [103:0]   tmcc_seen;
  logic           tmcc_update_seen;
  logic [2:0]     status_seen;

  // dem_alarm as last sampled, and the edge of its last change
  logic           alarm_level;
  realtime        alarm_change_time;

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
    edge_time = 0;
    edge_cycle = 0;
    edge_in_reset = 0;
    alarm_level = 1'b0;
    alarm_change_time = 0;
    take_outputs();
  end

  function automatic void report(input string message);
    $display("%t ERROR %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic logic [38:0] estimate_group();
    return {dem_mode, dem_guard, dem_timing, dem_ffo, dem_ifo, dem_estimate_valid};
  endfunction

  function automatic logic [103:0] tmcc_group();
    return {dem_tmcc_info, dem_tmcc_error, dem_tmcc_valid};
  endfunction

  function automatic void take_outputs();
    estimate_seen = estimate_group();
    estimate_update_seen = dem_estimate_update;
    tmcc_seen = tmcc_group();
    tmcc_update_seen = dem_tmcc_update;
    status_seen = {dem_lock, dem_alarm, dem_slow_request};
  endfunction

  // Start judging once reset has acted
  function automatic void arm();
    armed = 1;
    estimate_pending = 0;
    tmcc_pending = 0;
    estimate_change_time = $realtime;
    tmcc_change_time = $realtime;
    take_outputs();
  endfunction

  // Sample the outputs at every rising edge of clk_pll and clk_ref. Every output comes from a
  // clk_core register, and clk_core takes its edges from these two, so a change seen at one
  // sample was made on the edge of the sample before. Sampling keeps the bench free of a
  // trigger on each output, which the simulator would evaluate at every step.
  always @(posedge clk_pll or posedge clk_ref) begin
    if (dem_alarm !== alarm_level) begin
      alarm_level = dem_alarm;
      alarm_change_time = edge_time;
    end
    if (armed) begin
      judge_outputs();
    end
    take_outputs();
    edge_time = $realtime;
    edge_cycle = pll_cycles;
    edge_in_reset = (core_rst_n === 1'b0);
  end

  function automatic void judge_outputs();
    bit estimate_changed;
    bit tmcc_changed;
    estimate_changed = (estimate_group() !== estimate_seen);
    tmcc_changed = (tmcc_group() !== tmcc_seen);

    // clk_core stops while core_rst_n is low, so no output may change
    if (edge_in_reset && (estimate_changed || tmcc_changed || dem_estimate_update !== estimate_update_seen ||
                          dem_tmcc_update !== tmcc_update_seen ||
                          {dem_lock, dem_alarm, dem_slow_request} !== status_seen)) begin
      report("a clk_core output changed on an edge while core_rst_n was low");
    end

    // each group change, then its toggle
    if (estimate_changed) begin
      estimate_change(dem_estimate_valid === 1'b1);
    end
    if (dem_estimate_update !== estimate_update_seen) begin
      estimate_toggle();
    end
    if (tmcc_changed) begin
      tmcc_change();
    end
    if (dem_tmcc_update !== tmcc_update_seen) begin
      tmcc_toggle();
    end

    // flag a valid group that was never announced
    if (estimate_pending && edge_time - estimate_change_time >= ANNOUNCE_NS) begin
      report("estimate group changed without a toggle");
      estimate_pending = 0;
    end
    if (tmcc_pending && edge_time - tmcc_change_time >= ANNOUNCE_NS) begin
      report("TMCC group changed without a toggle");
      tmcc_pending = 0;
    end
  endfunction

  // Check and time each estimate group change
  function automatic void estimate_change(input bit valid);
    if (valid && edge_time - estimate_toggle_time < HOLD_NS) begin
      report($sformatf("estimate group changed %0.3f ns after its toggle", edge_time - estimate_toggle_time));
    end
    estimate_change_time = edge_time;
    estimate_pending = valid;
    if (!valid) begin
      last_ifo = dem_ifo;
    end
  endfunction

  function automatic void estimate_toggle();
    if (dem_estimate_valid === 1'b1) begin
      estimate_record record;
      if (estimate_change_time == edge_time) begin
        report("estimate group changed on the edge of its toggle");
      end
      record.time_ns = edge_time;
      record.pll_cycle = edge_cycle;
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
        $display("%t estimate update: mode %0d guard %0d timing %0d ffo %0d ifo %0d", edge_time,
                 dem_mode, dem_guard, dem_timing, $signed(dem_ffo), $signed(dem_ifo));
      end
    end else begin
      ignored_toggles++;
    end
    last_ifo = dem_ifo;
    estimate_pending = 0;
    estimate_toggle_time = edge_time;
  endfunction

  // Check and time each TMCC group change
  function automatic void tmcc_change();
    if (dem_tmcc_valid === 1'b1 && edge_time - tmcc_toggle_time < HOLD_NS) begin
      report($sformatf("TMCC group changed %0.3f ns after its toggle", edge_time - tmcc_toggle_time));
    end
    tmcc_change_time = edge_time;
    tmcc_pending = (dem_tmcc_valid === 1'b1);
  endfunction

  function automatic void tmcc_toggle();
    if (dem_tmcc_valid === 1'b1) begin
      tmcc_record record;
      if (tmcc_change_time == edge_time) begin
        report("TMCC group changed on the edge of its toggle");
      end
      record.time_ns = edge_time;
      record.pll_cycle = edge_cycle;
      record.info = dem_tmcc_info;
      record.error = dem_tmcc_error;
      record.lock = dem_lock;
      record.alarm = dem_alarm;
      frames.push_back(record);
      tmcc_toggles++;
      $display("%t TMCC update: error %0d lock %0d alarm %0d info %026h", edge_time,
               dem_tmcc_error, dem_lock, dem_alarm, dem_tmcc_info);
    end else begin
      ignored_toggles++;
    end
    tmcc_pending = 0;
    tmcc_toggle_time = edge_time;
  endfunction

endmodule
