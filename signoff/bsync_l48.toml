# Sign-off of the flat bsync block, 48-lag derivative at the 1.125 GHz grade
include = ["signoff/bsync_l48.limits.toml", "signoff/bsync_common.toml"]
name = "bsync_l48"
