# Sign-off settings that the base layout and its metal-only changes share

patience = 3

# clk_pll and clk_cfg come from one PLL, clk_cfg divided by two with its edges aligned
related_clocks = [["clk_pll", "clk_cfg"]]

# The modes and their constraints follow the speed grade: signoff/panpipe_acq.grade_75.toml and
# signoff/panpipe_acq.grade_fast.toml

# The specification gives no port budget in shift. The tester's inputs and outputs are timed on
# clk_ref at a fifth of the shift period, the budget that constraints/shift.sdc sets.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# SRAM, with the run-time views that the flow uses
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no cell drives at the slow corner; they are held to the constraints' 1.0 ns"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added by the chain stitching"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY or SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "addresses are word aligned, and their two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["dem_sample_i[0]", "dem_sample_i[1]", "dem_sample_i[2]", "dem_sample_i[3]", "dem_sample_i[4]", "dem_sample_i[5]", "dem_sample_i[6]", "dem_sample_i[7]", "dem_sample_i[8]", "dem_sample_q[0]", "dem_sample_q[1]", "dem_sample_q[2]", "dem_sample_q[3]", "dem_sample_q[4]", "dem_sample_q[5]", "dem_sample_q[6]", "dem_sample_q[7]", "dem_sample_q[8]"]
reason = "the guard search keeps only the sign of each sample's I and Q"

[[allow]]
what = "unread_input"
names = ["dem_bin_i[0]", "dem_bin_i[1]", "dem_bin_i[2]", "dem_bin_i[3]", "dem_bin_i[4]", "dem_bin_q[0]", "dem_bin_q[1]", "dem_bin_q[2]", "dem_bin_q[3]", "dem_bin_q[4]"]
reason = "the bin store's quantizer takes each bin's I and Q from its seven high bits"

# Crossings of the demodulator FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.write_gray", "u_*_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing at a time, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.drop_gray"]
reason = "count of dropped words in Gray code, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.write_request", "u_*_fifo.read_request", "u_*_fifo.u_write_request_sync.second_stage", "u_*_fifo.u_read_request_sync.second_stage"]
reason = "reset request and acknowledge of each FIFO side, held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.g_word[*].stored"]
reason = "FIFO words are read only behind the synchronized write pointer, so each is stable when it is taken"

[[crossing]]
scheme = "synchroniser"
from = ["dem_slow_ack"]
reason = "the demodulator's acknowledge of the standby rate, a level held until the request falls"

# Crossings of the clock switch and its controller
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_pll_state", "u_clock_switch.u_ref_state"]
reason = "leg states, each sent from a falling-edge flop of its own leg to a synchronizer on the other leg"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_ref_on"]
reason = "the clk_ref leg's state, from a falling-edge flop of that leg, reported to the switch controller on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_switch_controller.target_pll"]
reason = "the switch controller's target, taken into the select register on clk_ref"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_switch_controller.switch_ready", "u_register_port.u_switch_controller.switch_state"]
reason = "switch status for the register port, its states in Gray order, and the ready flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_axi_slave.request_pll", "u_register_port.u_cfg_reset_sync.second_stage"]
reason = "the host's switch request and the register port's reset state, synchronized to clk_core; they cross only in monitor, where clk_core runs from clk_ref"

# The register crossing
[[crossing]]
scheme = "static"
modes = ["monitor"]
from = ["u_register_port.u_axi_slave.request_address", "u_register_port.u_axi_slave.request_data", "u_register_port.u_axi_slave.request_strobe", "u_register_port.u_axi_slave.request_toggle", "u_register_port.u_axi_slave.request_write", "u_register_port.u_register_file.response_data", "u_register_port.u_register_file.response_toggle"]
reason = "synchronous in acquisition; in monitor the register port forwards no access while the switch status shows clk_ref, so the request and response registers stand still"

# Resets
[[crossing]]
scheme = "reset"
modes = ["acquisition", "monitor"]
from = ["core_rst_n", "ref_reset"]
reason = "core_rst_n clears the switch and the reset synchronizers at once and is released on each clock; ref_reset brings the core reset generated on clk_ref to clk_core through a reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n"]
reason = "in test mode core_rst_n clears the switch and the core reset synchronizer directly, since those synchronizers stand on the scan chains; the tester holds it high while the chains shift"
