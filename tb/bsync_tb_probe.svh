// Region gate enables, written by the probes of the gate check (tb/bsync_gate_tb.sv)

package bsync_tb_gates;
  localparam int REGIONS = 9;

  bit [REGIONS-1:0] enable_seen;
  bit [REGIONS-1:0] probed;
  int probes = 0;
  bit required = 1'b0;
endpackage
