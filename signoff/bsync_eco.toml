# Sign-off of ECO 1 (clearable counters, release 1.1) on the routed bsync block
include = ["signoff/bsync.limits.toml", "signoff/bsync_common.toml", "signoff/bsync_eco_removed.toml"]
name = "bsync_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/bsync.v"
def = "build/eco/flow/final/bsync.def"
gds = "build/eco/flow/final/bsync.gds"

# What the ECO keeps from the base's final layout
[frozen]
start = "build/flow/final/bsync.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO only adds the new next-state logic in free space and repairs it, so everything the level above sees and every placed cell and clock cell stays as released; the excepted cells, listed in bsync_eco_removed.toml, are the old next-state cones that the ECO removes"

# targets of the ECO, from the plan's size with a margin of one half
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 750

[[goal]]
figure = "cells_moved"
max = 0

# Sign-off counts the removed cells' nets as rerouted too (doc/eco.rst).
[[goal]]
figure = "nets_rerouted"
max = 2250

# hand-off views committed in views/ against those that make writes from the ECO's database
[[rebuilt]]
committed = "views/bsync.lef"
built = "build/eco/flow/views/bsync.lef"

[[rebuilt]]
committed = "views/bsync_slow.lib"
built = "build/eco/flow/views/bsync_slow.lib"

[[rebuilt]]
committed = "views/bsync_fast.lib"
built = "build/eco/flow/views/bsync_fast.lib"
