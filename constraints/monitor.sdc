# Monitor mode

set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.tcl

# clk_cfg is stopped in this mode, but it is still created at its running period, so that the
# register port is timed for the moment the host starts it again, at the grade's period: the host
# starts it before the core is back on clk_pll
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $cfg_half] [get_ports clk_cfg]
set_clock_uncertainty -setup $cfg_uncertainty [get_clocks clk_cfg]

# clk_ref, the crystal reference
create_clock -name clk_ref -period 41.666 [get_ports clk_ref]
set_clock_uncertainty -setup 1.25 [get_clocks clk_ref]

# clk_dem, the demodulator's clock
create_clock -name clk_dem -period 15.380 [get_ports clk_dem]
set_clock_uncertainty -setup 0.46 [get_clocks clk_dem]

# clk_core runs from clk_ref in this mode, so it is generated from clk_ref at the root inverter of the
# switch
create_generated_clock -name clk_core -combinational -source [get_ports clk_ref] -master_clock clk_ref \
    [get_pins u_clock_switch.u_root/Y]
set_clock_uncertainty -setup 1.25 [get_clocks clk_core]
set core_period 41.666

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# Operation: test_mode and scan_en are held low, so the test clock muxes pass the functional clocks
# and every scan flop takes its functional input. scan_in then reaches no flop, and is held low too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The receiver PLL is off in standby, so clk_pll is held low. The clk_pll leg of the switch then
# stands still with its gate shut, and its flops are timed in acquisition.
set_case_analysis 0 [get_ports clk_pll]

# Ports
source $constraints_dir/common_ports.tcl
source $constraints_dir/functional_ports.tcl

# The demodulator's FIFOs cross between clk_dem and clk_core through Gray pointers and two-stage
# synchronizers, and their words are qualified by those pointers. Bound each crossing by the shorter
# period, with no hold check, since the two clocks are asynchronous.
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_dem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dem] -to [get_clocks clk_core]
# Read pointers and reset handshakes back to the write sides, bounded as above
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dem]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dem]

# The switch's ready flag on clk_ref reaches the register port through a synchronizer. Bound it by
# the clk_cfg period, with no hold check.
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_cfg]

# clk_cfg and clk_core are asynchronous in this mode. The switch request and the register port's
# reset state reach clk_core through synchronizers, and the register port forwards no access while
# the switch status shows clk_ref, so the register crossing itself is static. Bound every path by
# one clk_pll period, as in acquisition, with no hold check.
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The switch status back to clk_cfg through synchronizers, and the static read data, bounded as above
set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# core_rst_n is asynchronous. It clears the switch directly and the rest through reset
# synchronizers, so its paths are bounded by one clk_pll period with no removal check.
set_max_delay $pll_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
