# Landerneau-BSYNC sign-off limits, 48-lag derivative at the 1.125 GHz grade, from the specification
# Those of the 1.125 GHz grade. The outline follows the derivative's own synthesized area at
# 52% utilization, so the 32-lag design's die area goal is not carried over.
kind = "block"
kit = "asap7"

# planned size: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# memory power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_128x64 = 1.2

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_dfe"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# west: samples in
[[timing.port]]
name = ["dfe_*"]
modes = ["func"]
input_ns = [0.0, 1.8]

# east: samples out, corrections, handover
[[timing.port]]
name = ["dmd_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["corr_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ho_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

# south: register ring
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput and handover latency, from the testbench's workload run
[[goal]]
figure = "bench_search_cycles"
max = 4352

[[goal]]
figure = "bench_handover_cycles"
max = 16

[[goal]]
figure = "bench_dropped_samples"
max = 0
