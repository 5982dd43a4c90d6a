{
  "top": "panpipe_acq",
  "files": [
    "rtl/quantizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/bin_store.sv",
    "rtl/class_stream.sv",
    "rtl/class_table.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/synchronizer_clear.sv",
    "rtl/clock_switch.sv",
    "rtl/split_accumulator.sv",
    "rtl/candidate_accumulator.sv",
    "rtl/class_window.sv",
    "rtl/frequency_search.sv",
    "rtl/cordic_vector.sv",
    "rtl/guard_decision.sv",
    "rtl/history_taps.sv",
    "rtl/moving_sum.sv",
    "rtl/peak_selector.sv",
    "rtl/peak_tracker.sv",
    "rtl/guard_search.sv",
    "rtl/synchronizer.sv",
    "rtl/input_fifo.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/switch_controller.sv",
    "rtl/register_port.sv",
    "rtl/majority_gate.sv",
    "rtl/majority_decoder.sv",
    "rtl/tmcc_carrier_vote.sv",
    "rtl/tmcc_frame_sync.sv",
    "rtl/tmcc_decoder.sv",
    "rtl/panpipe_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "clk_ref",
      "period_ns": 41.666,
      "target_ns": 41.666
    },
    {
      "port": "clk_dem",
      "period_ns": 15.38,
      "target_ns": 15.38
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dem_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "panpipe_acq_tb",
    "files": [
      "tb/panpipe_bench_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/demod_source.sv",
      "tb/output_checker.sv",
      "tb/panpipe_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquire_m2g1",
      "+test=acquire_m3g3",
      "+test=acquire_m1g0",
      "+test=modes",
      "+test=registers",
      "+test=resets",
      "+test=switchover",
      "+test=overflow",
      "+test=standby"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/panpipe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acquisition.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 13.333
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ARIB STD-B31, Transmission system for digital terrestrial television broadcasting",
      "FPGA infrastructure for fine-grained DVFS analysis"
    ]
  }
}
