# Registers whose next-state logic the ECO replaces, by the names that synthesis
# gives the RTL's registers, each with its number of flops
u_ingress/drops_q[*]       16
u_corr_out/overruns[*]     64
u_gate_ingress/enable_q     1
u_gate_egress/enable_q      1
u_bridge/rdata_q[0]         1
