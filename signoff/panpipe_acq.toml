include = ["signoff/panpipe_acq.limits.toml", "signoff/panpipe_acq.common.toml", "signoff/panpipe_acq.grade_75.toml"]
design = "design.json"

# The repaired layout that the layout checks read; CI points it at the placed design
[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/panpipe_acq.v"
def = "$layout.def"
gds = "$layout.gds"

# Faults of the alarm-seen flag (FLAGS[2]), which the mutant draw seldom reaches; the workload run
# catches each
[[fault]]
patch = "tests/cases/faults/clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/strobe_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clear_ignored.patch"
fails = "bench"
