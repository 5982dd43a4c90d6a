include = ["signoff/panpipe_acq_standby.limits.toml", "signoff/panpipe_acq.common.toml"]
design = "design.json"

# The repaired layout that the layout checks read
[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/panpipe_acq.v"
def = "$layout.def"
gds = "$layout.gds"

# Power in standby, over the window of the standby run in which the core stays on clk_ref
[power]
workload = "test=standby"
from_ns = "standby_from_ns"
to_ns = "standby_to_ns"
