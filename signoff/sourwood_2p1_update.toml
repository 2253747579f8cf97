include = "signoff/sourwood_2p1_common.toml"

# The echo run from the clk edge where the register file takes the CTRL write that sets run and lms, which
# raises its acknowledge, to the edge where it takes the LMS_MU write, in ns of the bench's log (make
# activity-probe-update prints both and checks them against this file). The ring configuration before it runs
# with the update off and is left out.
[power]
workload = "test=echo"
from_ns = 515285.828
to_ns = 2051382.052

# Release 2.0 took 42.788 mW over its window, which ended at its own LMS_MU write (2051182.044 ns), so 10%
# below is 38.509 mW.
[[goal]]
figure = "power_mw"
max = 38.5
