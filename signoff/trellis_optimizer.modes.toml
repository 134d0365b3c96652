# MODES
# The modes of releases 1.0 to 1.4, whose core clock is 1.111 ns. Release
# 1.5 has modes of its own.
[[mode]]
name = "func"
sdc = ["constraints/trellis_optimizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trellis_optimizer_shift.sdc"]
