# Scan shift mode

set constraints_dir [file dirname [info script]]

# clk_ref, the only clock in this mode, at 12 MHz
create_clock -name clk_ref -period 83.333 [get_ports clk_ref]

# clk_core runs from clk_ref, since test_mode forces the clk_ref leg of the switch on and the clk_pll
# leg off, so it is generated from clk_ref at the root inverter of the switch
create_generated_clock -name clk_core -combinational -source [get_ports clk_ref] -master_clock clk_ref \
    [get_pins u_clock_switch.u_root/Y]

# Uncertainty
set_clock_uncertainty -setup 2.50 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode puts clk_ref on every tree through the test clock muxes. scan_en is left free, so that
# both shift and capture paths are timed, hold between all trees included.
set_case_analysis 1 [get_ports test_mode]

# The tester holds clk_pll low. It reaches only the clk_pll leg's gate, which test_mode holds shut.
set_case_analysis 0 [get_ports clk_pll]

# Ports
source $constraints_dir/common_ports.tcl

# Tester inputs and outputs, on clk_ref at a fifth of its period
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival clk_ref]
set tester_inputs [get_ports -filter "direction == input" {scan_* dem_* axi_*}]
set_input_delay {*}$tester_clock -max 16.667 $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 16.667 [all_outputs]
set_output_delay {*}$tester_clock -min 0.0 [all_outputs]

# core_rst_n is asynchronous. It clears the switch directly and the rest through reset
# synchronizers, so its paths keep the bound of the functional modes with no removal check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
