# Modes of the faster speed grade, the main one first: clk_pll at 10.254 ns and clk_cfg at
# 20.508 ns in acquisition and monitor; scan shift is that of the 75 MHz grade
[[mode]]
name = "acquisition"
sdc = ["constraints/acquisition_fast.sdc"]

[[mode]]
name = "monitor"
sdc = ["constraints/monitor_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
