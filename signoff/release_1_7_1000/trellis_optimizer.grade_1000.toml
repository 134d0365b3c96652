include = ["signoff/trellis_optimizer.grade_1000.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/release_1_5/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_6.toml"]
name = "trellis_optimizer-1_7_1000"

# RELEASE 1.7, 1,000 MHZ
# The speed grade: release 1.6's function, synthesized at high effort and
# laid out again on release 1.5's stages and constraints with the ring ports
# buffered, under the speed grade's limits. The bench, coverage, mutants and equivalence run on
# the copy of the RTL and testbench to which make applies the patches of
# eco/, whose design description gives clk a period of 1.000 ns.
design = "build/1_7_1000/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_7_1000/synth/trellis_optimizer.v"
def = "build/1_7_1000/layout/final.def"
gds = "build/1_7_1000/layout/final.gds"

# POWER GOAL
# On the sign-off workload at 1.000 GHz
[[goal]]
figure = "power_mw"
max = 28.0

# HAND-OFF VIEWS
# The abstract and the pin order are release 1.3's, byte for byte, so that
# the chip takes this part in place of any of releases 1.3 to 1.6 unchanged
[[rebuilt]]
committed = "handoff/1_3/*.lef"
built = "build/1_7_1000/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_7_1000/handoff/*.pins"

[[rebuilt]]
committed = "handoff/1_7_1000/*.lef"
built = "build/1_7_1000/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_7_1000/*.lib"
built = "build/1_7_1000/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_7_1000/*.pins"
built = "build/1_7_1000/handoff/*.pins"
