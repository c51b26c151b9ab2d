# Sign-off of the flat bsync block, release 1.0
include = ["signoff/bsync.limits.toml", "signoff/bsync_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/bsync.v"
def = "build/flow/final/bsync.def"
gds = "build/flow/final/bsync.gds"

# The hand-off views committed in views/ come from the ECO's database, so
# signoff/bsync_eco.toml holds them equal to those that its build writes.
