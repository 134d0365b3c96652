# STATUS HANDSHAKES OF RELEASE 1.6
# The core's state and the completion counts cross in two handshakes. Each
# is reset on the ring side first and on the core side only once that
# reset, synchronized back, arrives, and is released in the same order.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_side_rst_q", "u_ring_bridge.core_rst_ring_q"]
reason = "the ring side's reset state, registered on ring_clk and synchronized back into clk by two flops, so that the core side resets its half of each handshake after the ring side has"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.u_counts.request_q", "u_ring_bridge.u_counts.acknowledge_q"]
reason = "toggle request and acknowledge of the completion counts' handshake, one bit each way through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_status.held_q", "u_ring_bridge.u_counts.held_q"]
to = ["u_ring_bridge.u_status.destination_data", "u_ring_bridge.u_counts.destination_data"]
reason = "a held word changes with its request toggle and stays put until the acknowledge returns, or is cleared by the core side's reset, which acts only while the ring side holds the destination in reset until the synchronized request shows the cleared toggle; it is loaded when the synchronized request differs from the acknowledge"
