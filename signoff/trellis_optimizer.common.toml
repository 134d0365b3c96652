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

# Shift mode times scan_en at the scan clock, with half of the scan period for the chip and the tester
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

# CROSSINGS
# Each reset input enters both domains through its own two-flop synchronizer.
# Shift mode leaves scan_en free, so it sees these paths as well.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_sync.meta_q", "u_rst_ring_sync.meta_q"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous and is synchronized into clk and ring_clk before it acts as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_core_sync.meta_q", "u_ring_rst_ring_sync.meta_q"]
modes = ["func", "shift"]
reason = "ring_rst_n is asynchronous and is synchronized into clk and ring_clk before it acts as a synchronous reset"

# Ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.u_fifo.write_gray_q", "u_ring_bridge.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, of which one bit changes per push or pop, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.u_status.request_q", "u_ring_bridge.u_status.acknowledge_q"]
reason = "toggle request and acknowledge of the status handshake, one bit each way through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_fifo.gen_entry[*].data_q"]
to = ["u_ring_bridge.u_fifo.read_data"]
reason = "a FIFO entry is read only once the synchronized write pointer shows it, at least two read clocks after it was written"
