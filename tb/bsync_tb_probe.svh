// Values written by the probes of the gate check (tb/bsync_gate_tb.sv)

// Region gate enables
package bsync_tb_gates;
  localparam int REGIONS = 9;

  bit [REGIONS-1:0] enable_seen;
  bit [REGIONS-1:0] probed;
  int probes = 0;
  bit required = 1'b0;
endpackage

// Times of the clk_core edges at which a ring write to STATUS is taken and at which a loss sets
// continuity_lost
package bsync_tb_status;
  real clear_times[$];
  real loss_times[$];
  bit probed_regs = 1'b0;
  bit probed_sequencer = 1'b0;
endpackage
