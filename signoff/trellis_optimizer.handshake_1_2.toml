# STATUS HANDSHAKE OF RELEASES 1.0 TO 1.5
# One word carries the core's state and the completion counts. Its two
# halves are reset by the same resets, synchronized into each domain, which
# act at different times.
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_status.held_q"]
to = ["u_ring_bridge.u_status.destination_data"]
reason = "outside resets the held status word changes only with the request toggle and is loaded when the synchronized request differs from the acknowledge; a reset of one side alone can clear it while the other side still loads it, so a reply around such a reset can show a cleared word"
