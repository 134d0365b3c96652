include = ["signoff/trellis_optimizer.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_2.toml"]
name = "trellis_optimizer-1_4"

# RELEASE 1.4
# A new layout of release 1.3's function on the 1.2 outline, with each
# macro clock pin behind a clock gate of its own. The bench, coverage,
# mutants and equivalence run on the copy of the RTL and testbench to which
# make applies the patches of eco/.
design = "build/1_4/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_4/synth/trellis_optimizer.v"
def = "build/1_4/layout/final.def"
gds = "build/1_4/layout/final.gds"

# POWER AND AREA GOALS
[[goal]]
figure = "power_mw"
max = 28.0

[[goal]]
figure = "placed_cells"
max = 65500

[[goal]]
figure = "cell_area_um2"
max = 8950

# HAND-OFF VIEWS
# The abstract and the pin order are release 1.3's, byte for byte, so that
# the chip takes release 1.4 in place of 1.3 unchanged
[[rebuilt]]
committed = "handoff/1_3/*.lef"
built = "build/1_4/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_4/handoff/*.pins"

[[rebuilt]]
committed = "handoff/1_4/*.lef"
built = "build/1_4/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_4/*.lib"
built = "build/1_4/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_4/*.pins"
built = "build/1_4/handoff/*.pins"
