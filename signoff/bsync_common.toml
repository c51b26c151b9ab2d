# Settings of the bsync block's sign-off shared by its configurations
design = "design.json"

# the flow folder whose database is judged; -D flow=DIR judges another build
[vars]
flow = "build/flow"

# By hand, the mutation check's proofs of the two gate enable survivors needed 69 to 74 s of
# CPU, four times the 20 s that each proof gets. With this value set, the proofs still ran
# with the 20 s limit (runs/2026-12-21-mutants.rst). From release 3.1 the value is 8: on the
# final netlist the netlist runs simulate 0.7 to 0.8 us a second, so long_delay,delay_limits
# (1.15 ms) took 1,632 s when repeated by hand on a busy machine, and at 4 it had no verdict
# after 20 minutes (runs/2026-12-22-release-3.1.rst).
patience = 8

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port limits of the interface that the locked file leaves out
[[timing.port]]
name = ["corr_ready"]
modes = ["func"]
input_ns = [0.0, 0.47]

# In func the chains carry no data; the SDC times each scan port on its own
# chain's clock with a token budget, so that the chain ends stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# memories: the kit's views, and own models where the kit's are not usable
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.v"]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q", "u_ingress.read_gray_q", "u_bridge.request_q", "u_bridge.acknowledge_q"]
to = ["*u_sync_*meta_q"]
reason = "FIFO pointers in Gray code and the four-phase request and acknowledge, each through a two-flop bsync_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage_q", "u_ring.request_*", "u_bridge.error_q", "u_bridge.rdata_q"]
reason = "FIFO words read only from slots that the synchronized write pointer shows as full, request fields held while the request is high, and response registers held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dfe_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through bsync_reset_sync chains in every domain that they reach"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before use and then held, at 0 in functional use and 1 in shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains, and functional use keeps scan_en at 0"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"

# hand-off views committed in views/ against those that make writes from the final database
[[rebuilt]]
committed = "views/bsync.lef"
built = "$flow/views/bsync.lef"

[[rebuilt]]
committed = "views/bsync_slow.lib"
built = "$flow/views/bsync_slow.lib"

[[rebuilt]]
committed = "views/bsync_fast.lib"
built = "$flow/views/bsync_fast.lib"
