include = ["signoff/trellis_optimizer.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_6.toml"]
name = "trellis_optimizer-1_6"

# RELEASE 1.6, 900 MHZ
# Release 1.4's function with the status bridge's resets in order, laid out
# with release 1.4's stages. The bench, coverage, mutants and equivalence
# run on the copy of the RTL and testbench to which make applies the patches
# of eco/.
design = "build/1_6/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_6/synth/trellis_optimizer.v"
def = "build/1_6/layout/final.def"
gds = "build/1_6/layout/final.gds"

# POWER AND AREA GOALS
# Release 1.4's, since this part takes its place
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
built = "build/1_6/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_6/handoff/*.pins"

[[rebuilt]]
committed = "handoff/1_6/*.lef"
built = "build/1_6/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_6/*.lib"
built = "build/1_6/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_6/*.pins"
built = "build/1_6/handoff/*.pins"
