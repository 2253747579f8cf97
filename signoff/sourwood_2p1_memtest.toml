include = "signoff/sourwood_2p1_common.toml"

# The memory self-test of the bench's first run, not above release 2.0's figure.
[power]
workload = "test=memtest+workload"
from_ns = "memtest_start_ns"
to_ns = "memtest_end_ns"

[[goal]]
figure = "power_mw"
max = 67.8
