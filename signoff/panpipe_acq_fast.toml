include = ["signoff/panpipe_acq_fast.limits.toml", "signoff/panpipe_acq.common.toml", "signoff/panpipe_acq.grade_fast.toml"]
# The faster grade's design description, written from design.json by signoff/fast_design.py: the
# bench, its gate-level runs and the power workload run clk_pll at 10.254 ns and clk_cfg at 20.508 ns
design = "signoff/panpipe_acq_fast.design.json"

# The same repaired layout as the 75 MHz grade's configurations
[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/panpipe_acq.v"
def = "$layout.def"
gds = "$layout.gds"
