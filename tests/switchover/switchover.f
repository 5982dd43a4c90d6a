+define+FUNCTIONAL
+define+UNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/panpipe_bench_pkg.sv
tb/axi_lite_master.sv
tb/demod_source.sv
tests/switchover/switchover_tb.sv
