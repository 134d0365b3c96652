include = "signoff/trellis_optimizer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/trellis_optimizer.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trellis_optimizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trellis_optimizer_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports take the budget of their clock's stream ports, and shift mode keeps the functional numbers
[[timing.port]]
name = ["ring_in_*", "scan_in[7]"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_out_*", "scan_out[7]"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["qz_*", "scan_in*"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["tp_*", "scan_out*"]
output_ns = [0.0, 0.555]
