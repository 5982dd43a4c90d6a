# Panpipe-ACQ sign-off limits, faster speed grade
# The block's limits with clk_pll at 97.524 MHz (twelve times the 512/63 MHz sample rate)
# and clk_cfg at half that; clk_ref, clk_dem and scan shift as in the 75 MHz grade
kind = "block"
kit = "sky130hd"

# twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 for power
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW per SRAM at 75 MHz is drawn per access edge: 6.5 mW at 97.524 MHz, added to what its Liberty gives
# acquisition power over the workload run, up to the clock stop ahead of its alarm frames
[power]
mode = "acquisition"
workload = "test=workload"
from_ns = 0
to_ns = "acquisition_to_ns"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.5

# setup at ss, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_pll", "clk_core"]
modes = ["acquisition"]
period_ns = 10.254
uncertainty_ns = [0.05, 0.31]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["acquisition", "monitor"]
period_ns = 20.508
uncertainty_ns = [0.05, 0.62]

[[timing.clock]]
name = ["clk_ref", "clk_core"]
modes = ["acquisition", "monitor"]
period_ns = 41.666
uncertainty_ns = [0.05, 1.25]

[[timing.clock]]
name = ["clk_dem"]
modes = ["acquisition", "monitor"]
period_ns = 15.380
uncertainty_ns = [0.05, 0.46]

# scan shift at 12 MHz through clk_ref
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 83.333
uncertainty_ns = [0.05, 2.50]

# demodulator: inputs on clk_dem, outputs on clk_core
[[timing.port]]
name = ["dem_*"]
modes = ["acquisition", "monitor"]
input_ns = [0.0, 7.0]
output_pct = [0.0, 40.0]

# register port on clk_cfg
[[timing.port]]
name = ["axi_*"]
modes = ["acquisition", "monitor"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["clk_pll", "clk_cfg", "clk_ref", "clk_dem"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# TMCC fields after the frame's last bin
[[goal]]
figure = "bench_tmcc_latency_cycles"
max = 290

# one bin per core cycle and one sample every second, while one waits
[[goal]]
figure = "bench_bins_per_core_cycle"
min = 1.0

[[goal]]
figure = "bench_samples_per_core_cycle"
min = 0.5

# outline at RTL freeze: 46% of the outline less the keep-out, for the frozen cell area
# (0.5265 mm2) and seven SRAMs (1.9918 mm2), so W = 2.684 mm and H = 2.147 mm
[[goal]]
figure = "die_area_um2"
max = 5770000
