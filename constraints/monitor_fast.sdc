# Monitor mode of the faster speed grade: clk_pll at 97.524 MHz (10.254 ns) and clk_cfg at half
# that. The mode's constraints are those of the 75 MHz grade with the period as a variable.
set pll_period 10.254
source [file join [file dirname [info script]] monitor.sdc]
unset pll_period
