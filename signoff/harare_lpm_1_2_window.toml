include = "signoff/harare_lpm_1_2.toml"

# Release 1.2's power and IR on the sustained-traffic window of the workload run
# The run prints "measuring from cycle 17762 to 21762"; cycle N ends at (N + 0.5) periods of 0.8695 ns.
[power]
workload = "test=workload"
from_ns = 15444.5
to_ns = 18922.5
