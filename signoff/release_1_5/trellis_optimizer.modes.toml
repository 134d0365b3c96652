# MODES
# Release 1.5's modes, whose functional constraints create clk at 1.000 ns
[[mode]]
name = "func"
sdc = ["constraints/release_1_5/trellis_optimizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_5/trellis_optimizer_shift.sdc"]
