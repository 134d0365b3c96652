include = ["signoff/release_1_7_1000/trellis_optimizer.grade_1000.toml"]

# STREAMING WINDOW
# The power from the first input beat to the last output beat of the
# sign-off workload at 1.000 ns, which the bench prints as figures. Run on
# its own (--only power, its own --out); the release's sign-off takes the
# whole workload.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
