# Power of the flat bsync block on a second workload, the testbench's run with two
# handovers, so that a power figure is not the workload run's alone
include = ["signoff/bsync_l48.limits.toml", "signoff/bsync_common.toml"]
name = "bsync_l48_handovers"

[power]
workload = "test=two_handovers"
