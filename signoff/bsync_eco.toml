# Sign-off of ECO 2 (status clear, release 1.3), made in metal on release 1.2's routed layout
include = ["signoff/bsync.limits.toml", "signoff/bsync_common.toml"]
name = "bsync_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/bsync.v"
def = "build/eco/flow/final/bsync.def"
gds = "build/eco/flow/final/bsync.gds"

# What the ECO keeps from release 1.2's final layout
[frozen]
start = "build/flow/final/bsync.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: every cell, the clock tree and what the level above sees stay as released, and the new wires keep to M2 to M4 with their vias V1 to V3. M1 is left out because each new V1 via lands on a cell's M1 pin and counts as an M1 change here, though the M1 mask stays the same (make eco_masks)"

# targets of the ECO, from the plan (doc/eco.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan changes the pins of 17 nets: 6 of release 1.2's signal nets, 5 new
# ones, 4 of the spares' tie nets and the version bit's two nets. The router
# may move a few neighbours too, so the bound is half as much again.
[[goal]]
figure = "nets_rerouted"
max = 25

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
