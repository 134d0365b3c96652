include = ["signoff/trellis_optimizer.grade_1000.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/release_1_5/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_2.toml"]
name = "trellis_optimizer-1_5"

# RELEASE 1.5
# The 1,000 MHz speed grade: release 1.4's function and abstract with the
# core clock at 1.000 ns, under the speed grade's limits. The bench,
# coverage, mutants and equivalence run on the copy of the RTL and testbench
# to which make applies the patches of eco/, whose design description gives
# clk a period of 1.000 ns.
design = "build/1_5/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_5/synth/trellis_optimizer.v"
def = "build/1_5/layout/final.def"
gds = "build/1_5/layout/final.gds"

# POWER GOAL
# On the sign-off workload at 1.000 GHz
[[goal]]
figure = "power_mw"
max = 28.0

# HAND-OFF VIEWS
# The abstract and the pin order are release 1.3's, byte for byte, so that
# the chip takes release 1.5 in place of 1.3 or 1.4 unchanged
[[rebuilt]]
committed = "handoff/1_3/*.lef"
built = "build/1_5/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_5/handoff/*.pins"

[[rebuilt]]
committed = "handoff/1_5/*.lef"
built = "build/1_5/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_5/*.lib"
built = "build/1_5/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_5/*.pins"
built = "build/1_5/handoff/*.pins"
