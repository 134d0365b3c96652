include = ["signoff/trellis_optimizer.limits.toml", "signoff/trellis_optimizer.outline_1_2.toml",
           "signoff/trellis_optimizer.modes.toml", "signoff/trellis_optimizer.common.toml",
           "signoff/trellis_optimizer.handshake_1_2.toml"]
name = "trellis_optimizer-1_3"

# RELEASE 1.3
# A metal-only change of release 1.2's routed database on its spare cells.
# The bench, coverage, mutants and equivalence run on the copy of the RTL
# and testbench to which make applies the patches of eco/.
design = "build/1_3/eco/design.json"

[vars]
outline = "1_2"

[files]
synth = "build/1_3/synth/trellis_optimizer.v"
def = "build/1_3/layout/final.def"
gds = "build/1_3/layout/final.gds"

# FROZEN BASE LAYERS
# The start is release 1.2's routed database as make rebuilds it, held to
# release 1.2's SHA-256 before the change runs
[frozen]
start = "build/1_3/layout/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 1.3 changes only signal metal and vias of release 1.2 on its spare cells; the cells, their places, fill, clock tree, pins and the supply layers above M6 stay as made"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/1_3/*.lef"
built = "build/1_3/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1_3/*.lib"
built = "build/1_3/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1_3/*.pins"
built = "build/1_3/handoff/*.pins"

# STATUS BIT 8 CROSSING
# The spare pair carries command_overflow like the other bits of the held
# status word: spare_bridge_0 is its held bit on clk and spare_bridge_5 its
# copy on ring_clk, whose hold-or-load select is the destination clock
# gate's enable, taken from the synchronized request
[[crossing]]
scheme = "qualified"
from = ["spare_bridge_0"]
to = ["spare_bridge_5"]
reason = "the held overflow bit changes only with the request toggle, and its ring_clk copy loads only when the synchronized request differs from the acknowledge, as the status word's other bits"
