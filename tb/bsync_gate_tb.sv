// Clock gate check: the testbench with a probe in every ICG cell
`timescale 1ns/1ps

// Bound into every region gate cell, whose instance path names the region (u_gate_<region>),
// with dots or slashes, escaped or not
module bsync_tb_gate_probe (
  input wire clock,
  input wire enable
);
  int region = -1;

  function automatic int region_index(string name);
    case (name)
      "ingress": return 0;
      "wipeoff": return 1;
      "replica": return 2;
      "capture": return 3;
      "search": return 4;
      "track": return 5;
      "seq": return 6;
      "egress": return 7;
      "cfg": return 8;
      default: return -1;
    endcase
  endfunction

  initial begin
    string path;
    string name;
    int start;
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_gate_") start = i + 7;
    end
    name = "";
    if (start >= 0) begin
      for (int i = start; i < path.len() && path[i] != "." && path[i] != "/" && path[i] != " "; i++) begin
        name = {name, path.substr(i, i)};
      end
    end
    region = region_index(name);
    bsync_tb_gates::probes++;
    if (region >= 0) bsync_tb_gates::probed[region] = 1'b1;
  end

  // The enable register moves only at rising edges, so its value in the low phase is the one
  // that decides the next rising edge.
  always @(negedge clock) begin
    if (region >= 0) bsync_tb_gates::enable_seen[region] = enable;
  end
endmodule

module bsync_gate_tb;
  bsync_tb bench ();

  initial bsync_tb_gates::required = 1'b1;

  // The RTL wrapper's cell, and the trunk's gate cell that the layout puts in its place
  bind ICGx2_ASAP7_75t_L bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA));
  bind ICGx4_ASAP7_75t_SL bsync_tb_gate_probe gate_probe (.clock(CLK), .enable(ENA));
endmodule
