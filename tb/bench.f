// Testbench file list, read from the project's root
-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/quantizer.sv
rtl/sram_512x32.sv
rtl/bin_store.sv
rtl/class_stream.sv
rtl/class_table.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_mux.sv
rtl/reset_sync.sv
rtl/synchronizer_clear.sv
rtl/clock_switch.sv
rtl/split_accumulator.sv
rtl/candidate_accumulator.sv
rtl/class_window.sv
rtl/frequency_search.sv
rtl/cordic_vector.sv
rtl/guard_decision.sv
rtl/history_taps.sv
rtl/moving_sum.sv
rtl/peak_selector.sv
rtl/peak_tracker.sv
rtl/guard_search.sv
rtl/synchronizer.sv
rtl/input_fifo.sv
rtl/axi_slave.sv
rtl/register_file.sv
rtl/switch_controller.sv
rtl/register_port.sv
rtl/majority_gate.sv
rtl/majority_decoder.sv
rtl/tmcc_carrier_vote.sv
rtl/tmcc_frame_sync.sv
rtl/tmcc_decoder.sv
rtl/panpipe_acq.sv
tb/panpipe_bench_pkg.sv
tb/axi_lite_master.sv
tb/demod_source.sv
tb/output_checker.sv
tb/panpipe_acq_tb.sv
