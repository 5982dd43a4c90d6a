# Port budgets of the demodulator and the register port

source /opt/signoff/sdc.tcl

# Demodulator inputs on clk_dem
set dem_clock [at_mean_arrival clk_dem]
set dem_inputs [get_ports -filter "direction == input" dem_*]
set dem_input_delay 7.0
set_input_delay {*}$dem_clock -max $dem_input_delay $dem_inputs
set_input_delay {*}$dem_clock -min 0.0 $dem_inputs

# Demodulator outputs on clk_core, at 40% of its period
set core_clock [at_mean_arrival clk_core]
set dem_outputs [get_ports -filter "direction == output" dem_*]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $dem_outputs
set_output_delay {*}$core_clock -min 0.0 $dem_outputs

# Register port on clk_cfg
set cfg_clock [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_clock -max 13.0 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 13.0 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs
