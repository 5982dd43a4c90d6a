# Modes of the 75 MHz grade, the main one first
[[mode]]
name = "acquisition"
sdc = ["constraints/acquisition.sdc"]

[[mode]]
name = "monitor"
sdc = ["constraints/monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
