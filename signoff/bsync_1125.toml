# Sign-off of the flat bsync block, 1.125 GHz grade
include = ["signoff/bsync_1125.limits.toml", "signoff/bsync_1125_common.toml"]
name = "bsync_1125"
