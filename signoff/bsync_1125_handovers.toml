# Power of the flat bsync block on a second workload, the testbench's run with two
# handovers, so that a power figure is not the workload run's alone
include = ["signoff/bsync_1125.limits.toml", "signoff/bsync_1125_common.toml"]
name = "bsync_1125_handovers"

[power]
workload = "test=two_handovers"
