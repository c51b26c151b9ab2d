# Sign-off of the flat bsync block, release 1.2
include = ["signoff/bsync.limits.toml", "signoff/bsync_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/bsync.v"
def = "build/flow/final/bsync.def"
gds = "build/flow/final/bsync.gds"

# Release 1.2's views, kept in views/release_1.2/, against those that make writes from its
# final database. views/ holds release 1.3's, which the ECO's sign-off compares.
[[rebuilt]]
committed = "views/release_1.2/bsync.lef"
built = "build/flow/views/bsync.lef"

[[rebuilt]]
committed = "views/release_1.2/bsync_slow.lib"
built = "build/flow/views/bsync_slow.lib"

[[rebuilt]]
committed = "views/release_1.2/bsync_fast.lib"
built = "build/flow/views/bsync_fast.lib"
