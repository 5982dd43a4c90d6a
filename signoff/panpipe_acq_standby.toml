include = ["signoff/panpipe_acq_standby.limits.toml", "signoff/panpipe_acq.common.toml", "signoff/panpipe_acq.grade_75.toml"]
design = "design.json"

# The repaired layout that the layout checks read
[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/panpipe_acq.v"
def = "$layout.def"
gds = "$layout.gds"

