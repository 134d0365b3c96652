include = ["signoff/trellis_optimizer.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_6.toml"]
name = "trellis_optimizer-1_7"

# RELEASE 1.7, 900 MHZ
# Release 1.6's function, laid out again on release 1.4's stages with
# release 1.5's lane placement and the ring ports buffered. The bench,
# coverage, mutants and equivalence run on the copy of the RTL and testbench
# to which make applies the patches of eco/.
design = "build/1_7/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_7/synth/trellis_optimizer.v"
def = "build/1_7/layout/final.def"
gds = "build/1_7/layout/final.gds"

# POWER AND AREA GOALS
# Release 1.4's, since this part takes its place as release 1.6's did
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
# the chip takes this part in place of 1.3, 1.4 or 1.5 unchanged
[[rebuilt]]
committed = "handoff/1_3/*.lef"
built = "build/1_7/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_7/handoff/*.pins"

[[rebuilt]]
committed = "handoff/1_7/*.lef"
built = "build/1_7/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_7/*.lib"
built = "build/1_7/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_7/*.pins"
built = "build/1_7/handoff/*.pins"
