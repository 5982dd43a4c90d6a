# Speed grade: the clk_pll period, from which clk_cfg's period, the setup uncertainties and every
# bound derived from a clk_pll or clk_cfg period follow. A grade's top file sets pll_period before it
# sources a mode's constraints; without one, the 75 MHz grade stands.
if {![info exists pll_period]} {
    set pll_period 13.333
}
# clk_cfg is clk_pll divided by two
set cfg_period [expr {2.0 * $pll_period}]
set cfg_half [expr {$cfg_period / 2.0}]
# Setup uncertainty of 3% of each period, to the specification's two decimals
set pll_uncertainty [format %.2f [expr {0.03 * $pll_period}]]
set cfg_uncertainty [format %.2f [expr {0.03 * $cfg_period}]]
