include = "signoff/sourwood_2p1_common.toml"

# The functional workload of the bench's first run.
[power]
workload = "test=memtest+workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[goal]]
figure = "power_mw"
max = 28.0
