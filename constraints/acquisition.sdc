# Acquisition mode

set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.tcl

# clk_pll, the receiver PLL
create_clock -name clk_pll -period $pll_period [get_ports clk_pll]
set_clock_uncertainty -setup $pll_uncertainty [get_clocks clk_pll]

# clk_cfg is clk_pll divided by two outside the block with its rising edges aligned, so it is created
# as a synchronous clock of twice the period. The register crossing between clk_cfg and clk_core is
# then timed as it stands, in one clk_pll period, with no exception.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $cfg_half] [get_ports clk_cfg]
set_clock_uncertainty -setup $cfg_uncertainty [get_clocks clk_cfg]

# clk_ref, the crystal reference
create_clock -name clk_ref -period 41.666 [get_ports clk_ref]
set_clock_uncertainty -setup 1.25 [get_clocks clk_ref]

# clk_dem, the demodulator's clock
create_clock -name clk_dem -period 15.380 [get_ports clk_dem]
set_clock_uncertainty -setup 0.46 [get_clocks clk_dem]

# clk_core runs from clk_pll in this mode, so it is generated from clk_pll at the root inverter of the
# switch, which also stops clk_ref from the other leg there
create_generated_clock -name clk_core -combinational -source [get_ports clk_pll] -master_clock clk_pll \
    [get_pins u_clock_switch.u_root/Y]
set_clock_uncertainty -setup $pll_uncertainty [get_clocks clk_core]
set core_period $pll_period

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# Operation: test_mode and scan_en are held low, so the test clock muxes pass the functional clocks
# and every scan flop takes its functional input. scan_in then reaches no flop, and is held low too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# Ports
source $constraints_dir/common_ports.tcl
source $constraints_dir/functional_ports.tcl

# The demodulator's FIFOs cross between clk_dem and clk_core through Gray pointers and two-stage
# synchronizers, and their words are qualified by those pointers. Bound each crossing by the shorter
# period, clk_pll's at either grade, with no hold check, since the two clocks are asynchronous.
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_dem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dem] -to [get_clocks clk_core]
# Read pointers and reset handshakes back to the write sides, bounded as above
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dem]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dem]
# The demodulator's acknowledge of the standby rate is a level that it holds until the request
# falls. Its input delay already counts from clk_dem at the registers, which takes the block's own
# clk_dem tree into the path, so its bound adds that input delay to one clk_pll period. The path
# inside the block, from the pin to the synchronizer, is then held to one clk_pll period less the
# clk_dem tree's mean latency, as the FIFOs' paths from their clk_dem registers are.
set_max_delay [expr {$pll_period + $dem_input_delay}] -ignore_clock_latency -from [get_ports dem_slow_ack] \
    -to [get_clocks clk_core]

# The switch's leg states, the select and the reset generated on clk_ref reach the clk_pll leg and
# the core through synchronizers. clk_ref is asynchronous to clk_pll, so each crossing is bounded by
# one clk_pll period with no hold check.
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks {clk_pll clk_core}]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks {clk_pll clk_core}]
# The clk_pll leg's state and the switch controller's handshakes back to clk_ref, bounded as above
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks {clk_pll clk_core}] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks {clk_pll clk_core}] -to [get_clocks clk_ref]

# The switch's ready flag on clk_ref reaches the register port through a synchronizer. Bound it by
# the clk_cfg period, with no hold check.
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_cfg]

# core_rst_n is asynchronous. It clears the switch directly and the rest through reset
# synchronizers, so its paths are bounded by one clk_pll period with no removal check.
set_max_delay $pll_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
