# Sign-off of the flat bsync block, 48-lag derivative at the 1.125 GHz grade
include = ["signoff/bsync_l48.limits.toml", "signoff/bsync_common.toml"]
name = "bsync_l48"

# The clock gate check's bench (tb/bsync_gate_tb.sv): the testbench's runs with a probe in every
# ICG cell and macro, which fails a run at the first edge where a gate that must be closed passes
# a clock. The mutation and coverage checks run it beside the testbench; at a release only the
# testbench counts.
[[extra_bench]]
top = "bsync_gate_tb"
files = ["model/bsync_model.sv", "tb/bsync_tb.sv", "tb/bsync_gate_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core,core_reset_handover",
            "+test=reset_dfe,dfe_reset_handover,core_reset_in_dfe_reset", "+test=reset_cfg", "+test=ring_collide",
            "+test=search_window,delay_ceiling", "+test=two_handovers", "+test=strobe_offsets", "+test=corr_stall",
            "+test=idle_access,status_clear", "+test=long_delay,delay_limits", "+test=ingress_full"]
