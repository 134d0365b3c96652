include = ["signoff/trellis_optimizer.limits.toml", "signoff/trellis_optimizer.outline_$outline.toml",
           "signoff/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_2.toml"]
name = "trellis_optimizer-$outline"
design = "design.json"

# OUTLINE VARIANT
# 1_2 is the current outline, and 1_1 and 1_0 those of releases 1.1 and
# 1.0; each builds in its own folder (make OUTLINE=1_1)
[vars]
outline = "1_2"

[files]
synth = "build/$outline/synth/trellis_optimizer.v"
def = "build/$outline/layout/final.def"
gds = "build/$outline/layout/final.gds"

# HAND-OFF VIEWS
# The views that the chip reads as text are committed, and each must equal
# the one that this run's layout gives
[[rebuilt]]
committed = "handoff/$outline/*.lef"
built = "build/$outline/handoff/*.lef"

[[rebuilt]]
committed = "handoff/$outline/*.lib"
built = "build/$outline/handoff/*.lib"

[[rebuilt]]
committed = "handoff/$outline/*.pins"
built = "build/$outline/handoff/*.pins"
