include = ["signoff/release_1_7/trellis_optimizer.toml"]

# STREAMING WINDOW
# The power from the first input beat to the last output beat of the
# sign-off workload, which the bench prints as figures. Run on its own
# (--only power, its own --out); the release's sign-off takes the whole
# workload.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
